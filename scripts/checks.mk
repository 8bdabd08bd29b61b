# Project checks beyond the sign-off command

CHECK_THREADS ?= 4
CHECK_CELL_LIBS := $(call cell_libs,LVT,SS) $(call cell_libs,SLVT,SS)

# Latest layout file of a level
# Stages are taken in order while each is newer than the one before, so that a
# stage left over from an earlier run is passed over. The sign-off run's copy is
# taken unless that stage is newer.
# $(1): level, $(2): extension
latest_layout = $(shell last=; \
	for file in $(wildcard build/$(1)/[0-9]_*.$(2) build/$(1)/final.$(2)); do \
		if [ -z "$$last" ] || ! [ "$$last" -nt "$$file" ]; then last=$$file; else break; fi; \
	done; \
	signed=build/signoff/$(1)/layout/final.$(2); \
	if [ -f $$signed ] && ! [ "$$last" -nt $$signed ]; then echo $$signed; else echo $$last; fi)

CHECK_PARTITION_NETLIST ?= $(call latest_layout,search_partition,v)
CHECK_TOP_NETLIST ?= $(call latest_layout,boomslang,v)
CHECK_PARTITION_DEF ?= $(call latest_layout,search_partition,def)
CHECK_TOP_DEF ?= $(call latest_layout,boomslang,def)
CHECK_SYNTH_NETLIST ?= $(TOP)/synth.v

.PHONY: latency checks scan-shift-partition scan-shift-top x-after-reset flat-timing flat-timing-trial check-targets

# Partition latencies in simulation, against the limits 5 and 9
latency:
	scripts/latency.sh 5 9

# Every own check of the final layouts, on to the end after a failure
OWN_CHECKS := scan-shift-partition scan-shift-top x-after-reset flat-timing flat-ir check-targets \
	latency-netlist figures feed-points placed-cells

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
	SIMULATOR="$(check_simulator)" scripts/x_after_reset.sh rtl
	SIMULATOR="$(check_simulator)" CELL_LIBS="$(CHECK_CELL_LIBS)" scripts/x_after_reset.sh netlist "$(CHECK_SYNTH_NETLIST)"

# Flat timing of both levels, on extracted parasitics
# The trial takes estimated parasitics where a level has no SPEF yet, and is
# no substitute for the check.
flat-timing:
	TIMER="$(check_timer)" SLOW_LIBS="$(SLOW_LIBS)" FAST_LIBS="$(FAST_LIBS)" scripts/flat_timing.sh extracted

flat-timing-trial:
	TIMER="$(check_timer)" SLOW_LIBS="$(SLOW_LIBS)" FAST_LIBS="$(FAST_LIBS)" scripts/flat_timing.sh estimated

# SLVT share, utilization, channels, layers, south pins and latencies
check-targets:
	scripts/check_targets.py --partition-def "$(CHECK_PARTITION_DEF)" \
		--partition-floorplan-def $(PARTITION)/1_floorplan.def --top-def "$(CHECK_TOP_DEF)" \
		--partition-lef $(TOP_VIEWS_DIR)/search_partition.lef --tech-lef $(TECH_LEF)
