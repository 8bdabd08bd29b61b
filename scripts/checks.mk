# Project checks beyond the sign-off command

CHECK_THREADS ?= 4

# Reports of each grade's checks in a folder of their own
CHECKS_DIR := build/checks$(GRADE)
export CHECKS_DIR
CHECK_CELL_LIBS := $(call cell_libs,LVT,SS) $(call cell_libs,SLVT,SS)

# Latest layout file of a level
# The final stage is taken where it exists, since a stage whose inputs did not
# change is not rewritten and may be older than the one before it. Otherwise
# stages are taken in order while each is newer than the one before. The
# sign-off run's copy is taken unless the flow's file is newer.
# $(1): level folder, $(2): sign-off run's name, $(3): extension
latest_layout = $(shell last=; \
	for file in $(wildcard $(1)/[0-9]_*.$(3)); do \
		if [ -z "$$last" ] || ! [ "$$last" -nt "$$file" ]; then last=$$file; else break; fi; \
	done; \
	if [ -f $(1)/final.$(3) ]; then last=$(1)/final.$(3); fi; \
	signed=build/signoff/$(2)/layout/final.$(3); \
	if [ -f $$signed ] && ! [ "$$last" -nt $$signed ]; then echo $$signed; else echo $$last; fi)

CHECK_PARTITION_NETLIST ?= $(call latest_layout,$(PARTITION),$(PARTITION_NAME),v)
CHECK_TOP_NETLIST ?= $(call latest_layout,$(TOP),$(TOP_NAME),v)
CHECK_PARTITION_DEF ?= $(call latest_layout,$(PARTITION),$(PARTITION_NAME),def)
CHECK_TOP_DEF ?= $(call latest_layout,$(TOP),$(TOP_NAME),def)
CHECK_SYNTH_NETLIST ?= $(TOP)/synth.v

.PHONY: latency checks scan-shift-partition scan-shift-top x-after-reset flat-timing flat-timing-trial check-targets

# Partition latencies in simulation, against the limits 5 and 9
latency:
	scripts/latency.sh 5 9

# Every own check of the final layouts, on to the end after a failure
OWN_CHECKS := scan-shift-partition scan-shift-top x-after-reset flat-timing flat-ir check-targets \
	latency-netlist figures check-feed-map placed-cells supply-grid spare-cells spare-access

checks:
	@failed=; \
	for check in $(OWN_CHECKS); do \
		echo "checks: $$check"; \
		$(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks: FAILED:$$failed"; exit 1; fi; \
	echo "checks: all $(words $(OWN_CHECKS)) passed"

# Scan shift through every chain of each level
scan-shift-partition:
	SIMULATOR="$(check_simulator)" CELL_LIBS="$(CHECK_CELL_LIBS)" \
		scripts/scan_shift.sh partition "$(CHECK_PARTITION_NETLIST)"

scan-shift-top:
	SIMULATOR="$(check_simulator)" CELL_LIBS="$(CHECK_CELL_LIBS)" \
		scripts/scan_shift.sh top "$(CHECK_TOP_NETLIST)" "$(CHECK_PARTITION_NETLIST)"

# Control outputs after reset, on the RTL and on the synthesized top
x-after-reset:
	SIMULATOR="$(check_simulator)" scripts/x_after_reset.sh rtl $(SOURCE_DIR)
	SIMULATOR="$(check_simulator)" CELL_LIBS="$(CHECK_CELL_LIBS)" scripts/x_after_reset.sh netlist "$(CHECK_SYNTH_NETLIST)" \
		$(SOURCE_DIR)

# Flat timing of both levels, on extracted parasitics
# The trial takes estimated parasitics where a level has no SPEF yet, and is
# no substitute for the check.
FLAT_NAMES = $(if $(GRADE),FLAT_PARTITION_NAME=$(PARTITION_NAME) FLAT_TOP_NAME=$(TOP_NAME) FLAT_SDC_NAME=$(TOP_NAME))

flat-timing:
	$(FLAT_NAMES) TIMER="$(check_timer)" SLOW_LIBS="$(SLOW_LIBS)" FAST_LIBS="$(FAST_LIBS)" scripts/flat_timing.sh extracted

flat-timing-trial:
	$(FLAT_NAMES) TIMER="$(check_timer)" SLOW_LIBS="$(SLOW_LIBS)" FAST_LIBS="$(FAST_LIBS)" scripts/flat_timing.sh estimated

# SLVT share, utilization, channels, layers, south pins and latencies
check-targets:
	scripts/check_targets.py --partition-def "$(CHECK_PARTITION_DEF)" \
		--partition-floorplan-def $(PARTITION)/1_floorplan.def --top-def "$(CHECK_TOP_DEF)" \
		--partition-lef $(TOP_VIEWS_DIR)/search_partition.lef --tech-lef $(TECH_LEF) --folder $(CHECKS_DIR)/targets

# Supply grid where the top joins the partitions and its bumps
# The second run moves every partition by 0.6 um, off its pin shapes, and must
# fail, to show that the check can see a wrong landing.
SUPPLY_GRID_DIR := build/supply_grid$(GRADE)
SUPPLY_GRID_CHECK = timeout 600 scripts/check_supply_grid.py --def "$(CHECK_TOP_DEF)" \
	--partition-lef $(PARTITION)/views/search_partition.lef --feed-map flow/boomslang/feed_map.csv

.PHONY: supply-grid
supply-grid:
	mkdir -p $(SUPPLY_GRID_DIR)
	$(SUPPLY_GRID_CHECK) 2>&1 | tee $(SUPPLY_GRID_DIR)/check.log
	if $(SUPPLY_GRID_CHECK) --shift-partitions 0.6 > $(SUPPLY_GRID_DIR)/shifted.log 2>&1; then \
		echo "supply-grid: FAIL the shifted partitions passed, see $(SUPPLY_GRID_DIR)/shifted.log"; exit 1; \
	fi
	grep -q "^supply-grid: FAIL .*pin shapes without a full V6 array" $(SUPPLY_GRID_DIR)/shifted.log || \
		{ echo "supply-grid: FAIL the shifted run did not fail on its landings, see $(SUPPLY_GRID_DIR)/shifted.log"; exit 1; }
	@echo "supply-grid: shifted partitions fail as they must: $$(tail -1 $(SUPPLY_GRID_DIR)/shifted.log)"

# Spare cells of each level through every stage from global placement on
# The second run takes a copy of the top's final layout without one spare and
# must fail, to show that the count can see a loss.
SPARE_STAGES := 4_global_place 5_place 6_cts 7_global_route 8_route 9_eco final
SPARE_DIR := build/spare_cells$(GRADE)

.PHONY: spare-cells
spare-cells:
	mkdir -p $(SPARE_DIR)
	scripts/spare_cells.py --level search_partition $(foreach stage,$(SPARE_STAGES),$(PARTITION)/$(stage).def) \
		| tee $(SPARE_DIR)/search_partition.log
	scripts/spare_cells.py --level boomslang $(foreach stage,$(SPARE_STAGES),$(TOP)/$(stage).def) | tee $(SPARE_DIR)/boomslang.log
	grep -q '^ *- spare_0_hold_0 ' $(TOP)/final.def
	awk '!/^ *- spare_0_hold_0 /' $(TOP)/final.def > $(SPARE_DIR)/final_without_spare.def
	if scripts/spare_cells.py --level boomslang $(TOP)/4_global_place.def $(SPARE_DIR)/final_without_spare.def \
		> $(SPARE_DIR)/lost.log; then \
		echo "spare-cells: FAIL a layout without spare_0_hold_0 passed, see $(SPARE_DIR)/lost.log"; exit 1; fi
	grep -q "lost hold 35 of 36" $(SPARE_DIR)/lost.log || \
		{ echo "spare-cells: FAIL the copy did not fail on its lost spare, see $(SPARE_DIR)/lost.log"; exit 1; }
	@echo "spare-cells: the copy without one spare fails as it must: $$(grep 'lost hold' $(SPARE_DIR)/lost.log)"

# Worst setup slack by class of path at one stage of both levels, a report for
# judging a layout and no check; routed stages are timed on their extraction
GROUPS_STAGE ?= 5_place
GROUPS_DIR := $(CHECKS_DIR)/path_groups

.PHONY: path-groups
path-groups: | $(PLATFORM_STAMP)
	mkdir -p $(GROUPS_DIR)
	LEVEL=search_partition SLOW_LIBS="$(SLOW_LIBS)" GROUPS_DB=$(PARTITION)/$(GROUPS_STAGE).odb GROUPS_SDC=$(PARTITION_FUNC_SDC) \
	GROUPS_SPEF=$(wildcard $(PARTITION)/$(GROUPS_STAGE).spef) GROUPS_REPORT=$(GROUPS_DIR)/search_partition_$(GROUPS_STAGE).txt \
		$(check_timer) -log $(GROUPS_DIR)/search_partition_$(GROUPS_STAGE).log scripts/path_groups.tcl > /dev/null
	LEVEL=boomslang SLOW_LIBS="$(TOP_CELL_LIBS) $(TOP_VIEWS_DIR)/search_partition_ss.lib" GROUPS_DB=$(TOP)/$(GROUPS_STAGE).odb \
	GROUPS_SDC=$(TOP_FUNC_SDC) GROUPS_SPEF=$(wildcard $(TOP)/$(GROUPS_STAGE).spef) \
	GROUPS_REPORT=$(GROUPS_DIR)/boomslang_$(GROUPS_STAGE).txt \
		$(check_timer) -log $(GROUPS_DIR)/boomslang_$(GROUPS_STAGE).log scripts/path_groups.tcl > /dev/null
	cat $(GROUPS_DIR)/search_partition_$(GROUPS_STAGE).txt $(GROUPS_DIR)/boomslang_$(GROUPS_STAGE).txt
