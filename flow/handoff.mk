# Hand-off views and the whole sign-off

HANDOFF := build/handoff
HANDOFF_TOP_SS_LIBS := $(TOP_CELL_LIBS) $(TOP_VIEWS_DIR)/search_partition_ss.lib
HANDOFF_TOP_FF_LIBS := $(call cell_libs,LVT,FF) $(call cell_libs,SLVT,FF) $(TOP_VIEWS_DIR)/search_partition_ff.lib
HANDOFF_TOP_ENV = LEVEL=boomslang VIEW_DIR=$(HANDOFF)/boomslang VIEW_INPUT=$(TOP)/final.odb \
	VIEW_SPEF=$(TOP)/final.spef SDC_FILE=constraints/boomslang_func.sdc

.PHONY: handoff handoff-partition handoff-top signoff

# Copy the partition's views as the top reads them
handoff-partition: layout-partition
	@echo "handoff: search_partition"
	mkdir -p $(HANDOFF)/search_partition
	cp $(PARTITION)/search_partition.gds $(PARTITION_VIEWS)/search_partition.lef \
		$(PARTITION_VIEWS)/search_partition_ss.lib $(PARTITION_VIEWS)/search_partition_ff.lib \
		$(PARTITION)/final.v $(PARTITION)/final.spef constraints/search_partition_func.sdc \
		constraints/search_partition_shift.sdc $(HANDOFF)/search_partition/

# Write the top's abstract and a timing model for each corner, one corner a session
handoff-top: layout-top
	@echo "handoff: boomslang"
	mkdir -p $(HANDOFF)/boomslang
	$(HANDOFF_TOP_ENV) VIEW_CORNER=ss VIEW_LIBS="$(HANDOFF_TOP_SS_LIBS)" VIEW_LEF=$(HANDOFF)/boomslang/boomslang.lef \
		$(call layout,flow/views.tcl,$(HANDOFF)/boomslang/ss.log)
	$(HANDOFF_TOP_ENV) VIEW_CORNER=ff VIEW_LIBS="$(HANDOFF_TOP_FF_LIBS)" \
		$(call layout,flow/views.tcl,$(HANDOFF)/boomslang/ff.log)
	cp $(TOP)/boomslang.gds $(TOP)/final.v $(TOP)/final.spef constraints/boomslang_func.sdc \
		constraints/boomslang_shift.sdc $(HANDOFF)/boomslang/

handoff: handoff-partition handoff-top

# Rebuild every level to GDS, sign each off, then run the project's own checks
signoff: layout-partition
	$(MAKE) signoff-partition
	$(MAKE) layout-top
	$(MAKE) signoff-top
	$(MAKE) checks
