# Top level layout rules

TOP_THREADS ?= 6
VIEWS := build/search_partition_views
VIEW_FAST_LIBS := $(call cell_libs,LVT,FF) $(call cell_libs,SLVT,FF) $(MACRO_LIBS)
TOP_CELL_LIBS := $(call cell_libs,LVT,SS) $(call cell_libs,SLVT,SS)

.PHONY: views floorplan-top place-top cts-top global-route-top route-top check-channels picture-top clean-top

# Partition views
# The top reads the partition as an abstract and a timing model per corner,
# each corner written in a session of its own. They come from the placed
# partition until the routed one exists.
VIEW_SOURCE ?= $(PARTITION)/5_place.odb
VIEW_COMMON := flow/boomslang/partition_views.tcl constraints/search_partition_func.sdc $(VIEW_SOURCE)

$(VIEWS)/views.inputs: FORCE $(VIEW_SOURCE)
	@scripts/stamp_inputs.sh $@ $(VIEW_COMMON) $(SLOW_LIBS) $(VIEW_FAST_LIBS)

$(VIEWS)/search_partition_ss.lib $(VIEWS)/search_partition.lef &: $(VIEWS)/views.inputs
	@echo "views: slow corner and abstract of search_partition"
	VIEW_CORNER=ss VIEW_DIR=$(VIEWS) VIEW_LIBS="$(SLOW_LIBS)" VIEW_INPUT=$(VIEW_SOURCE) \
	VIEW_SDC=constraints/search_partition_func.sdc VIEW_LEF=$(VIEWS)/search_partition.lef \
		$(call top_layout,flow/boomslang/partition_views.tcl,$(VIEWS)/ss.log)

$(VIEWS)/search_partition_ff.lib: $(VIEWS)/views.inputs
	@echo "views: fast corner of search_partition"
	VIEW_CORNER=ff VIEW_DIR=$(VIEWS) VIEW_LIBS="$(VIEW_FAST_LIBS)" VIEW_INPUT=$(VIEW_SOURCE) \
	VIEW_SDC=constraints/search_partition_func.sdc \
		$(call top_layout,flow/boomslang/partition_views.tcl,$(VIEWS)/ff.log)

views: $(VIEWS)/search_partition_ss.lib $(VIEWS)/search_partition.lef $(VIEWS)/search_partition_ff.lib

# Top layout
# Each stage reads the database of the one before, as for the partition. The
# layout constraints are the functional ones with scan shift timed as well.
# The top reads the views of the placed partition above; once the routed
# partition's own views exist, TOP_VIEWS_DIR=$(PARTITION)/views takes those.
TOP_VIEWS_DIR ?= $(VIEWS)
TOP_SDC := constraints/boomslang_layout.sdc
TOP_VIEWS := $(TOP_VIEWS_DIR)/search_partition.lef $(TOP_VIEWS_DIR)/search_partition_ss.lib
TOP_LAYOUT_ENV = LEVEL=boomslang RESULTS_DIR=$(TOP) SDC_FILE=$(TOP_SDC) DONT_USE_CELLS="$(LAYOUT_DONT_USE)" \
	SLOW_LIBS="$(TOP_CELL_LIBS) $(TOP_VIEWS_DIR)/search_partition_ss.lib" FAST_LIBS= MACRO_LEFS=$(TOP_VIEWS_DIR)/search_partition.lef
TOP_FLOW_COMMON := flow/load.tcl flow/boomslang/settings.tcl $(TOP_SDC) constraints/boomslang_func.sdc

# From the clock tree on, hold is repaired at the fast corner as well.
TOP_FAST_LIBS := $(call cell_libs,LVT,FF) $(call cell_libs,SLVT,FF) $(TOP_VIEWS_DIR)/search_partition_ff.lib
TOP_FAST_ENV = FAST_LIBS="$(TOP_FAST_LIBS)"

# $(1): stage, $(2): script, $(3): input file, $(4): fast corner, if any
define top_stage
$(TOP)/$(1).inputs: FORCE $(3) $(TOP_VIEWS) $(if $(4),$(TOP_VIEWS_DIR)/search_partition_ff.lib)
	@STAMP_SETTINGS="$(LAYOUT_DONT_USE)" scripts/stamp_inputs.sh $$@ $(3) $(2) $(TOP_FLOW_COMMON) \
		$(TECH_LEF) $(CELL_LEFS) $(TOP_CELL_LIBS) $(TOP_VIEWS) $(if $(4),$(TOP_FAST_LIBS))

$(TOP)/$(1).odb: $(TOP)/$(1).inputs
	@echo "layout-top: stage $(1)"
	start=$$$$(date +%s); $(TOP_LAYOUT_ENV) $(if $(4),$(TOP_FAST_ENV)) STAGE_INPUT=$(3) STAGE_OUTPUT=$(TOP)/$(1) \
		$$(call top_layout,$(2),$(TOP)/$(1).log); \
		echo "layout-top: stage $(1) took $$$$(( $$$$(date +%s) - start )) s"
endef

$(eval $(call top_stage,1_floorplan,flow/boomslang/floorplan.tcl,$(TOP)/synth.v))
$(eval $(call top_stage,2_scan,flow/scan_insert.tcl,$(TOP)/1_floorplan.odb))
$(eval $(call top_stage,3_power,flow/boomslang/power_grid.tcl,$(TOP)/2_scan.odb))
$(eval $(call top_stage,4_global_place,flow/boomslang/global_place.tcl,$(TOP)/3_power.odb))
$(eval $(call top_stage,5_place,flow/place.tcl,$(TOP)/4_global_place.odb))
$(eval $(call top_stage,6_cts,flow/boomslang/cts.tcl,$(TOP)/5_place.odb,fast))
$(eval $(call top_stage,7_global_route,flow/global_route.tcl,$(TOP)/6_cts.odb,fast))
$(eval $(call top_stage,8_route,flow/route.tcl,$(TOP)/7_global_route.odb,fast))

floorplan-top: $(TOP)/1_floorplan.odb
place-top: $(TOP)/5_place.odb
cts-top: $(TOP)/6_cts.odb
global-route-top: $(TOP)/7_global_route.odb
route-top: $(TOP)/8_route.odb

# Channel widths between the partitions, at most the specification's 12 um
check-channels: $(TOP)/5_place.odb
	LEVEL=boomslang CHECK_DEF=$(TOP)/5_place.def MACRO_LEFS=$(TOP_VIEWS_DIR)/search_partition.lef \
		openroad -no_splash -exit -threads 1 -log $(TOP)/check_channels.log scripts/check_channels.tcl

# Layout picture
$(TOP)/boomslang.png: $(TOP)/5_place.odb scripts/save_picture.tcl
	PICTURE_DEF=$(TOP)/5_place.def PICTURE_FILE=$@ MACRO_LEFS=$(TOP_VIEWS_DIR)/search_partition.lef QT_QPA_PLATFORM=offscreen \
		openroad -no_splash -exit -threads 1 -log $(TOP)/picture.log scripts/save_picture.tcl

picture-top: $(TOP)/boomslang.png

# Remove what the top's layout made, and leave synthesis
clean-top:
	rm -rf $(TOP)/[0-9]_* $(TOP)/check_channels.log $(TOP)/picture.log $(TOP)/boomslang.png $(VIEWS)
