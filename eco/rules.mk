# Metal-only ECO of the top: the weights-overrun field of STATUS
# The frozen sources stay as they are. The change is a patch that is applied to
# a copy of the tree, and the ECO is a script on the routed top.

ECO ?= build/boomslang_overrun
ECO_TREE := $(ECO)/tree
ECO_PATCH := eco/overrun/overrun.patch
ECO_SCRIPT := eco/overrun/eco.tcl
ECO_SOURCES := design.json $(RTL) tb/boomslang_model.sv tb/boomslang_tb.sv

.PHONY: eco-tree synth-overrun eco-cones overrun-test layout-overrun gds-overrun signoff-overrun \
	overrun-netlist overrun-latency overrun-flat-timing overrun-scan-shift overrun-x-after-reset \
	overrun-flat-ir overrun-spares overrun-supply-grid eco-clock-spacing eco-checks picture-overrun

# Patched copy of the sources, and its design description
$(ECO)/tree.inputs: FORCE
	@scripts/stamp_inputs.sh $@ $(ECO_PATCH) $(ECO_SOURCES) scripts/eco_design.py

$(ECO)/tree.done: $(ECO)/tree.inputs
	@echo "eco: applying $(ECO_PATCH) to a copy of the sources"
	rm -rf $(ECO_TREE)
	mkdir -p $(ECO_TREE)/tb
	cp -R rtl design.json $(ECO_TREE)/
	cp tb/boomslang_model.sv tb/boomslang_tb.sv $(ECO_TREE)/tb/
	patch -p1 --no-backup-if-mismatch --batch -d $(ECO_TREE) < $(ECO_PATCH)
	scripts/eco_design.py $(ECO_TREE)/design.json $(ECO_TREE) > $(ECO)/design.json
	cp $< $@

eco-tree: $(ECO)/tree.done

# Synthesis of the patched copy, from its own folder alone
$(ECO)/synth.inputs: FORCE $(ECO)/tree.done | $(PLATFORM_STAMP)
	@STAMP_SETTINGS="$(SYNTH_DONT_USE)" scripts/stamp_inputs.sh $@ \
		$(ECO)/tree.done constraints/boomslang_func.sdc tools/synth.tcl $(SLOW_LIBS)

$(ECO)/synth.v: $(ECO)/synth.inputs
	@echo "synth-overrun: synthesizing the patched boomslang"
	start=$$(date +%s); SYNTH_TOP=boomslang SYNTH_OUT=$(@D) SYNTH_THREADS=$(THREADS) SYNTH_LIBS="$(SLOW_LIBS)" \
	SYNTH_RTL_DIR=$(ECO_TREE)/rtl SYNTH_SOURCES="$(ECO_TREE)/rtl/boomslang.sv $(ECO_TREE)/rtl/search_partition.sv" \
	SYNTH_BLACKBOXES=search_partition SYNTH_RESETS="core_rst_n ring_rst_n" \
	SYNTH_SDC=constraints/boomslang_func.sdc DONT_USE_CELLS="$(SYNTH_DONT_USE)" \
		$(call synthesize,$(@D)) 2>&1 | tee $(@D)/synth.log; \
		echo "synth-overrun: took $$(( $$(date +%s) - start )) s"

synth-overrun: $(ECO)/synth.v

# Registers whose fan-in changed between the frozen and the patched synthesis
# The cones are compared by simulation and, where that finds no difference,
# proved equal by an SMT solver.
eco-cones: $(ECO)/synth.v $(TOP)/synth.v $(PARTITION)/synth.v
	scripts/eco_cones.py $(TOP)/synth.v $(ECO)/synth.v $(foreach library,$(SLOW_LIBS),--lib $(library)) \
		--black-box search_partition --ports $(PARTITION)/synth.v --report $(ECO)/cones.txt

# The overrun case fails on the frozen sources and passes on the patched copy
OVERRUN_CASE := +test=overrun +seed=10

overrun-test: $(ECO)/tree.done
	SIMULATOR="$(check_simulator)" scripts/eco_test.sh overrun_frozen fail rtl $(ECO_TREE) "$(OVERRUN_CASE)"
	SIMULATOR="$(check_simulator)" scripts/eco_test.sh overrun_patched pass $(ECO_TREE)/rtl $(ECO_TREE) "$(OVERRUN_CASE)"

# The ECO on the routed top
# The stage reads the top's DEF, applies the ECO script and routes only the
# nets that it changed, on the layers given here, while every other net is
# held. The wiring comparison then fails on any held net that moved and on any
# patch wire above those layers.
ECO_LAYERS := M2-M4

$(ECO)/final.inputs: FORCE $(TOP)/final.odb
	@$(call need_partition,$(TOP_VIEWS) $(TOP_FAST_VIEW))
	@STAMP_SETTINGS="$(LAYOUT_DONT_USE) $(ECO_LAYERS)" scripts/stamp_inputs.sh $@ $(TOP)/final.def flow/metal_eco.tcl \
		$(ECO_SCRIPT) scripts/compare_eco_wiring.py $(TOP_FLOW_COMMON) $(ECO_HOOK_FILES) $(TECH_LEF) $(CELL_LEFS) $(TOP_CELL_LIBS) \
		$(TOP_VIEWS) $(TOP_FAST_LIBS)

$(ECO)/final.odb: $(ECO)/final.inputs
	@echo "layout-overrun: ECO on $(TOP)/final.def"
	start=$$(date +%s); $(TOP_LAYOUT_ENV) $(TOP_FAST_ENV) RESULTS_DIR=$(ECO) STAGE_INPUT=$(TOP)/final.def \
		STAGE_OUTPUT=$(ECO)/final ECO_SCRIPT=$(ECO_SCRIPT) ECO_LAYERS=$(ECO_LAYERS) \
		$(call eco_layout,flow/metal_eco.tcl,$(ECO)/final.log); \
		echo "layout-overrun: took $$(( $$(date +%s) - start )) s"
	scripts/compare_eco_wiring.py $(TOP)/final.def $(ECO)/final.def --rerouted $(ECO)/final.nets --lef $(TECH_LEF) \
		--top-layer $(lastword $(subst -, ,$(ECO_LAYERS))) --layers $(ECO)/final.layers | tee $(ECO)/final.wiring

# GDS of the ECO, with the partitions' own GDS as instances
$(ECO)/boomslang.gds: $(ECO)/final.odb scripts/stream_gds.py
	@$(call need_partition,$(PARTITION_GDS) $(TOP_VIEWS_DIR)/search_partition.lef)
	@echo "gds: streaming the ECO of boomslang"
	scripts/stream_gds.py $(ECO)/final.def $@ --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
		$(foreach lef,$(TECH_LEF) $(CELL_LEFS) $(TOP_VIEWS_DIR)/search_partition.lef,--lef $(lef)) \
		$(foreach gds,$(CELL_GDS) $(PARTITION_GDS),--gds $(gds))

layout-overrun: $(ECO)/boomslang.gds $(ECO)/synth.v $(ECO)/tree.done

# Sign-off of the ECO; its levels check reads the partition's own whole run
signoff-overrun: layout-overrun
	signoff run signoff/boomslang_overrun.toml -D partition=$(PARTITION) -D top=$(TOP) -D eco=$(ECO) \
		-j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out build/signoff/boomslang_overrun

# Files of the ECO's sign-off run
# The checks of the routed ECO take its netlist and DEF from its run, and the
# partition's and the base top's from theirs, as scripts/checks.mk does.
# eco-cones and overrun-x-after-reset also read the synthesized netlists,
# overrun-spares the stages' DEFs, and eco-clock-spacing the ECO stage's list
# of rerouted nets, of which the run keeps no copy.
ECO_RUN ?= build/signoff/boomslang_overrun
ECO_NETLIST = $(call signed_file,$(ECO_RUN),$(ECO),netlist)
ECO_DEF = $(call signed_file,$(ECO_RUN),$(ECO),def)

# The second run takes a copy of the ECO's run with one input of a cell tied
# low in its netlist, and must fail on that file.
TIE_INPUT := !done && / \(\.A\([^)]+\)/ { sub(/\(\.A\([^)]+\)/, "(.A(1\047b0)"); done = 1 } { print }

.PHONY: overrun-signed-inputs
overrun-signed-inputs:
	scripts/signed_files.py $(CHECK_PARTITION_RUN) $(PARTITION) netlist def spef-ss spef-ff
	scripts/signed_files.py $(CHECK_TOP_RUN) $(TOP) netlist
	$(call signed_inputs,$(ECO_RUN),$(ECO),$(ECO)/checks/signed_inputs/tied_input,layout/final.v,TIE_INPUT)

# The overrun case on the routed netlists, with the partitions' sources: it
# fails on the base and passes on the ECO
overrun-netlist: $(ECO)/tree.done
	SIMULATOR="$(check_simulator)" CELL_LIBS="$(CHECK_CELL_LIBS)" scripts/eco_test.sh overrun_base_netlist fail \
		$(ECO_TREE)/rtl $(ECO_TREE) "$(OVERRUN_CASE)" $(CHECK_TOP_NETLIST)
	SIMULATOR="$(check_simulator)" CELL_LIBS="$(CHECK_CELL_LIBS)" scripts/eco_test.sh overrun_netlist pass \
		$(ECO_TREE)/rtl $(ECO_TREE) "$(OVERRUN_CASE)" $(ECO_NETLIST)

# Both latencies on the ECO's routed netlist with the routed partitions
overrun-latency:
	$(MAKE) --no-print-directory latency-netlist LATENCY_TOP_NETLIST=$(ECO_NETLIST)

# Flat timing of the ECO'd top with its partitions, on extracted parasitics
overrun-flat-timing:
	FLAT_TOP_NAME=$(ECO:build/%=%) TIMER="$(check_timer)" SLOW_LIBS="$(SLOW_LIBS)" FAST_LIBS="$(FAST_LIBS)" \
		scripts/flat_timing.sh extracted

# Scan shift through every chain of the ECO's routed netlist with the routed
# partitions, and the control outputs after reset on the patched sources, the
# patched synthesis and the ECO's routed netlist
overrun-scan-shift:
	CHECKS_DIR=$(ECO)/checks SIMULATOR="$(check_simulator)" CELL_LIBS="$(CHECK_CELL_LIBS)" \
		scripts/scan_shift.sh top "$(ECO_NETLIST)" "$(CHECK_PARTITION_NETLIST)"

overrun-x-after-reset: $(ECO)/synth.v $(ECO)/tree.done
	CHECKS_DIR=$(ECO)/checks SIMULATOR="$(check_simulator)" scripts/x_after_reset.sh rtl $(ECO_TREE)/rtl
	CHECKS_DIR=$(ECO)/checks SIMULATOR="$(check_simulator)" CELL_LIBS="$(CHECK_CELL_LIBS)" \
		scripts/x_after_reset.sh netlist $(ECO)/synth.v $(ECO_TREE)/rtl
	CHECKS_DIR=$(ECO)/checks/routed SIMULATOR="$(check_simulator)" CELL_LIBS="$(CHECK_CELL_LIBS)" \
		scripts/x_after_reset.sh netlist "$(ECO_NETLIST)" $(ECO_TREE)/rtl

# Patch wires against the clock tree's rule
# Every patch wire must keep the clock rule's spacing from the clock wires
# that carry it. The second run takes a copy of the ECO's DEF with one patch
# segment moved beside a clock wire at the LEF's spacing, and must fail on
# that segment alone.
CLOCK_SPACING_DIR = $(ECO)/clock_spacing
CLOCK_SPACING_CHECK = scripts/check_eco_clock_spacing.py --rerouted $(ECO)/final.nets --lef $(TECH_LEF)

eco-clock-spacing:
	mkdir -p $(CLOCK_SPACING_DIR)
	$(CLOCK_SPACING_CHECK) "$(ECO_DEF)" | tee $(CLOCK_SPACING_DIR)/check.log
	$(CLOCK_SPACING_CHECK) "$(ECO_DEF)" --plant $(CLOCK_SPACING_DIR)/moved.def > $(CLOCK_SPACING_DIR)/plant.log
	if $(CLOCK_SPACING_CHECK) $(CLOCK_SPACING_DIR)/moved.def > $(CLOCK_SPACING_DIR)/moved.log; then \
		echo "eco-clock-spacing: FAIL the copy with a moved segment passed, see $(CLOCK_SPACING_DIR)/moved.log"; exit 1; fi
	sed -n 's/^eco-clock-spacing: expect: //p' $(CLOCK_SPACING_DIR)/plant.log > $(CLOCK_SPACING_DIR)/expected.txt
	sed -n 's/^eco-clock-spacing: \(CLOSE .*\)/\1/p' $(CLOCK_SPACING_DIR)/moved.log > $(CLOCK_SPACING_DIR)/found.txt
	test -s $(CLOCK_SPACING_DIR)/expected.txt && cmp -s $(CLOCK_SPACING_DIR)/expected.txt $(CLOCK_SPACING_DIR)/found.txt || \
		{ echo "eco-clock-spacing: FAIL the copy did not fail on the moved segment alone, see $(CLOCK_SPACING_DIR)"; exit 1; }
	@echo "eco-clock-spacing: the copy with a moved segment fails on it alone: $$(cat $(CLOCK_SPACING_DIR)/found.txt)"

# Flat static drop of the ECO'd top with its partitions
OVERRUN_FLAT_IR_DIR := build/flat_ir_overrun

overrun-flat-ir:
	$(MAKE) --no-print-directory flat-ir FLAT_IR_DIR=$(OVERRUN_FLAT_IR_DIR) FLAT_IR_TOP_DEF=$(ECO_DEF) \
		FLAT_IR_TOP_POWER=$(ECO_RUN)/power/instances.tsv

# Spares that the ECO takes and leaves, the masks that it changes, and its
# supply grid where the top joins the partitions
overrun-spares: $(ECO)/final.odb
	mkdir -p $(SPARE_DIR)
	scripts/spare_cells.py --level boomslang_overrun $(TOP)/4_global_place.def $(TOP)/final.def $(ECO)/final.def \
		| tee $(SPARE_DIR)/boomslang_overrun.log
	@echo "overrun: masks changed: $$(cat $(ECO)/final.layers)"
	@echo "overrun: $$(tail -n 1 $(ECO)/final.nets | sed 's/^# //')"

overrun-supply-grid:
	$(MAKE) --no-print-directory supply-grid CHECK_TOP_DEF=$(ECO_DEF)

# Every own check of the ECO, on to the end after a failure
ECO_CHECKS := overrun-signed-inputs eco-cones overrun-test overrun-netlist overrun-latency overrun-flat-timing \
	overrun-flat-ir overrun-spares overrun-supply-grid eco-clock-spacing overrun-scan-shift overrun-x-after-reset

eco-checks:
	@failed=; \
	for check in $(ECO_CHECKS); do \
		echo "eco-checks: $$check"; \
		$(MAKE) --no-print-directory $(CHECK_KEEP) -o $(ECO)/final.odb -o $(ECO)/synth.v $$check \
			|| failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "eco-checks: FAILED:$$failed"; exit 1; fi; \
	echo "eco-checks: all $(words $(ECO_CHECKS)) passed"

# Layout picture of the top with its ECO, the one that the documents show
$(ECO)/boomslang.png: $(ECO)/final.odb scripts/save_picture.tcl
	PICTURE_DEF=$(ECO)/final.def PICTURE_FILE=$@ MACRO_LEFS=$(TOP_VIEWS_DIR)/search_partition.lef QT_QPA_PLATFORM=offscreen \
		openroad -no_splash -exit -threads 1 -log $(ECO)/picture.log scripts/save_picture.tcl

picture-overrun: $(ECO)/boomslang.png
