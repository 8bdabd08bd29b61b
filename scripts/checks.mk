# Project checks beyond the sign-off command

CHECK_THREADS ?= 4

# Reports of each grade's checks in a folder of their own
CHECKS_DIR := build/checks$(GRADE)
export CHECKS_DIR
CHECK_CELL_LIBS := $(call cell_libs,LVT,SS) $(call cell_libs,SLVT,SS)

# Files of the sign-off runs
# Each check of a final layout takes the netlist, DEF and parasitics of the
# level's whole sign-off run, and fails where the run's copy differs from the
# level's own file or is missing. scan-shift-partition, scan-shift-top and
# latency-netlist read the netlists; check-targets, supply-grid and flat-ir
# the DEFs; figures all three; flat-timing takes the same files itself.
# placed-cells and spare-access read the level's final.def once signed-layouts
# has matched it. x-after-reset reads the synthesized top, spare-cells every
# stage from global placement, and check-targets the floorplan too.
# $(1): sign-off run, $(2): level folder, $(3): netlist, def, spef-ss or spef-ff
signed_file = $(shell scripts/signed_files.py $(1) $(2) $(3))$(if $(filter 0,$(.SHELLSTATUS)),,$(error \
	checks: no $(3) of $(2) from $(1)))

CHECK_PARTITION_RUN ?= build/signoff/$(PARTITION_NAME)
CHECK_TOP_RUN ?= build/signoff/$(TOP_NAME)
CHECK_PARTITION_NETLIST ?= $(call signed_file,$(CHECK_PARTITION_RUN),$(PARTITION),netlist)
CHECK_TOP_NETLIST ?= $(call signed_file,$(CHECK_TOP_RUN),$(TOP),netlist)
CHECK_PARTITION_DEF ?= $(call signed_file,$(CHECK_PARTITION_RUN),$(PARTITION),def)
CHECK_TOP_DEF ?= $(call signed_file,$(CHECK_TOP_RUN),$(TOP),def)
CHECK_PARTITION_SPEF ?= $(call signed_file,$(CHECK_PARTITION_RUN),$(PARTITION),spef-ss)
CHECK_TOP_SPEF ?= $(call signed_file,$(CHECK_TOP_RUN),$(TOP),spef-ss)
CHECK_SYNTH_NETLIST ?= $(TOP)/synth.v

.PHONY: latency checks scan-shift-partition scan-shift-top x-after-reset flat-timing flat-timing-trial check-targets

# Partition latencies in simulation, against the limits 5 and 9
latency:
	scripts/latency.sh 5 9

# Every own check of the final layouts, on to the end after a failure
OWN_CHECKS := signed-inputs scan-shift-partition scan-shift-top x-after-reset flat-timing flat-ir check-targets \
	latency-netlist figures check-feed-map placed-cells supply-grid spare-cells spare-access

# Keep make from remaking a layout or a synthesis for a check, since the
# checks judge what the sign-off runs judged.
CHECK_KEEP := $(foreach file,$(PARTITION)/final.odb $(TOP)/final.odb $(PARTITION)/synth.v $(TOP)/synth.v,-o $(file))

checks:
	@failed=; \
	for check in $(OWN_CHECKS); do \
		echo "checks: $$check"; \
		$(MAKE) --no-print-directory $(CHECK_KEEP) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks: FAILED:$$failed"; exit 1; fi; \
	echo "checks: all $(words $(OWN_CHECKS)) passed"

# Files that the checks take from each level's sign-off run
# The second run takes a copy of the partition's run with one cell moved by a
# site in its DEF, and must fail on that file.
SIGNED_DIR := $(CHECKS_DIR)/signed_inputs
MOVE_CELL := !done && /^ *- _[0-9]+_ .* PLACED \( / { match($$0, / PLACED \( [0-9]+/); \
	$$0 = substr($$0, 1, RSTART - 1) " PLACED ( " (substr($$0, RSTART + 10, RLENGTH - 10) + 54) substr($$0, RSTART + RLENGTH); \
	done = 1 } { print }

# $(1): sign-off run, $(2): level folder, $(3): scratch copy, $(4): file to change, $(5): name of the awk edit
define signed_inputs
	scripts/signed_files.py $(1) $(2) netlist def spef-ss spef-ff
	@echo "signed-inputs: changing $(4) in a copy of $(1)"
	rm -rf $(3)
	mkdir -p $(3)/layout $(3)/parasitics
	for file in report.json layout/final.v layout/final.def parasitics/SS.spef parasitics/FF.spef; do \
		[ $$file = $(4) ] || ln -s $(abspath $(1))/$$file $(3)/$$file; \
	done
	awk '$($(5))' $(1)/$(4) > $(3)/$(4)
	diff $(1)/$(4) $(3)/$(4) > $(3).diff || true
	test "$$(grep -c '^[<>]' $(3).diff)" -eq 2
	if scripts/signed_files.py $(3) $(2) netlist def spef-ss spef-ff > $(3).log 2>&1; then \
		echo "signed-inputs: FAIL the copy with $(4) changed passed, see $(3).log"; exit 1; fi
	grep -q "^signed: FAIL  $(3)/$(4) differs from $(2)/final" $(3).log || \
		{ echo "signed-inputs: FAIL the copy did not fail on $(3)/$(4), see $(3).log"; exit 1; }
	@echo "signed-inputs: the copy fails as it must: $$(grep '^signed: FAIL' $(3).log | cut -c1-200)"
endef

.PHONY: signed-inputs signed-layouts
signed-inputs:
	scripts/signed_files.py $(CHECK_TOP_RUN) $(TOP) netlist def spef-ss spef-ff
	$(call signed_inputs,$(CHECK_PARTITION_RUN),$(PARTITION),$(SIGNED_DIR)/moved_cell,layout/final.def,MOVE_CELL)

# Both final DEFs against their runs, for placed-cells and spare-access, whose
# rules read the levels' own files
signed-layouts:
	scripts/signed_files.py $(CHECK_PARTITION_RUN) $(PARTITION) def > /dev/null
	scripts/signed_files.py $(CHECK_TOP_RUN) $(TOP) def > /dev/null

placed-cells spare-access: signed-layouts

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
FLAT_NAMES = $(if $(GRADE),FLAT_PARTITION_NAME=$(PARTITION_NAME) FLAT_TOP_NAME=$(TOP_NAME) FLAT_SDC_NAME=boomslang$(CONSTRAINT_GRADE))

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
	--partition-lef $(PARTITION)/views/search_partition.lef --feed-map $(FEED_MAP)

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

# Planned groups of a level, from its layout settings
# $(1): level
spare_plan = $(shell LEVEL=$(1) tclsh scripts/level_setting.tcl spare_groups)$(if $(filter 0,$(.SHELLSTATUS)),,$(error \
	checks: no spare_groups setting of $(1)))

.PHONY: spare-cells
spare-cells:
	mkdir -p $(SPARE_DIR)
	scripts/spare_cells.py --level search_partition --groups $(call spare_plan,search_partition) $(foreach stage,$(SPARE_STAGES),$(PARTITION)/$(stage).def) \
		| tee $(SPARE_DIR)/search_partition.log
	scripts/spare_cells.py --level boomslang --groups $(call spare_plan,boomslang) $(foreach stage,$(SPARE_STAGES),$(TOP)/$(stage).def) | tee $(SPARE_DIR)/boomslang.log
	grep -q '^ *- spare_0_hold_0 ' $(TOP)/final.def
	awk '!/^ *- spare_0_hold_0 /' $(TOP)/final.def > $(SPARE_DIR)/final_without_spare.def
	if scripts/spare_cells.py --level boomslang --groups $(call spare_plan,boomslang) $(TOP)/4_global_place.def $(SPARE_DIR)/final_without_spare.def \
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
