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

# Outlines fixed at RTL freeze, width and height in um, unless a build's own
# make settings give its outlines
HANDOFF_TOP_SIZE ?= 408.780 212.220
HANDOFF_PARTITION_SIZE ?= 99.036 92.340

# Liberty of each corner: the cells, then the partition's model at the top
HANDOFF_FAST_CELL_LIBS := $(call cell_libs,LVT,FF) $(call cell_libs,SLVT,FF)
HANDOFF_TYPICAL_CELL_LIBS := $(call cell_libs,LVT,TT) $(call cell_libs,SLVT,TT)
HANDOFF_TOP_SS_LIBS := $(TOP_CELL_LIBS) $(HANDOFF_PARTITION)/search_partition_ss.lib
HANDOFF_TOP_FF_LIBS := $(HANDOFF_FAST_CELL_LIBS) $(HANDOFF_PARTITION)/search_partition_ff.lib
HANDOFF_TOP_TT_LIBS := $(HANDOFF_TYPICAL_CELL_LIBS) $(HANDOFF_PARTITION)/search_partition_tt.lib
HANDOFF_DATABASE := $(HANDOFF_WORK)/boomslang/final.odb
HANDOFF_TOP_ENV = LEVEL=boomslang VIEW_DIR=$(HANDOFF_WORK)/boomslang VIEW_INPUT=$(HANDOFF_DATABASE) SDC_FILE=$(TOP_FUNC_SDC)

# Files of each level, listed with their hashes as the source step found them
# The netlist, DEF and parasitics are the run's copies that
# scripts/signed_files.py holds to the level's layout. The GDS, the
# partition's views and the constraints must be those that the run judged,
# and the reports are the run's own. Later steps copy only listed files, each
# as it was listed.
HANDOFF_LISTS := $(HANDOFF_WORK)/sources
HANDOFF_PARTITION_FILES := $(HANDOFF_LISTS)/search_partition.files
HANDOFF_TOP_FILES := $(HANDOFF_LISTS)/boomslang.files
HANDOFF_REPORTS := ir/VDD.log ir/VSS.log ir/VDD.voltage.csv ir/VSS.voltage.csv power/power.log power/instances.tsv
HANDOFF_PARTITION_JUDGED := $(PARTITION)/search_partition.gds $(PARTITION_FUNC_SDC) $(PARTITION_SHIFT_SDC)
HANDOFF_TOP_JUDGED := $(HANDOFF_TOP_LAYOUT)/boomslang.gds $(TOP_VIEWS_DIR)/search_partition.lef \
	$(TOP_VIEWS_DIR)/search_partition_ss.lib $(TOP_VIEWS_DIR)/search_partition_ff.lib \
	$(TYPICAL_VIEW_DIR)/search_partition_tt.lib $(TOP_FUNC_SDC) $(TOP_SHIFT_SDC)

# $(1): sign-off run, $(2): level folder, $(3): list to write, $(4): files that the run judged
handoff_sources = scripts/handoff_files.py sources $(1) $(2) $(3) $(4) $(foreach report,$(HANDOFF_REPORTS),--report $(report))

.PHONY: handoff handoff-sources handoff-parasitics handoff-partition handoff-top handoff-timing handoff-power handoff-flat \
	handoff-manifest handoff-bad-copy handoff-check signoff layout-levels own-checks release

# Hand off only what the sign-off runs judged
# The layout targets are no prerequisites here: a layout that they rebuilt
# would not be the one signed off. The last hand-off goes first, so that none
# stands when its sources fail.
handoff-sources:
	@echo "handoff: checking the sources against $(PARTITION_RUN) and $(TOP_RUN)"
	rm -rf $(HANDOFF) $(HANDOFF_WORK)
	scripts/handoff_files.py verdicts --run $(PARTITION_RUN) --run $(TOP_RUN)
	mkdir -p $(HANDOFF_PARTITION) $(HANDOFF_TOP) $(HANDOFF_WORK)/boomslang $(HANDOFF_LISTS)
	$(call handoff_sources,$(PARTITION_RUN),$(PARTITION),$(HANDOFF_PARTITION_FILES),$(HANDOFF_PARTITION_JUDGED))
	$(call handoff_sources,$(TOP_RUN),$(HANDOFF_TOP_LAYOUT),$(HANDOFF_TOP_FILES),$(HANDOFF_TOP_JUDGED))

# Extract each level's listed DEF again and hold every listed SPEF to it
# The router's extraction differs from the sign-off run's in its net count and
# name map, so the open extractor runs this step, with the platform's rules
# and via resistances as the sign-off run takes them.
# $(1): level, $(2): the level's list, $(3): LEF of the blocks within it
EXTRACT := openroad -no_splash -exit -threads 1

define handoff_extract
	mkdir -p $(HANDOFF_WORK)/$(1)
	layout=$$(scripts/handoff_files.py path $(2) def) && \
		EXTRACT_DEF=$$layout EXTRACT_SPEF=$(HANDOFF_WORK)/$(1)/extracted.spef EXTRACT_LEFS="$(3)" \
		$(EXTRACT) -log $(HANDOFF_WORK)/$(1)/extract.log scripts/handoff_extract.tcl > /dev/null
	scripts/handoff_files.py parasitics $(2) $(HANDOFF_WORK)/$(1)/extracted.spef spef-ss spef-ff spef-tt
endef

handoff-parasitics: handoff-sources
	@echo "handoff: extracting both levels' DEF again"
	$(call handoff_extract,search_partition,$(HANDOFF_PARTITION_FILES),)
	$(call handoff_extract,boomslang,$(HANDOFF_TOP_FILES),$$(scripts/handoff_files.py path $(HANDOFF_TOP_FILES) search_partition.lef))

# Copy the partition's views as the top was built and signed off with them
# The netlist and the parasitics are the sign-off run's own, from one
# extraction that serves every corner.
handoff-partition: handoff-parasitics
	@echo "handoff: search_partition"
	scripts/handoff_files.py copy $(HANDOFF_PARTITION_FILES) search_partition.gds=$(HANDOFF_PARTITION)/ \
		$(notdir $(PARTITION_FUNC_SDC))=$(HANDOFF_PARTITION)/search_partition_func.sdc \
		$(notdir $(PARTITION_SHIFT_SDC))=$(HANDOFF_PARTITION)/search_partition_shift.sdc \
		netlist=$(HANDOFF_PARTITION)/search_partition.v $(foreach corner,ss ff tt,spef-$(corner)=$(HANDOFF_PARTITION)/search_partition_$(corner).spef)
	scripts/handoff_files.py copy $(HANDOFF_TOP_FILES) \
		$(foreach view,search_partition.lef search_partition_ss.lib search_partition_ff.lib search_partition_tt.lib,$(view)=$(HANDOFF_PARTITION)/)

# Write a layout database's own DEF and netlist, and stop unless they hold
# the statements of the top's listed files
# $(1): database, $(2): stem of the written files
handoff_database = LEVEL=boomslang DATABASE=$(1) DATABASE_DEF=$(2).def DATABASE_NETLIST=$(2).v \
	$(call layout,scripts/handoff_database.tcl,$(2).log) > /dev/null && \
	scripts/handoff_files.py database $(HANDOFF_TOP_FILES) $(1) $(2).def $(2).v

# Copy the top's files, then write its abstract and a timing model for each
# corner from the copied parasitics, one corner a session, from a copy of the
# layout database that holds the listed DEF and netlist
handoff-top: handoff-partition
	@echo "handoff: boomslang"
	scripts/handoff_files.py copy $(HANDOFF_TOP_FILES) boomslang.gds=$(HANDOFF_TOP)/ \
		$(notdir $(TOP_FUNC_SDC))=$(HANDOFF_TOP)/boomslang_func.sdc $(notdir $(TOP_SHIFT_SDC))=$(HANDOFF_TOP)/boomslang_shift.sdc \
		netlist=$(HANDOFF_TOP)/boomslang.v $(foreach corner,ss ff tt,spef-$(corner)=$(HANDOFF_TOP)/boomslang_$(corner).spef)
	cp $(HANDOFF_TOP_LAYOUT)/final.odb $(HANDOFF_DATABASE)
	$(call handoff_database,$(HANDOFF_DATABASE),$(HANDOFF_WORK)/boomslang/database)
	$(HANDOFF_TOP_ENV) VIEW_CORNER=ss VIEW_LIBS="$(HANDOFF_TOP_SS_LIBS)" VIEW_SPEF=$(HANDOFF_TOP)/boomslang_ss.spef \
		VIEW_LEF=$(HANDOFF_WORK)/boomslang/boomslang.lef $(call layout,flow/views.tcl,$(HANDOFF_WORK)/boomslang/ss.log)
	$(HANDOFF_TOP_ENV) VIEW_CORNER=ff VIEW_LIBS="$(HANDOFF_TOP_FF_LIBS)" VIEW_SPEF=$(HANDOFF_TOP)/boomslang_ff.spef \
		$(call layout,flow/views.tcl,$(HANDOFF_WORK)/boomslang/ff.log)
	$(HANDOFF_TOP_ENV) VIEW_CORNER=tt VIEW_LIBS="$(HANDOFF_TOP_TT_LIBS)" VIEW_SPEF=$(HANDOFF_TOP)/boomslang_tt.spef \
		$(call layout,flow/views.tcl,$(HANDOFF_WORK)/boomslang/tt.log)
	cp $(HANDOFF_WORK)/boomslang/boomslang.lef $(HANDOFF_WORK)/boomslang/boomslang_ss.lib \
		$(HANDOFF_WORK)/boomslang/boomslang_ff.lib $(HANDOFF_WORK)/boomslang/boomslang_tt.lib $(HANDOFF_TOP)/

# Time each level on its handed-off netlist, parasitics and constraints
# Setup is reported at the slow corner, hold at the slow and the fast one.
# $(1): level, $(2): mode, $(3): corner, $(4): Liberty files
define handoff_timing
.PHONY: handoff-timing-$(1)-$(2)-$(3)
handoff-timing: handoff-timing-$(1)-$(2)-$(3)
handoff-timing-$(1)-$(2)-$(3): handoff-top
	@echo "handoff: timing $(1) in $(2) at $(3)"
	mkdir -p $(HANDOFF)/$(1)/timing
	LEVEL=$(1) TIMING_MODE=$(2) TIMING_CORNER=$(3) TIMING_DIR=$(HANDOFF)/$(1)/timing TIMING_LIBS="$(4)" \
	TIMING_NETLIST=$(HANDOFF)/$(1)/$(1).v TIMING_SPEF=$(HANDOFF)/$(1)/$(1)_$(3).spef TIMING_SDC=$(HANDOFF)/$(1)/$(1)_$(2).sdc \
		timeout 1800 $(check_timer) -log $(HANDOFF_WORK)/timing_$(1)_$(2)_$(3).log scripts/handoff_timing.tcl > /dev/null \
		|| { grep '^handoff-timing: ' $(HANDOFF_WORK)/timing_$(1)_$(2)_$(3).log; exit 1; }
	cat $(HANDOFF)/$(1)/timing/$(2)_$(3).summary
endef
$(foreach mode,func shift,$(eval $(call handoff_timing,search_partition,$(mode),ss,$(SLOW_LIBS))))
$(foreach mode,func shift,$(eval $(call handoff_timing,search_partition,$(mode),ff,$(FAST_LIBS))))
$(foreach mode,func shift,$(eval $(call handoff_timing,boomslang,$(mode),ss,$(HANDOFF_TOP_SS_LIBS))))
$(foreach mode,func shift,$(eval $(call handoff_timing,boomslang,$(mode),ff,$(HANDOFF_TOP_FF_LIBS))))

# Copy the workload's power and each rail's drop, with a map of the drop
# $(1): level, $(2): sign-off run, $(3): the level's list, $(4): map pixels per um
define handoff_power
	mkdir -p $(HANDOFF)/$(1)/power $(HANDOFF)/$(1)/ir
	scripts/handoff_files.py copy $(3) power/power.log=$(HANDOFF)/$(1)/power/ power/instances.tsv=$(HANDOFF)/$(1)/power/ \
		ir/VDD.log=$(HANDOFF)/$(1)/ir/ ir/VSS.log=$(HANDOFF)/$(1)/ir/
	scripts/handoff_files.py power $(2) $(HANDOFF)/$(1)/power/power_summary.txt
	layout=$$(scripts/handoff_files.py path $(3) def); \
	for rail in VDD VSS; do \
		voltages=$$(scripts/handoff_files.py path $(3) ir/$$rail.voltage.csv); \
		scripts/drop_map.py $$voltages $(HANDOFF)/$(1)/ir/$${rail}_drop.png \
			--log $(HANDOFF)/$(1)/ir/$$rail.log --def $$layout --pixels-per-um $(4); \
	done
endef

handoff-power: handoff-sources
	@echo "handoff: power and drop"
	$(call handoff_power,search_partition,$(PARTITION_RUN),$(HANDOFF_PARTITION_FILES),6)
	$(call handoff_power,boomslang,$(TOP_RUN),$(HANDOFF_TOP_FILES),2)

# Copy the flat timing and the flat drop across both levels, once each run's
# record shows that it read the files of this hand-off
FLAT_REPORTS := $(if $(GRADE),$(CHECKS_DIR)/flat_extracted_$(TOP_NAME),build/checks/flat_extracted_boomslang_overrun)
HANDOFF_FLAT_IR_DIR = $(if $(GRADE),$(FLAT_IR_DIR),$(OVERRUN_FLAT_IR_DIR))
HANDOFF_FLAT_TIMING := $(if $(GRADE),GRADE=$(GRADE) flat-timing,overrun-flat-timing)
HANDOFF_FLAT_IR := $(if $(GRADE),GRADE=$(GRADE) flat-ir,overrun-flat-ir)

# A miss of a flat check stands in the pending list under its target's name,
# with the build's suffix
FLAT_TIMING_KEY := $(if $(GRADE),flat-timing$(GRADE),overrun-flat-timing)
FLAT_IR_KEY := $(if $(GRADE),flat-ir$(GRADE),overrun-flat-ir)
FLAT_SUMMARIES := summary.txt func_ss.summary func_ff.summary shift_ss.summary shift_ff.summary

handoff-flat: handoff-sources
	@echo "handoff: flat timing from $(FLAT_REPORTS)"
	scripts/handoff_files.py recorded $(FLAT_REPORTS)/inputs.sha256 --remedy "make $(HANDOFF_FLAT_TIMING)" \
		$(foreach kind,netlist spef-ss spef-ff,--signed partition-$(kind) $(HANDOFF_PARTITION_FILES) $(kind) \
			--signed top-$(kind) $(HANDOFF_TOP_FILES) $(kind)) \
		--signed sdc-func $(HANDOFF_TOP_FILES) $(notdir $(TOP_FUNC_SDC)) \
		--signed sdc-shift $(HANDOFF_TOP_FILES) $(notdir $(TOP_SHIFT_SDC))
	scripts/handoff_files.py verdicts $(foreach summary,$(FLAT_SUMMARIES),--timing $(FLAT_TIMING_KEY) $(FLAT_REPORTS)/$(summary))
	mkdir -p $(HANDOFF)/flat_timing
	cp $(FLAT_REPORTS)/*.rpt $(FLAT_REPORTS)/*.summary $(FLAT_REPORTS)/summary.txt $(FLAT_REPORTS)/inputs.sha256 \
		$(HANDOFF)/flat_timing/
	cat $(HANDOFF)/flat_timing/summary.txt
	@echo "handoff: flat drop from $(HANDOFF_FLAT_IR_DIR)"
	scripts/handoff_files.py recorded $(HANDOFF_FLAT_IR_DIR)/inputs.sha256 --remedy "make $(HANDOFF_FLAT_IR)" \
		--signed partition-def $(HANDOFF_PARTITION_FILES) def --signed top-def $(HANDOFF_TOP_FILES) def \
		--signed partition-power $(HANDOFF_PARTITION_FILES) power/instances.tsv \
		--signed top-power $(HANDOFF_TOP_FILES) power/instances.tsv \
		--signed partition-lef $(HANDOFF_TOP_FILES) search_partition.lef
	scripts/handoff_files.py verdicts --drop $(FLAT_IR_KEY) $(HANDOFF_FLAT_IR_DIR)/flat_ir.rpt
	mkdir -p $(HANDOFF)/flat_ir
	cp $(HANDOFF_FLAT_IR_DIR)/flat_ir.rpt $(HANDOFF_FLAT_IR_DIR)/inputs.sha256 $(HANDOFF)/flat_ir/
	grep '^flat IR drop: ' $(HANDOFF)/flat_ir/flat_ir.rpt

# List every file with its size and checksum
handoff-manifest: handoff-timing handoff-power handoff-flat
	scripts/handoff_files.py manifest $(HANDOFF)

# The base's hand-off also writes the grade's and the derivative's, each in
# its own folder
handoff: handoff-manifest
	$(if $(GRADE),,$(MAKE) --no-print-directory grade-handoff)
	$(if $(GRADE),,$(MAKE) --no-print-directory compact-handoff)

# Run the source step on a copy of the top's run with one gate resized in its
# netlist, which must fail on that file, and compare a copy of the flat
# timing's record with one hash changed, which must fail on that file. Then
# the partition's list must fail with another build's parasitics, the top's
# database with one flop moved, and the flat timing with a hold miss that the
# pending list lacks.
HANDOFF_BAD_DIR := $(HANDOFF_WORK)/bad_copy
HANDOFF_BAD_RUN := $(HANDOFF_BAD_DIR)/run
HANDOFF_BAD_FILE := layout/final.v
HANDOFF_RUN_FILES := report.json layout/final.v layout/final.def parasitics/SS.spef parasitics/FF.spef parasitics/TT.spef \
	$(HANDOFF_REPORTS)
RESIZE_GATE := !done && sub(/^ *INVx2_ASAP7_75t_SL /, " INVx3_ASAP7_75t_SL ") { done = 1 } { print }
CHANGE_HASH := !done && $$1 == "partition-spef-ss" { $$2 = substr($$2, 2) substr($$2, 1, 1); done = 1 } { print }
OTHER_PARTITION_RUN := build/signoff/search_partition$(if $(GRADE),,$(GRADE_SUFFIX))
OTHER_SPEF := $(OTHER_PARTITION_RUN)/parasitics/SS.spef
LIST_OTHER_SPEF := $$1 == "spef-ss" { $$2 = digest; $$3 = path } { print }
HOLD_MISS := -2.5
MAKE_HOLD_MISS := !done && /^flat: pass  .* hold worst / { sub(/^flat: pass/, "flat: FAIL"); \
	sub(/worst [0-9.]+ ps/, "worst $(HOLD_MISS) ps"); done = 1 } { print }

handoff-bad-copy:
	@echo "handoff-bad-copy: resizing a gate of $(HANDOFF_BAD_FILE) in a copy of $(TOP_RUN)"
	rm -rf $(HANDOFF_BAD_DIR)
	mkdir -p $(foreach folder,layout parasitics ir power,$(HANDOFF_BAD_RUN)/$(folder))
	for file in $(HANDOFF_RUN_FILES); do \
		[ $$file = $(HANDOFF_BAD_FILE) ] || ln -s $(abspath $(TOP_RUN))/$$file $(HANDOFF_BAD_RUN)/$$file; \
	done
	awk '$(RESIZE_GATE)' $(TOP_RUN)/$(HANDOFF_BAD_FILE) > $(HANDOFF_BAD_RUN)/$(HANDOFF_BAD_FILE)
	diff $(TOP_RUN)/$(HANDOFF_BAD_FILE) $(HANDOFF_BAD_RUN)/$(HANDOFF_BAD_FILE) > $(HANDOFF_BAD_DIR)/resized.diff || true
	test "$$(grep -c '^[<>]' $(HANDOFF_BAD_DIR)/resized.diff)" -eq 2
	if $(call handoff_sources,$(HANDOFF_BAD_RUN),$(HANDOFF_TOP_LAYOUT),$(HANDOFF_BAD_DIR)/boomslang.files,$(HANDOFF_TOP_JUDGED)) \
		> $(HANDOFF_BAD_DIR)/sources.log 2>&1; then \
		echo "handoff-bad-copy: FAIL  the copy with a resized gate passed, see $(HANDOFF_BAD_DIR)/sources.log"; exit 1; fi
	grep -qF "handoff: FAIL  $(HANDOFF_BAD_RUN)/$(HANDOFF_BAD_FILE) differs from $(HANDOFF_TOP_LAYOUT)/final.v" \
		$(HANDOFF_BAD_DIR)/sources.log && test ! -e $(HANDOFF_BAD_DIR)/boomslang.files || \
		{ echo "handoff-bad-copy: FAIL  the copy did not fail on $(HANDOFF_BAD_RUN)/$(HANDOFF_BAD_FILE), see $(HANDOFF_BAD_DIR)/sources.log"; exit 1; }
	@echo "handoff-bad-copy: the copy fails as it must: $$(grep -m 1 '^handoff: FAIL' $(HANDOFF_BAD_DIR)/sources.log | cut -c1-200)"
	@echo "handoff-bad-copy: changing the partition's SS parasitics in a copy of $(FLAT_REPORTS)/inputs.sha256"
	awk '$(CHANGE_HASH)' $(FLAT_REPORTS)/inputs.sha256 > $(HANDOFF_BAD_DIR)/flat_inputs.sha256
	test "$$(diff $(FLAT_REPORTS)/inputs.sha256 $(HANDOFF_BAD_DIR)/flat_inputs.sha256 | grep -c '^[<>]')" -eq 2
	if scripts/handoff_files.py recorded $(HANDOFF_BAD_DIR)/flat_inputs.sha256 \
		$(foreach kind,netlist spef-ss spef-ff,--signed partition-$(kind) $(HANDOFF_PARTITION_FILES) $(kind)) \
		> $(HANDOFF_BAD_DIR)/recorded.log 2>&1; then \
		echo "handoff-bad-copy: FAIL  the changed record passed, see $(HANDOFF_BAD_DIR)/recorded.log"; exit 1; fi
	grep -qF "handoff: FAIL  $$(scripts/handoff_files.py path $(HANDOFF_PARTITION_FILES) spef-ss) differs from the partition-spef-ss" \
		$(HANDOFF_BAD_DIR)/recorded.log || \
		{ echo "handoff-bad-copy: FAIL  the changed record did not fail on the partition's SS parasitics, see $(HANDOFF_BAD_DIR)/recorded.log"; exit 1; }
	@echo "handoff-bad-copy: the changed record fails as it must: $$(grep -m 1 '^handoff: FAIL' $(HANDOFF_BAD_DIR)/recorded.log | cut -c1-200)"
	@echo "handoff-bad-copy: listing $(OTHER_SPEF) as the partition's SS parasitics in a copy of its list"
	awk -v path=$(OTHER_SPEF) -v digest=$$(sha256sum $(OTHER_SPEF) | cut -d ' ' -f 1) '$(LIST_OTHER_SPEF)' \
		$(HANDOFF_PARTITION_FILES) > $(HANDOFF_BAD_DIR)/other_spef.files
	test "$$(diff $(HANDOFF_PARTITION_FILES) $(HANDOFF_BAD_DIR)/other_spef.files | grep -c '^[<>]')" -eq 2
	if scripts/handoff_files.py parasitics $(HANDOFF_BAD_DIR)/other_spef.files $(HANDOFF_WORK)/search_partition/extracted.spef \
		spef-ss > $(HANDOFF_BAD_DIR)/parasitics.log 2>&1; then \
		echo "handoff-bad-copy: FAIL  the other build's parasitics passed, see $(HANDOFF_BAD_DIR)/parasitics.log"; exit 1; fi
	grep -qF "handoff: FAIL  $(OTHER_SPEF), the spef-ss of $(HANDOFF_BAD_DIR)/other_spef.files, differs from" \
		$(HANDOFF_BAD_DIR)/parasitics.log || \
		{ echo "handoff-bad-copy: FAIL  the other build's parasitics did not fail on their lines, see $(HANDOFF_BAD_DIR)/parasitics.log"; exit 1; }
	@echo "handoff-bad-copy: the other build's parasitics fail as they must: $$(cut -c1-240 $(HANDOFF_BAD_DIR)/parasitics.log)"
	@echo "handoff-bad-copy: moving one flop in a copy of $(HANDOFF_TOP_LAYOUT)/final.odb"
	DATABASE=$(HANDOFF_TOP_LAYOUT)/final.odb MOVED_DATABASE=$(HANDOFF_BAD_DIR)/moved.odb \
		$(call layout,scripts/move_instance.tcl,$(HANDOFF_BAD_DIR)/move.log) > /dev/null
	if $(call handoff_database,$(HANDOFF_BAD_DIR)/moved.odb,$(HANDOFF_BAD_DIR)/moved) > $(HANDOFF_BAD_DIR)/database.log 2>&1; then \
		echo "handoff-bad-copy: FAIL  the moved database passed, see $(HANDOFF_BAD_DIR)/database.log"; exit 1; fi
	grep -qF "handoff: FAIL  $(HANDOFF_BAD_DIR)/moved.odb differs from" $(HANDOFF_BAD_DIR)/database.log || \
		{ echo "handoff-bad-copy: FAIL  the moved database did not fail on its DEF, see $(HANDOFF_BAD_DIR)/database.log"; exit 1; }
	@echo "handoff-bad-copy: the moved database fails as it must: $$(grep -m 1 '^handoff: FAIL' $(HANDOFF_BAD_DIR)/database.log | cut -c1-240)"
	@echo "handoff-bad-copy: turning a hold line of $(FLAT_REPORTS)/summary.txt into a miss of $(HOLD_MISS) ps"
	awk '$(MAKE_HOLD_MISS)' $(FLAT_REPORTS)/summary.txt > $(HANDOFF_BAD_DIR)/summary.txt
	test "$$(diff $(FLAT_REPORTS)/summary.txt $(HANDOFF_BAD_DIR)/summary.txt | grep -c '^[<>]')" -eq 2
	if scripts/handoff_files.py verdicts --timing $(FLAT_TIMING_KEY) $(HANDOFF_BAD_DIR)/summary.txt \
		> $(HANDOFF_BAD_DIR)/verdicts.log 2>&1; then \
		echo "handoff-bad-copy: FAIL  the hold miss passed, see $(HANDOFF_BAD_DIR)/verdicts.log"; exit 1; fi
	grep -qF "handoff: FAIL  $(HANDOFF_BAD_DIR)/summary.txt line" $(HANDOFF_BAD_DIR)/verdicts.log || \
		{ echo "handoff-bad-copy: FAIL  the hold miss did not fail on its line, see $(HANDOFF_BAD_DIR)/verdicts.log"; exit 1; }
	@echo "handoff-bad-copy: the hold miss fails as it must: $$(grep -m 1 '^handoff: FAIL' $(HANDOFF_BAD_DIR)/verdicts.log | cut -c1-240)"
	{ cat signoff/pending; echo "$(FLAT_TIMING_KEY)  hold worst $(HOLD_MISS) ps in a copy made to miss"; } > $(HANDOFF_BAD_DIR)/pending
	scripts/handoff_files.py verdicts --pending $(HANDOFF_BAD_DIR)/pending --timing $(FLAT_TIMING_KEY) $(HANDOFF_BAD_DIR)/summary.txt \
		> $(HANDOFF_BAD_DIR)/verdicts_pending.log 2>&1 || \
		{ echo "handoff-bad-copy: FAIL  the hold miss failed with its pending row, see $(HANDOFF_BAD_DIR)/verdicts_pending.log"; exit 1; }
	@echo "handoff-bad-copy: with a pending row of its figure the miss stands: $$(grep -m 1 'stands in the pending list' $(HANDOFF_BAD_DIR)/verdicts_pending.log | cut -c1-200)"

# Load the views as the integration will, and compare the manifest
# Asked together with handoff, the check waits for it; alone it checks what stands.
handoff-check: $(filter handoff,$(MAKECMDGOALS))
	SLOW_CELL_LIBS="$(TOP_CELL_LIBS)" FAST_CELL_LIBS="$(HANDOFF_FAST_CELL_LIBS)" \
	TYPICAL_CELL_LIBS="$(HANDOFF_TYPICAL_CELL_LIBS)" PARTITION_LIBS="$(SLOW_LIBS)" TOP_SIZE="$(HANDOFF_TOP_SIZE)" \
	PARTITION_SIZE="$(HANDOFF_PARTITION_SIZE)" FEED_MAP=$(FEED_MAP) scripts/check_handoff.sh $(HANDOFF)
	layout=$$(scripts/handoff_files.py path $(HANDOFF_TOP_FILES) def); \
		$(MAKE) --no-print-directory supply-grid CHECK_TOP_DEF=$$layout
	$(MAKE) --no-print-directory handoff-bad-copy
	$(if $(GRADE),,$(MAKE) --no-print-directory grade-handoff-check)
	$(if $(GRADE),,$(MAKE) --no-print-directory compact-handoff-check)

# Rebuild every level to GDS and the ECO on the top, sign each off, then run
# the project's own checks of the bases and of the ECO; the 1.25 GHz grade's
# and the derivative's levels are built and judged beside them, in their own
# folders
# The runs go in three waves, since a top's run reads its partition's: the
# three partitions, then the three tops and the ECO, then the own checks of
# each build.
SIGNOFF_JOBS ?= 4
# --record, after a change that moves the runs' main figures, writes them to
# runs/signoff.csv in place of comparing; CI never records
SIGNOFF_RECORD ?=

signoff: platform
	$(MAKE) --no-print-directory -j3 layout-levels grade-layout-levels compact-layout-levels
	$(MAKE) --no-print-directory -j3 signoff-partition grade-signoff-partition compact-signoff-partition
	$(MAKE) --no-print-directory -j4 signoff-top signoff-overrun grade-signoff-top compact-signoff-top
	$(MAKE) --no-print-directory -j3 own-checks grade-own-checks compact-own-checks

# Every layout of one grade, and the ECO on the base's top
layout-levels: layout-partition
	$(MAKE) check-feed-map
	$(MAKE) layout-top
	$(if $(GRADE),,$(MAKE) layout-overrun)

# The own checks of one grade, and those of the ECO after the base's
own-checks:
	$(MAKE) checks
	$(if $(GRADE),,$(MAKE) eco-checks)

# Release runs of both bases, the ECO and both levels of the grade and of the
# derivative, after make signoff, side by side; nothing may be open in them
RELEASE_RUNS := search_partition:partition boomslang:top boomslang_overrun:eco \
	search_partition$(GRADE_SUFFIX):partition boomslang$(GRADE_SUFFIX):top \
	search_partition$(COMPACT_SUFFIX):partition boomslang$(COMPACT_SUFFIX):top

release:
	@failed=; pids=; \
	for run in $(RELEASE_RUNS); do \
		name=$${run%%:*}; \
		case $$name in \
			*$(GRADE_SUFFIX)) folders="-D partition=$(GRADE_PARTITION) -D top=$(GRADE_TOP)";; \
			*$(COMPACT_SUFFIX)) folders="-D partition=$(COMPACT_PARTITION) -D top=$(COMPACT_TOP)";; \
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
	echo "release: both bases, the ECO, and both levels of the grade and of the derivative released"
