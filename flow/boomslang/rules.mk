# Top level layout rules

TOP_THREADS ?= 6
TOP_CELL_LIBS := $(call cell_libs,LVT,SS) $(call cell_libs,SLVT,SS)

# Supply bump map and its sign-off sources
# The straps' centres and ends are the top grid's M9 (see check-feed-map).
# The rule is the chip's bump rule that the integration notes state. A
# derivative with its own outline sets its own map in its make settings.
-include flow/boomslang/grade$(GRADE).mk
FEED_MAP ?= flow/boomslang/feed_map.csv
FEED_SOURCES ?= signoff/boomslang.feed.toml
FEED_GRID ?= --die 408.78 212.22 --vdd-strap 10.696 --vss-strap 5.296 --strap-pitch 10.8 \
	--strap-bottom 1.341 --strap-top 210.879 --pad 16 --min-pitch 27
FEED_LAYOUT ?= --column-pitch 27 --row-pitch 27 --points 3 --point-step 6

.PHONY: floorplan-top place-top cts-top global-route-top route-top eco-top final-top gds-top layout-top feed-map check-feed-map \
	check-channels picture-top typical-view-top signoff-top timing-top clean-top

# Partition views
# The top reads the routed partition's abstract, timing views and GDS, which
# the partition's own targets write (make layout-partition). They are hashed
# into each stage's stamp instead of being prerequisites, so that no top
# target rebuilds the partition by itself.
TOP_VIEWS_DIR := $(PARTITION)/views
TOP_VIEWS := $(TOP_VIEWS_DIR)/search_partition.lef $(TOP_VIEWS_DIR)/search_partition_ss.lib
TOP_FAST_VIEW := $(TOP_VIEWS_DIR)/search_partition_ff.lib
PARTITION_GDS := $(PARTITION)/search_partition.gds

# $(1): files that the partition's targets write
need_partition = for view in $(1); do \
	test -f $$view || { echo "layout-top: $$view is missing; make layout-partition writes it"; exit 1; }; done

# Top layout
# Each stage reads the database of the one before, as for the partition. The
# layout constraints are the functional ones with scan shift timed as well.
TOP_SDC := constraints/boomslang$(CONSTRAINT_GRADE)_layout.sdc
TOP_LAYOUT_ENV = LEVEL=boomslang RESULTS_DIR=$(TOP) SDC_FILE=$(TOP_SDC) DONT_USE_CELLS="$(LAYOUT_DONT_USE)" \
	SLOW_LIBS="$(TOP_CELL_LIBS) $(TOP_VIEWS_DIR)/search_partition_ss.lib" FAST_LIBS= MACRO_LEFS=$(TOP_VIEWS_DIR)/search_partition.lef
TOP_FLOW_COMMON := flow/load.tcl flow/boomslang/settings.tcl $(wildcard flow/boomslang/grade$(GRADE).tcl) flow/scan_chains.tcl flow/supply_pins.tcl flow/spare_cells.tcl $(FEED_MAP) $(LAYOUT_HOOK_FILES) $(TOP_SDC) \
	$(TOP_FUNC_SDC)

# From the clock tree on, hold is repaired at the fast corner as well.
TOP_FAST_LIBS := $(call cell_libs,LVT,FF) $(call cell_libs,SLVT,FF) $(TOP_FAST_VIEW)
TOP_FAST_ENV = FAST_LIBS="$(TOP_FAST_LIBS)"

# $(1): stage, $(2): script, $(3): input file, $(4): fast corner, if any
define top_stage
$(TOP)/$(1).inputs: FORCE $(3)
	@$$(call need_partition,$(TOP_VIEWS) $(if $(4),$(TOP_FAST_VIEW)))
	@STAMP_SETTINGS="$(LAYOUT_DONT_USE)" scripts/stamp_inputs.sh $$@ $(3) $(2) $(TOP_FLOW_COMMON) \
		$(TECH_LEF) $(CELL_LEFS) $(TOP_CELL_LIBS) $(TOP_VIEWS) $(if $(4),$(TOP_FAST_LIBS))

$(TOP)/$(1).odb: $(TOP)/$(1).inputs
	@echo "layout-top: stage $(1)"
	start=$$$$(date +%s); $(TOP_LAYOUT_ENV) $(if $(4),$(TOP_FAST_ENV)) STAGE_INPUT=$(3) STAGE_OUTPUT=$(TOP)/$(1) \
		$$(call top_layout,$(2),$(TOP)/$(1).log); \
		echo "layout-top: stage $(1) took $$$$(( $$$$(date +%s) - start )) s" | tee $(TOP)/$(1).took
endef

$(eval $(call top_stage,1_floorplan,flow/boomslang/floorplan.tcl,$(TOP)/synth.v))
$(eval $(call top_stage,2_scan,flow/scan_insert.tcl,$(TOP)/1_floorplan.odb))
$(eval $(call top_stage,3_power,flow/boomslang/power_grid.tcl,$(TOP)/2_scan.odb))
$(eval $(call top_stage,4_global_place,flow/boomslang/global_place.tcl,$(TOP)/3_power.odb))
$(eval $(call top_stage,5_place,flow/place.tcl,$(TOP)/4_global_place.odb))
$(eval $(call top_stage,6_cts,flow/boomslang/cts.tcl,$(TOP)/5_place.odb,fast))
$(eval $(call top_stage,7_global_route,flow/global_route.tcl,$(TOP)/6_cts.odb,fast))
$(eval $(call top_stage,8_route,flow/route.tcl,$(TOP)/7_global_route.odb,fast))
$(eval $(call top_stage,9_eco,flow/eco.tcl,$(TOP)/8_route.odb,fast))
$(eval $(call top_stage,final,flow/final.tcl,$(TOP)/9_eco.odb,fast))

floorplan-top: $(TOP)/1_floorplan.odb
place-top: $(TOP)/5_place.odb
cts-top: $(TOP)/6_cts.odb
global-route-top: $(TOP)/7_global_route.odb
route-top: $(TOP)/8_route.odb
eco-top: $(TOP)/9_eco.odb
final-top: $(TOP)/final.odb

# GDS of the final layout, with the partitions' own GDS as instances
$(TOP)/boomslang.gds: $(TOP)/final.odb scripts/stream_gds.py
	@$(call need_partition,$(PARTITION_GDS) $(TOP_VIEWS_DIR)/search_partition.lef)
	@echo "gds: streaming boomslang"
	scripts/stream_gds.py $(TOP)/final.def $@ --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
		$(foreach lef,$(TECH_LEF) $(CELL_LEFS) $(TOP_VIEWS_DIR)/search_partition.lef,--lef $(lef)) \
		$(foreach gds,$(CELL_GDS) $(PARTITION_GDS),--gds $(gds))

gds-top: $(TOP)/boomslang.gds

# Typical view of the partition, which sign-off's power and drop analysis of
# the top reads; the partition's own targets write only the slow and fast ones
TYPICAL_VIEW_DIR := $(TOP)/partition_typical
TYPICAL_LIBS := $(call cell_libs,LVT,TT) $(call cell_libs,SLVT,TT) $(MACRO_LIBS)

$(TYPICAL_VIEW_DIR)/views.inputs: FORCE
	@$(call need_partition,$(PARTITION)/final.odb $(PARTITION)/final.spef)
	@scripts/stamp_inputs.sh $@ $(PARTITION)/final.odb $(PARTITION)/final.spef flow/views.tcl \
		$(PARTITION_FUNC_SDC) $(TYPICAL_LIBS)

$(TYPICAL_VIEW_DIR)/search_partition_tt.lib: $(TYPICAL_VIEW_DIR)/views.inputs
	@echo "views: typical corner of search_partition"
	$(VIEW_ENV) VIEW_DIR=$(@D) VIEW_CORNER=tt VIEW_LIBS="$(TYPICAL_LIBS)" $(call layout,flow/views.tcl,$(@D)/tt.log)

typical-view-top: $(TYPICAL_VIEW_DIR)/search_partition_tt.lib
layout-top: gds-top picture-top typical-view-top

# Channel widths between the partitions, at most the specification's 12 um
check-channels: $(TOP)/5_place.odb
	LEVEL=boomslang CHECK_DEF=$(TOP)/5_place.def MACRO_LEFS=$(TOP_VIEWS_DIR)/search_partition.lef \
		openroad -no_splash -exit -threads 1 -log $(TOP)/check_channels.log scripts/check_channels.tcl

# Layout picture of the routed top
$(TOP)/boomslang.png: $(TOP)/final.odb scripts/save_picture.tcl
	PICTURE_DEF=$(TOP)/final.def PICTURE_FILE=$@ MACRO_LEFS=$(TOP_VIEWS_DIR)/search_partition.lef QT_QPA_PLATFORM=offscreen \
		openroad -no_splash -exit -threads 1 -log $(TOP)/picture.log scripts/save_picture.tcl

picture-top: $(TOP)/boomslang.png

# Supply bump map and its sign-off sources
feed-map:
	scripts/feed_map.py write --map $(FEED_MAP) --sources $(FEED_SOURCES) $(FEED_GRID) $(FEED_LAYOUT)

check-feed-map:
	scripts/feed_map.py check --map $(FEED_MAP) --sources $(FEED_SOURCES) $(FEED_GRID)
	@echo "feed-map: the map written before release 1.1 must fail the rule"
	@if scripts/feed_map.py check --map tests/cases/feed_map_release_1_0.csv $(FEED_GRID) > build/feed_map_bad$(GRADE).log; then \
		cat build/feed_map_bad$(GRADE).log; echo "feed-map: FAIL  the overlapping map passed"; exit 1; fi
	@tail -n 1 build/feed_map_bad$(GRADE).log

# Sign-off of the top, whole or its timing alone between layouts
# The top's levels check reads the partition's own whole run.
signoff-top: layout-top
	signoff run signoff/$(TOP_NAME).toml -D partition=$(PARTITION) -D top=$(TOP) -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out build/signoff/$(TOP_NAME)

timing-top: $(TOP)/final.odb
	signoff run signoff/$(TOP_NAME).toml -D partition=$(PARTITION) -D top=$(TOP) --only slack,electrical,clocks \
		--out build/signoff/$(TOP_NAME)_timing

# Remove what the top's layout made, and leave synthesis
clean-top:
	rm -rf $(TOP)/[0-9]_* $(TOP)/final.* $(TOP)/boomslang.gds $(TYPICAL_VIEW_DIR) $(TOP)/check_channels.log $(TOP)/picture.log $(TOP)/boomslang.png
