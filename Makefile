# Boomslang-ME build

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

include tools/tools.mk

THREADS ?= 8
export THREADS

# Platform copy
PLATFORM_DIR := build/platform/asap7
PLATFORM_STAMP := build/platform/asap7.done
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM

# Slow corner, LVT first, SLVT allowed, macros last
cell_libs = $(LIB_DIR)/asap7sc7p5t_AO_$(1)_$(2)_nldm_211120.lib \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_$(2)_nldm_220122.lib \
	$(LIB_DIR)/asap7sc7p5t_OA_$(1)_$(2)_nldm_211120.lib \
	$(LIB_DIR)/asap7sc7p5t_SEQ_$(1)_$(2)_nldm_220123.lib \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_$(2)_nldm_211120.lib
MACRO_LIBS := $(LIB_DIR)/fakeram_256x64.lib $(LIB_DIR)/fakeram7_128x64.lib
SLOW_LIBS := $(call cell_libs,LVT,SS) $(call cell_libs,SLVT,SS) $(MACRO_LIBS)

# Fast corner for hold; the SRAMs have one typical view for both
FAST_LIBS := $(call cell_libs,LVT,FF) $(call cell_libs,SLVT,FF) $(MACRO_LIBS)

# Physical views
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
CELL_GDS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
ALL_LEFS := $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)

# Cells kept out: weak and delay cells, and the flop without a scan twin.
# Synthesis also leaves out the scan flops, which the layout puts in.
LAYOUT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_*
SYNTH_DONT_USE := $(LAYOUT_DONT_USE) SDF*_ASAP7*

export PLATFORM_DIR SLOW_LIBS TECH_LEF CELL_LEFS MACRO_LEFS

# Speed grade or derivative
# The 1.1 GHz base has no suffix. With GRADE=_1250mhz the same targets build
# the 1.25 GHz grade of both levels, from the grade's copy of the sources and
# its own constraints, in folders and sign-off runs of that suffix. With
# GRADE=_compact they build the area-reduced derivative, which keeps the
# base's constraints.
GRADE ?=
CONSTRAINT_GRADE := $(if $(filter _compact,$(GRADE)),,$(GRADE))
PARTITION_NAME := search_partition$(GRADE)
TOP_NAME := boomslang$(GRADE)
PARTITION ?= build/$(PARTITION_NAME)
TOP ?= build/$(TOP_NAME)
GRADE_TREE := build/boomslang$(GRADE)/tree
SOURCE_DIR ?= $(if $(GRADE),$(GRADE_TREE)/rtl,rtl)
PARTITION_FUNC_SDC := constraints/search_partition$(CONSTRAINT_GRADE)_func.sdc
PARTITION_SHIFT_SDC := constraints/search_partition$(CONSTRAINT_GRADE)_shift.sdc
TOP_FUNC_SDC := constraints/boomslang$(CONSTRAINT_GRADE)_func.sdc
TOP_SHIFT_SDC := constraints/boomslang$(CONSTRAINT_GRADE)_shift.sdc
export GRADE

RTL := $(sort $(wildcard $(SOURCE_DIR)/*.sv))
PARTITION_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/search_partition.json"))["files"]))' \
	| sed 's#\brtl/#$(SOURCE_DIR)/#g')

.PHONY: all platform synth-partition synth-top floorplan scan power global-place place \
	cts global-route route eco final gds partition-views layout-partition signoff-partition timing-partition \
	check-floorplan picture equivalence-partition size-breakdown placed-cells place-partition-ci early-partition early-top ci clean FORCE
all: place synth-top

# Platform

$(PLATFORM_STAMP).inputs: FORCE
	@scripts/stamp_inputs.sh $@ scripts/copy_platform.sh

$(PLATFORM_STAMP): $(PLATFORM_STAMP).inputs
	scripts/copy_platform.sh $(PLATFORM_DIR)
	cp $< $@

platform: $(PLATFORM_STAMP)

# Synthesis

$(PARTITION)/synth.inputs: FORCE | $(PLATFORM_STAMP)
	@STAMP_SETTINGS="$(SYNTH_DONT_USE)" scripts/stamp_inputs.sh $@ \
		$(PARTITION_RTL) $(PARTITION_FUNC_SDC) tools/synth.tcl $(SLOW_LIBS)

$(PARTITION)/synth.v: $(PARTITION)/synth.inputs
	@echo "synth-partition: synthesizing search_partition"
	start=$$(date +%s); SYNTH_TOP=search_partition SYNTH_OUT=$(@D) SYNTH_THREADS=$(THREADS) SYNTH_LIBS="$(SLOW_LIBS)" \
	SYNTH_RTL_DIR=$(SOURCE_DIR) SYNTH_SOURCES=$(SOURCE_DIR)/search_partition.sv SYNTH_BLACKBOXES= SYNTH_RESETS=rst_n \
	SYNTH_SDC=$(PARTITION_FUNC_SDC) DONT_USE_CELLS="$(SYNTH_DONT_USE)" \
		$(call synthesize,$(@D)) 2>&1 | tee $(@D)/synth.log; \
		echo "synth-partition: took $$(( $$(date +%s) - start )) s"
	scripts/count_cells.py $@ $(foreach lef,$(CELL_LEFS) $(MACRO_LEFS),--lef $(lef)) | tee $(@D)/synth_cells.txt

synth-partition: $(PARTITION)/synth.v

$(TOP)/synth.inputs: FORCE | $(PLATFORM_STAMP)
	@STAMP_SETTINGS="$(SYNTH_DONT_USE)" scripts/stamp_inputs.sh $@ \
		$(RTL) $(TOP_FUNC_SDC) tools/synth.tcl $(SLOW_LIBS)

# The partitions stay black boxes here; they are hardened on their own.
$(TOP)/synth.v: $(TOP)/synth.inputs
	@echo "synth-top: synthesizing boomslang"
	start=$$(date +%s); SYNTH_TOP=boomslang SYNTH_OUT=$(@D) SYNTH_THREADS=$(THREADS) SYNTH_LIBS="$(SLOW_LIBS)" \
	SYNTH_RTL_DIR=$(SOURCE_DIR) SYNTH_SOURCES="$(SOURCE_DIR)/boomslang.sv $(SOURCE_DIR)/search_partition.sv" \
	SYNTH_BLACKBOXES=search_partition SYNTH_RESETS="core_rst_n ring_rst_n" \
	SYNTH_SDC=$(TOP_FUNC_SDC) DONT_USE_CELLS="$(SYNTH_DONT_USE)" \
		$(call synthesize,$(@D)) 2>&1 | tee $(@D)/synth.log; \
		echo "synth-top: took $$(( $$(date +%s) - start )) s"
	scripts/count_cells.py $@ $(foreach lef,$(CELL_LEFS),--lef $(lef)) --block search_partition | tee $(@D)/synth_cells.txt

synth-top: $(TOP)/synth.v

# Size by unit, from a synthesis with every unit kept apart
# This build is for the size breakdown only; the layout takes the flat netlist.
SIZE_DIR := build/size_breakdown

size-breakdown: | $(PLATFORM_STAMP)
	@echo "size: synthesizing search_partition with its units kept"
	mkdir -p $(SIZE_DIR)/search_partition $(SIZE_DIR)/boomslang
	SYNTH_TOP=search_partition SYNTH_OUT=$(SIZE_DIR)/search_partition SYNTH_THREADS=$(THREADS) SYNTH_LIBS="$(SLOW_LIBS)" \
	SYNTH_RTL_DIR=rtl SYNTH_SOURCES=rtl/search_partition.sv SYNTH_BLACKBOXES= SYNTH_RESETS=rst_n SYNTH_SDC=constraints/search_partition_func.sdc \
	DONT_USE_CELLS="$(SYNTH_DONT_USE)" SYNTH_KEEP_HIERARCHY=1 \
		$(call synthesize,$(SIZE_DIR)/search_partition) > $(SIZE_DIR)/search_partition/synth.log 2>&1
	scripts/module_cells.py $(SIZE_DIR)/search_partition/synth.v --top search_partition | tee $(SIZE_DIR)/search_partition.txt
	@echo "size: synthesizing boomslang with its units kept"
	SYNTH_TOP=boomslang SYNTH_OUT=$(SIZE_DIR)/boomslang SYNTH_THREADS=$(THREADS) SYNTH_LIBS="$(SLOW_LIBS)" \
	SYNTH_RTL_DIR=rtl SYNTH_SOURCES="rtl/boomslang.sv rtl/search_partition.sv" SYNTH_BLACKBOXES=search_partition \
	SYNTH_RESETS="core_rst_n ring_rst_n" SYNTH_SDC=constraints/boomslang_func.sdc \
	DONT_USE_CELLS="$(SYNTH_DONT_USE)" SYNTH_KEEP_HIERARCHY=1 \
		$(call synthesize,$(SIZE_DIR)/boomslang) > $(SIZE_DIR)/boomslang/synth.log 2>&1
	scripts/module_cells.py $(SIZE_DIR)/boomslang/synth.v --top boomslang | tee $(SIZE_DIR)/boomslang.txt

# Placed cells of both final layouts by class
placed-cells: $(PARTITION)/final.odb $(TOP)/final.odb
	scripts/placed_cells.py --partition $(PARTITION)/final.def --top $(TOP)/final.def | tee build/placed_cells$(GRADE).txt

# Partition layout
# Each stage reads the database of the one before and writes its own, with a
# DEF for the open tools and a netlist. A stage is redone when the hash of its
# inputs changes.

LAYOUT_ENV = LEVEL=search_partition RESULTS_DIR=$(PARTITION) SDC_FILE=$(PARTITION_FUNC_SDC) \
	DONT_USE_CELLS="$(LAYOUT_DONT_USE)" FAST_LIBS="$(FAST_LIBS)" LAYOUT_HOOK=$(PARTITION_LAYOUT_HOOK)
FLOW_COMMON := flow/load.tcl flow/search_partition/settings.tcl $(wildcard flow/search_partition/grade$(GRADE).tcl) flow/scan_chains.tcl flow/supply_pins.tcl flow/spare_cells.tcl $(LAYOUT_HOOK_FILES) \
	$(PARTITION_FUNC_SDC)

# $(1): stage, $(2): script, $(3): input file
define layout_stage
$(PARTITION)/$(1).inputs: FORCE $(3)
	@STAMP_SETTINGS="$(LAYOUT_DONT_USE)" scripts/stamp_inputs.sh $$@ $(3) $(2) $(FLOW_COMMON) $(ALL_LEFS) $(SLOW_LIBS) $(FAST_LIBS)

$(PARTITION)/$(1).odb: $(PARTITION)/$(1).inputs
	@echo "layout: stage $(1)"
	start=$$$$(date +%s); $(LAYOUT_ENV) STAGE_INPUT=$(3) STAGE_OUTPUT=$(PARTITION)/$(1) $$(call layout,$(2),$(PARTITION)/$(1).log); \
		echo "layout: stage $(1) took $$$$(( $$$$(date +%s) - start )) s"
endef

$(eval $(call layout_stage,1_floorplan,flow/floorplan.tcl,$(PARTITION)/synth.v))
$(eval $(call layout_stage,2_scan,flow/scan_insert.tcl,$(PARTITION)/1_floorplan.odb))
$(eval $(call layout_stage,3_power,flow/power_grid.tcl,$(PARTITION)/2_scan.odb))
$(eval $(call layout_stage,4_global_place,flow/global_place.tcl,$(PARTITION)/3_power.odb))
$(eval $(call layout_stage,5_place,flow/place.tcl,$(PARTITION)/4_global_place.odb))
$(eval $(call layout_stage,6_cts,flow/cts.tcl,$(PARTITION)/5_place.odb))
$(eval $(call layout_stage,7_global_route,flow/global_route.tcl,$(PARTITION)/6_cts.odb))
$(eval $(call layout_stage,8_route,flow/route.tcl,$(PARTITION)/7_global_route.odb))
$(eval $(call layout_stage,9_eco,flow/eco.tcl,$(PARTITION)/8_route.odb))
$(eval $(call layout_stage,final,flow/final.tcl,$(PARTITION)/9_eco.odb))

floorplan: $(PARTITION)/1_floorplan.odb
scan: $(PARTITION)/2_scan.odb
power: $(PARTITION)/3_power.odb
global-place: $(PARTITION)/4_global_place.odb
place: $(PARTITION)/5_place.odb
cts: $(PARTITION)/6_cts.odb
global-route: $(PARTITION)/7_global_route.odb
route: $(PARTITION)/8_route.odb
eco: $(PARTITION)/9_eco.odb
final: $(PARTITION)/final.odb

# GDS of the final layout, with the cells' own layouts
# The SRAMs have no layout in the platform and stay abstracts.
$(PARTITION)/search_partition.gds: $(PARTITION)/final.odb scripts/stream_gds.py
	@echo "gds: streaming search_partition"
	scripts/stream_gds.py $(PARTITION)/final.def $@ --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
		$(foreach lef,$(ALL_LEFS),--lef $(lef)) $(foreach gds,$(CELL_GDS),--gds $(gds)) --allow-empty '^fakeram'

gds: $(PARTITION)/search_partition.gds

# Views for the top level, each corner in a session of its own
PARTITION_VIEWS := $(PARTITION)/views
VIEW_ENV = LEVEL=search_partition VIEW_DIR=$(PARTITION_VIEWS) VIEW_INPUT=$(PARTITION)/final.odb \
	VIEW_SPEF=$(PARTITION)/final.spef SDC_FILE=$(PARTITION_FUNC_SDC)

$(PARTITION_VIEWS)/search_partition_ss.lib $(PARTITION_VIEWS)/search_partition.lef &: $(PARTITION)/final.odb flow/views.tcl
	@mkdir -p $(PARTITION_VIEWS)
	$(VIEW_ENV) VIEW_CORNER=ss VIEW_LIBS="$(SLOW_LIBS)" VIEW_LEF=$(PARTITION_VIEWS)/search_partition.lef \
		$(call layout,flow/views.tcl,$(PARTITION_VIEWS)/ss.log)

$(PARTITION_VIEWS)/search_partition_ff.lib: $(PARTITION)/final.odb flow/views.tcl
	@mkdir -p $(PARTITION_VIEWS)
	$(VIEW_ENV) VIEW_CORNER=ff VIEW_LIBS="$(FAST_LIBS)" $(call layout,flow/views.tcl,$(PARTITION_VIEWS)/ff.log)

$(PARTITION_VIEWS)/search_partition.v: $(PARTITION)/final.odb
	@mkdir -p $(PARTITION_VIEWS)
	cp $(PARTITION)/final.v $@
	cp $(PARTITION)/final.spef $(PARTITION_VIEWS)/search_partition_ss.spef
	cp $(PARTITION)/final.spef $(PARTITION_VIEWS)/search_partition_ff.spef

partition-views: $(PARTITION_VIEWS)/search_partition_ss.lib $(PARTITION_VIEWS)/search_partition.lef \
	$(PARTITION_VIEWS)/search_partition_ff.lib $(PARTITION_VIEWS)/search_partition.v

layout-partition: gds partition-views

# Sign-off of the partition, whole or its timing alone between layouts
signoff-partition: layout-partition
	signoff run signoff/$(PARTITION_NAME).toml -D partition=$(PARTITION) -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out build/signoff/$(PARTITION_NAME)

timing-partition: $(PARTITION)/final.odb
	signoff run signoff/$(PARTITION_NAME).toml -D partition=$(PARTITION) --only slack,electrical,clocks \
		--out build/signoff/$(PARTITION_NAME)_timing

# Floorplan and scan targets: utilization at the floorplan, the rest placed
CHECK = LEVEL=search_partition openroad -no_splash -exit -threads 1

check-floorplan: $(PARTITION)/1_floorplan.odb $(PARTITION)/5_place.odb
	CHECK_STAGE=floorplan CHECK_DEF=$(PARTITION)/1_floorplan.def \
		$(CHECK) -log $(PARTITION)/check_floorplan.log scripts/check_floorplan.tcl
	CHECK_STAGE=placed CHECK_DEF=$(PARTITION)/5_place.def \
		$(CHECK) -log $(PARTITION)/check_placed.log scripts/check_floorplan.tcl

# Picture of the routed layout
$(PARTITION)/search_partition.png: $(PARTITION)/final.odb scripts/save_picture.tcl
	PICTURE_DEF=$(PARTITION)/final.def PICTURE_FILE=$@ QT_QPA_PLATFORM=offscreen \
		openroad -no_splash -exit -threads 1 -log $(PARTITION)/picture.log scripts/save_picture.tcl

picture: $(PARTITION)/search_partition.png

# Equivalence of the netlist after global placement with the RTL
# scan_en is held at 0 and the scan outputs are left out on both sides.
EQUIVALENCE_DIR := $(shell realpath -m $(PARTITION))/equivalence

$(PARTITION)/equivalence.inputs: FORCE $(PARTITION)/4_global_place.odb
	@scripts/stamp_inputs.sh $@ $(PARTITION)/4_global_place.v $(PARTITION_RTL) $(EQUIVALENCE_JOB) $(SLOW_LIBS)

$(PARTITION)/equivalence.done: $(PARTITION)/equivalence.inputs
	rm -rf $(EQUIVALENCE_DIR)
	mkdir -p $(EQUIVALENCE_DIR)/inputs
	cp $(SLOW_LIBS) $(EQUIVALENCE_DIR)/inputs/
	cp -R $(PARTITION)/synth_stages $(EQUIVALENCE_DIR)/inputs/
	$(call equivalence_reference,search_partition,$(EQUIVALENCE_DIR)/inputs/reference.v,$(SLOW_LIBS),scan_out)
	scripts/remove_port.py $(PARTITION)/4_global_place.v scan_out > $(EQUIVALENCE_DIR)/inputs/netlist.v
	@echo "equivalence-partition: proving the netlist after global placement"
	start=$$(date +%s); ( $(call equivalence,$(EQUIVALENCE_DIR)) ) 2>&1 | tee $(PARTITION)/equivalence.log; \
		echo "equivalence-partition: passed in $$(( $$(date +%s) - start )) s" | tee -a $(PARTITION)/equivalence.log
	cp $< $@

equivalence-partition: $(PARTITION)/equivalence.done

# Continuous integration
# The partition runs through global placement, then the proof, the floorplan
# check and the early sign-off runs of both levels.
place-partition-ci: global-place

early-partition: $(PARTITION)/4_global_place.odb
	signoff run signoff/$(PARTITION_NAME).toml -D partition=$(PARTITION) --early $(PARTITION)/4_global_place.def

early-top: $(TOP)/synth.v
	signoff run signoff/$(TOP_NAME).toml -D partition=$(PARTITION) -D top=$(TOP) --early $(TOP)/synth.v

ci:
	scripts/ci.sh

# Remove what the flow made, and leave other files in the level folders
clean:
	rm -rf $(PARTITION)/synth* $(PARTITION)/[0-9]_* $(PARTITION)/final* $(PARTITION)/equivalence* $(PARTITION)/check_* \
		$(PARTITION)/picture.log $(PARTITION)/search_partition.png $(PARTITION)/search_partition.gds $(PARTITION_VIEWS) \
		$(TOP)/synth*

# Top level layout
include flow/boomslang/rules.mk

# Own checks of the targets that sign-off does not measure
include scripts/checks.mk
include scripts/spare_access.mk

# Metal-only ECO of the top on its routed base
include eco/rules.mk

# The 1.25 GHz grade of both levels, and the area-reduced derivative
include flow/grade.mk
include flow/compact.mk

# Hand-off views and the whole sign-off
include flow/handoff.mk

# Flat static IR drop, block figures and latencies on the routed netlists
include scripts/flat_ir.mk
include scripts/figures.mk
include scripts/latency.mk
