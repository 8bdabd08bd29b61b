# Partition latencies on the routed netlists

LATENCY_RECON_LIMIT ?= 5
LATENCY_SAD_LIMIT ?= 9
LATENCY_TOP_NETLIST ?= $(CHECK_TOP_NETLIST)
LATENCY_PARTITION_NETLIST ?= $(CHECK_PARTITION_NETLIST)
export LATENCY_FOLDER := build/latency_netlist$(GRADE)
export LATENCY_RTL_FOLDER := build/latency$(GRADE)
LATENCY_CELL_LIBS := $(call cell_libs,LVT,SS) $(call cell_libs,SLVT,SS)

.PHONY: latency-netlist

# Both latencies on the RTL and on the routed top with its partitions
latency-netlist:
	SIMULATOR="$(check_simulator)" CELL_LIBS="$(LATENCY_CELL_LIBS)" scripts/latency_netlist.sh \
		$(LATENCY_RECON_LIMIT) $(LATENCY_SAD_LIMIT) "$(LATENCY_TOP_NETLIST)" "$(LATENCY_PARTITION_NETLIST)"
