# Block figures for the hand-off

FIGURES_DIR := build/figures$(GRADE)

# Netlists, DEFs and slow parasitics of the levels' sign-off runs, as
# scripts/checks.mk takes them; the power comes from the same runs
FIGURE_PARTITION_NETLIST ?= $(CHECK_PARTITION_NETLIST)
FIGURE_PARTITION_SPEF ?= $(CHECK_PARTITION_SPEF)
FIGURE_PARTITION_DEF ?= $(CHECK_PARTITION_DEF)
FIGURE_TOP_NETLIST ?= $(CHECK_TOP_NETLIST)
FIGURE_TOP_SPEF ?= $(CHECK_TOP_SPEF)
FIGURE_TOP_DEF ?= $(CHECK_TOP_DEF)

# Clock slew limit of each level, from the sign-off limits where they set one
# Left empty, every pin is held to its Liberty max_transition.
slew_limit = $(shell python3 -c 'import sys, tomllib; \
	print(next((str(limit) for path in sys.argv[1:] for limit in [tomllib.load(open(path, "rb")).get("timing", {}).get("max_slew_ns")] if limit is not None), ""))' \
	signoff/$(1).limits.toml signoff/$(1).toml 2>/dev/null || echo unreadable)
CLOCK_SLEW_LIMIT_NS ?=

.PHONY: figures figures-gating figures-clock figures-power figures-pins doc-pins

# Every figure, on to the end after a failure
figures:
	@mkdir -p $(FIGURES_DIR)
	@rm -f $(FIGURES_DIR)/*.figures $(FIGURES_DIR)/figures.txt
	@failed=; \
	for step in gating clock power pins; do \
		$(MAKE) --no-print-directory figures-$$step || failed="$$failed $$step"; \
	done; \
	cat $(FIGURES_DIR)/*.figures > $(FIGURES_DIR)/figures.txt 2>/dev/null || true; \
	echo "figures: $$(grep -c '^figure: ' $(FIGURES_DIR)/figures.txt || true) figures in $(FIGURES_DIR)/figures.txt"; \
	if [ -n "$$failed" ]; then \
		echo "figures: FAILED in$$failed" | tee -a $(FIGURES_DIR)/figures.txt; \
		exit 1; \
	fi; \
	echo "figures: passed"

# Clock gating, scan share and chain lengths
figures-gating:
	@mkdir -p $(FIGURES_DIR)
	scripts/gating_scan_figures.py --partition "$(FIGURE_PARTITION_NETLIST)" --top "$(FIGURE_TOP_NETLIST)" \
		--out $(FIGURES_DIR)/gating.figures

# Clock trees at the slow corner, each level and mode in a timer session of its own
figures-clock:
	@mkdir -p $(FIGURES_DIR)
	@failed=0; \
	for level in search_partition boomslang; do \
		limit="$(CLOCK_SLEW_LIMIT_NS)"; \
		if [ -z "$$limit" ]; then \
			if [ $$level = search_partition ]; then limit="$(call slew_limit,$(PARTITION_NAME))"; \
			else limit="$(call slew_limit,$(TOP_NAME))"; fi; \
		fi; \
		for mode in func shift; do \
			run=$(FIGURES_DIR)/clock_$${level}_$$mode; \
			echo "figures: clock tree of $$level in $$mode, log in $$run.log"; \
			FIGURE_LEVEL=$$level FIGURE_MODE=$$mode FIGURE_SDC=constraints/$${level}$(CONSTRAINT_GRADE)_$$mode.sdc FIGURE_LIBS="$(SLOW_LIBS)" \
			FIGURE_PARTITION_NETLIST="$(FIGURE_PARTITION_NETLIST)" FIGURE_PARTITION_SPEF="$(FIGURE_PARTITION_SPEF)" \
			FIGURE_TOP_NETLIST="$(FIGURE_TOP_NETLIST)" FIGURE_TOP_SPEF="$(FIGURE_TOP_SPEF)" \
			FIGURE_SLEW_LIMIT_NS="$$limit" FIGURE_REPORT=$$run \
				timeout 1800 $(check_timer) -log $$run.log scripts/clock_figures.tcl > /dev/null 2>&1 || failed=1; \
			grep '^clock: ' $$run.log | grep -v '^clock: u_partition_' || true; \
			if ! grep -qx "clock: $$level $$mode passed" $$run.log; then failed=1; fi; \
		done; \
	done; \
	exit $$failed

# Power of the levels from the sign-off runs, once their layouts match
figures-power:
	@mkdir -p $(FIGURES_DIR)
	scripts/signed_files.py $(CHECK_PARTITION_RUN) $(PARTITION) def > /dev/null
	scripts/signed_files.py $(CHECK_TOP_RUN) $(TOP) def > /dev/null
	scripts/power_figures.py --partition-power $(CHECK_PARTITION_RUN)/power/instances.tsv \
		--top-power $(CHECK_TOP_RUN)/power/instances.tsv \
		--partition-limits signoff/$(PARTITION_NAME).limits.toml --top-limits signoff/$(TOP_NAME).limits.toml \
		--out $(FIGURES_DIR)/power.figures

# Pin tables for the integration notes
# The grade keeps the base's pins, and the derivative has tables of its own.
PIN_TABLES := $(if $(filter _compact,$(GRADE)),$(GRADE))

figures-pins:
	@mkdir -p $(FIGURES_DIR)
	@failed=0; \
	scripts/pin_table.py "$(FIGURE_TOP_DEF)" --lef $(TECH_LEF) $(foreach lef,$(wildcard $(HANDOFF)/boomslang/boomslang.lef),--lef $(lef)) \
		--south-order recon_ cur_ result_ --out $(FIGURES_DIR)/pins_boomslang.rst || failed=1; \
	scripts/pin_table.py "$(FIGURE_PARTITION_DEF)" --lef $(TECH_LEF) $(foreach lef,$(wildcard $(PARTITION_VIEWS)/search_partition.lef),--lef $(lef)) \
		--out $(FIGURES_DIR)/pins_search_partition.rst || failed=1; \
	for level in boomslang search_partition; do \
		cmp -s $(FIGURES_DIR)/pins_$$level.rst doc/pins_$${level}$(PIN_TABLES).rst \
			|| { echo "figures: FAIL  doc/pins_$${level}$(PIN_TABLES).rst differs from the final layout; run make doc-pins"; failed=1; }; \
	done; \
	exit $$failed

# Copy the pin tables into the integration notes
doc-pins:
	$(MAKE) --no-print-directory figures-pins || true
	cp $(FIGURES_DIR)/pins_boomslang.rst doc/pins_boomslang$(PIN_TABLES).rst
	cp $(FIGURES_DIR)/pins_search_partition.rst doc/pins_search_partition$(PIN_TABLES).rst
