# Hand-off views and the whole sign-off

HANDOFF := build/handoff$(GRADE)
HANDOFF_WORK := build/handoff_work$(GRADE)
HANDOFF_PARTITION := $(HANDOFF)/search_partition
HANDOFF_TOP := $(HANDOFF)/boomslang

# Whole sign-off runs whose layouts are handed off: the spared partition and
# the top with its ECO, or the grade's partition and top
PARTITION_RUN ?= build/signoff/$(PARTITION_NAME)
TOP_RUN ?= $(if $(GRADE),build/signoff/$(TOP_NAME),build/signoff/boomslang_overrun)
HANDOFF_TOP_LAYOUT ?= $(if $(GRADE),$(TOP),$(ECO))

# Outlines fixed at RTL freeze, width and height in um
HANDOFF_TOP_SIZE := 408.780 212.220
HANDOFF_PARTITION_SIZE := 99.036 92.340

# Liberty of each corner: the cells, then the partition's model at the top
HANDOFF_FAST_CELL_LIBS := $(call cell_libs,LVT,FF) $(call cell_libs,SLVT,FF)
HANDOFF_TYPICAL_CELL_LIBS := $(call cell_libs,LVT,TT) $(call cell_libs,SLVT,TT)
HANDOFF_TOP_SS_LIBS := $(TOP_CELL_LIBS) $(HANDOFF_PARTITION)/search_partition_ss.lib
HANDOFF_TOP_FF_LIBS := $(HANDOFF_FAST_CELL_LIBS) $(HANDOFF_PARTITION)/search_partition_ff.lib
HANDOFF_TOP_TT_LIBS := $(HANDOFF_TYPICAL_CELL_LIBS) $(HANDOFF_PARTITION)/search_partition_tt.lib
HANDOFF_TOP_ENV = LEVEL=boomslang VIEW_DIR=$(HANDOFF_WORK)/boomslang VIEW_INPUT=$(HANDOFF_TOP_LAYOUT)/final.odb \
	SDC_FILE=$(TOP_FUNC_SDC)

.PHONY: handoff handoff-sources handoff-partition handoff-top handoff-timing handoff-power handoff-flat \
	handoff-manifest handoff-check signoff layout-levels own-checks release

# Hand off only what the sign-off runs judged
# The layout targets are no prerequisites here: a layout that they rebuilt
# would not be the one signed off.
handoff-sources:
	@echo "handoff: checking the sources against $(PARTITION_RUN) and $(TOP_RUN)"
	scripts/handoff_files.py sources $(PARTITION_RUN) $(PARTITION)/final.def $(PARTITION)/search_partition.gds \
		$(foreach file,layout/final.v layout/final.def parasitics/SS.spef parasitics/FF.spef parasitics/TT.spef \
			ir/VDD.log ir/VSS.log ir/VDD.voltage.csv ir/VSS.voltage.csv power/power.log,--copy $(PARTITION_RUN)/$(file))
	scripts/handoff_files.py sources $(TOP_RUN) $(HANDOFF_TOP_LAYOUT)/final.def $(HANDOFF_TOP_LAYOUT)/boomslang.gds \
		$(TOP_VIEWS_DIR)/search_partition.lef $(TOP_VIEWS_DIR)/search_partition_ss.lib \
		$(TOP_VIEWS_DIR)/search_partition_ff.lib $(TYPICAL_VIEW_DIR)/search_partition_tt.lib \
		$(foreach file,layout/final.v layout/final.def parasitics/SS.spef parasitics/FF.spef parasitics/TT.spef \
			ir/VDD.log ir/VSS.log ir/VDD.voltage.csv ir/VSS.voltage.csv power/power.log,--copy $(TOP_RUN)/$(file))
	rm -rf $(HANDOFF) $(HANDOFF_WORK)
	mkdir -p $(HANDOFF_PARTITION) $(HANDOFF_TOP) $(HANDOFF_WORK)/boomslang

# Copy the partition's views as the top was built and signed off with them
# The netlist and the parasitics are the sign-off run's own, from one
# extraction that serves every corner.
handoff-partition: handoff-sources
	@echo "handoff: search_partition"
	cp $(PARTITION)/search_partition.gds $(TOP_VIEWS_DIR)/search_partition.lef \
		$(TOP_VIEWS_DIR)/search_partition_ss.lib $(TOP_VIEWS_DIR)/search_partition_ff.lib \
		$(TYPICAL_VIEW_DIR)/search_partition_tt.lib $(HANDOFF_PARTITION)/
	cp $(PARTITION_FUNC_SDC) $(HANDOFF_PARTITION)/search_partition_func.sdc
	cp $(PARTITION_SHIFT_SDC) $(HANDOFF_PARTITION)/search_partition_shift.sdc
	cp $(PARTITION_RUN)/layout/final.v $(HANDOFF_PARTITION)/search_partition.v
	cp $(PARTITION_RUN)/parasitics/SS.spef $(HANDOFF_PARTITION)/search_partition_ss.spef
	cp $(PARTITION_RUN)/parasitics/FF.spef $(HANDOFF_PARTITION)/search_partition_ff.spef
	cp $(PARTITION_RUN)/parasitics/TT.spef $(HANDOFF_PARTITION)/search_partition_tt.spef

# Write the top's abstract and a timing model for each corner, one corner a session
handoff-top: handoff-partition
	@echo "handoff: boomslang"
	$(HANDOFF_TOP_ENV) VIEW_CORNER=ss VIEW_LIBS="$(HANDOFF_TOP_SS_LIBS)" VIEW_SPEF=$(TOP_RUN)/parasitics/SS.spef \
		VIEW_LEF=$(HANDOFF_WORK)/boomslang/boomslang.lef $(call layout,flow/views.tcl,$(HANDOFF_WORK)/boomslang/ss.log)
	$(HANDOFF_TOP_ENV) VIEW_CORNER=ff VIEW_LIBS="$(HANDOFF_TOP_FF_LIBS)" VIEW_SPEF=$(TOP_RUN)/parasitics/FF.spef \
		$(call layout,flow/views.tcl,$(HANDOFF_WORK)/boomslang/ff.log)
	$(HANDOFF_TOP_ENV) VIEW_CORNER=tt VIEW_LIBS="$(HANDOFF_TOP_TT_LIBS)" VIEW_SPEF=$(TOP_RUN)/parasitics/TT.spef \
		$(call layout,flow/views.tcl,$(HANDOFF_WORK)/boomslang/tt.log)
	cp $(HANDOFF_WORK)/boomslang/boomslang.lef $(HANDOFF_WORK)/boomslang/boomslang_ss.lib \
		$(HANDOFF_WORK)/boomslang/boomslang_ff.lib $(HANDOFF_WORK)/boomslang/boomslang_tt.lib $(HANDOFF_TOP)/
	cp $(HANDOFF_TOP_LAYOUT)/boomslang.gds $(HANDOFF_TOP)/
	cp $(TOP_FUNC_SDC) $(HANDOFF_TOP)/boomslang_func.sdc
	cp $(TOP_SHIFT_SDC) $(HANDOFF_TOP)/boomslang_shift.sdc
	cp $(TOP_RUN)/layout/final.v $(HANDOFF_TOP)/boomslang.v
	cp $(TOP_RUN)/parasitics/SS.spef $(HANDOFF_TOP)/boomslang_ss.spef
	cp $(TOP_RUN)/parasitics/FF.spef $(HANDOFF_TOP)/boomslang_ff.spef
	cp $(TOP_RUN)/parasitics/TT.spef $(HANDOFF_TOP)/boomslang_tt.spef

# Time each level on its handed-off netlist and parasitics
# Setup is reported at the slow corner, hold at the slow and the fast one.
# $(1): level, $(2): mode, $(3): corner, $(4): Liberty files
define handoff_timing
.PHONY: handoff-timing-$(1)-$(2)-$(3)
handoff-timing: handoff-timing-$(1)-$(2)-$(3)
handoff-timing-$(1)-$(2)-$(3): handoff-top
	@echo "handoff: timing $(1) in $(2) at $(3)"
	mkdir -p $(HANDOFF)/$(1)/timing
	LEVEL=$(1) TIMING_MODE=$(2) TIMING_CORNER=$(3) TIMING_DIR=$(HANDOFF)/$(1)/timing TIMING_LIBS="$(4)" \
	TIMING_NETLIST=$(HANDOFF)/$(1)/$(1).v TIMING_SPEF=$(HANDOFF)/$(1)/$(1)_$(3).spef TIMING_SDC=constraints/$(1)$(GRADE)_$(2).sdc \
		timeout 1800 $(check_timer) -log $(HANDOFF_WORK)/timing_$(1)_$(2)_$(3).log scripts/handoff_timing.tcl > /dev/null \
		|| { grep '^handoff-timing: ' $(HANDOFF_WORK)/timing_$(1)_$(2)_$(3).log; exit 1; }
	cat $(HANDOFF)/$(1)/timing/$(2)_$(3).summary
endef
$(foreach mode,func shift,$(eval $(call handoff_timing,search_partition,$(mode),ss,$(SLOW_LIBS))))
$(foreach mode,func shift,$(eval $(call handoff_timing,search_partition,$(mode),ff,$(FAST_LIBS))))
$(foreach mode,func shift,$(eval $(call handoff_timing,boomslang,$(mode),ss,$(HANDOFF_TOP_SS_LIBS))))
$(foreach mode,func shift,$(eval $(call handoff_timing,boomslang,$(mode),ff,$(HANDOFF_TOP_FF_LIBS))))

# Copy the workload's power and each rail's drop, with a map of the drop
# $(1): level, $(2): sign-off run, $(3): map pixels per um
define handoff_power
	mkdir -p $(HANDOFF)/$(1)/power $(HANDOFF)/$(1)/ir
	cp $(2)/power/power.log $(2)/power/instances.tsv $(HANDOFF)/$(1)/power/
	scripts/handoff_files.py power $(2) $(HANDOFF)/$(1)/power/power_summary.txt
	cp $(2)/ir/VDD.log $(2)/ir/VSS.log $(HANDOFF)/$(1)/ir/
	for rail in VDD VSS; do \
		scripts/drop_map.py $(2)/ir/$$rail.voltage.csv $(HANDOFF)/$(1)/ir/$${rail}_drop.png \
			--log $(2)/ir/$$rail.log --def $(2)/layout/final.def --pixels-per-um $(3); \
	done
endef

handoff-power: handoff-sources
	@echo "handoff: power and drop"
	$(call handoff_power,search_partition,$(PARTITION_RUN),6)
	$(call handoff_power,boomslang,$(TOP_RUN),2)

# Copy the flat timing across both levels, once it has read these parasitics
FLAT_REPORTS := $(if $(GRADE),$(CHECKS_DIR)/flat_extracted_$(TOP_NAME),build/checks/flat_extracted_boomslang_overrun)
HANDOFF_FLAT_IR_DIR = $(if $(GRADE),$(FLAT_IR_DIR),$(OVERRUN_FLAT_IR_DIR))
HANDOFF_FLAT_TIMING := $(if $(GRADE),flat-timing,overrun-flat-timing)
HANDOFF_FLAT_IR := $(if $(GRADE),flat-ir,overrun-flat-ir)

handoff-flat: handoff-sources
	@echo "handoff: flat timing from $(FLAT_REPORTS)"
	for spef in $(PARTITION_RUN)/parasitics/SS.spef $(TOP_RUN)/parasitics/SS.spef; do \
		test $(FLAT_REPORTS)/summary.txt -nt $$spef || { echo "handoff: FAIL  $(FLAT_REPORTS) is older than $$spef; run make $(HANDOFF_FLAT_TIMING)"; exit 1; }; \
	done
	mkdir -p $(HANDOFF)/flat_timing
	cp $(FLAT_REPORTS)/*.rpt $(FLAT_REPORTS)/*.summary $(FLAT_REPORTS)/summary.txt $(HANDOFF)/flat_timing/
	cat $(HANDOFF)/flat_timing/summary.txt
	@echo "handoff: flat drop from $(HANDOFF_FLAT_IR_DIR)"
	test $(HANDOFF_FLAT_IR_DIR)/flat_ir.rpt -nt $(TOP_RUN)/power/instances.tsv \
		|| { echo "handoff: FAIL  $(HANDOFF_FLAT_IR_DIR)/flat_ir.rpt is older than the top's power report; run make $(HANDOFF_FLAT_IR)"; exit 1; }
	mkdir -p $(HANDOFF)/flat_ir
	cp $(HANDOFF_FLAT_IR_DIR)/flat_ir.rpt $(HANDOFF)/flat_ir/

# List every file with its size and checksum
handoff-manifest: handoff-timing handoff-power handoff-flat
	scripts/handoff_files.py manifest $(HANDOFF)

# The base's hand-off also writes the grade's, in its own folder
handoff: handoff-manifest
	$(if $(GRADE),,$(MAKE) --no-print-directory grade-handoff)

# Load the views as the integration will, and compare the manifest
# Asked together with handoff, the check waits for it; alone it checks what stands.
handoff-check: $(filter handoff,$(MAKECMDGOALS))
	SLOW_CELL_LIBS="$(TOP_CELL_LIBS)" FAST_CELL_LIBS="$(HANDOFF_FAST_CELL_LIBS)" \
	TYPICAL_CELL_LIBS="$(HANDOFF_TYPICAL_CELL_LIBS)" PARTITION_LIBS="$(SLOW_LIBS)" TOP_SIZE="$(HANDOFF_TOP_SIZE)" \
	PARTITION_SIZE="$(HANDOFF_PARTITION_SIZE)" FEED_MAP=$(FEED_MAP) scripts/check_handoff.sh $(HANDOFF)
	$(MAKE) --no-print-directory supply-grid CHECK_TOP_DEF=$(HANDOFF_TOP_LAYOUT)/final.def
	$(if $(GRADE),,$(MAKE) --no-print-directory grade-handoff-check)

# Rebuild every level to GDS and the ECO on the top, sign each off, then run
# the project's own checks of the bases and of the ECO; the 1.25 GHz grade's
# levels are built and judged beside them, in their own folders
# The runs go in three waves, since a top's run reads its partition's: both
# partitions, then both tops and the ECO, then the own checks of each grade.
SIGNOFF_JOBS ?= 5

signoff: platform
	$(MAKE) --no-print-directory -j2 layout-levels grade-layout-levels
	$(MAKE) --no-print-directory -j2 signoff-partition grade-signoff-partition
	$(MAKE) --no-print-directory -j3 signoff-top signoff-overrun grade-signoff-top
	$(MAKE) --no-print-directory -j2 own-checks grade-own-checks

# Every layout of one grade, and the ECO on the base's top
layout-levels: layout-partition
	$(MAKE) check-feed-map
	$(MAKE) layout-top
	$(if $(GRADE),,$(MAKE) layout-overrun)

# The own checks of one grade, and those of the ECO after the base's
own-checks:
	$(MAKE) checks
	$(if $(GRADE),,$(MAKE) eco-checks)

# Release runs of both bases, the ECO and both levels of the grade, after make
# signoff, side by side; nothing may be open in them
RELEASE_RUNS := search_partition:partition boomslang:top boomslang_overrun:eco \
	search_partition$(GRADE_SUFFIX):partition boomslang$(GRADE_SUFFIX):top

release:
	@failed=; pids=; \
	for run in $(RELEASE_RUNS); do \
		name=$${run%%:*}; \
		case $$name in \
			*$(GRADE_SUFFIX)) folders="-D partition=$(GRADE_PARTITION) -D top=$(GRADE_TOP)";; \
			*) folders="-D partition=$(PARTITION) -D top=$(TOP) -D eco=$(ECO)";; \
		esac; \
		case $${run#*:} in \
			partition) folders=$$(echo "$$folders" | sed 's/ -D top=[^ ]*//; s/ -D eco=[^ ]*//');; \
			top) folders=$$(echo "$$folders" | sed 's/ -D eco=[^ ]*//');; \
		esac; \
		echo "release: signoff run signoff/$$name.toml $$folders --release, log in build/signoff/$${name}_release.log"; \
		signoff run signoff/$$name.toml $$folders --release -j $(SIGNOFF_JOBS) --out build/signoff/$${name}_release \
			> build/signoff/$${name}_release.log 2>&1 & \
		pids="$$pids $$!:$$name"; \
	done; \
	for entry in $$pids; do \
		wait $${entry%%:*} || failed="$$failed $${entry#*:}"; \
		tail -n 1 build/signoff/$${entry#*:}_release.log; \
	done; \
	if [ -n "$$failed" ]; then echo "release: not released:$$failed"; exit 1; fi; \
	echo "release: both bases, the ECO and both levels of the grade released"
