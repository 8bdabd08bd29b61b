# Flat static IR drop across both levels

FLAT_IR_TOP_DEF ?= $(CHECK_TOP_DEF)
FLAT_IR_PARTITION_DEF ?= $(CHECK_PARTITION_DEF)
FLAT_IR_DIR ?= build/flat_ir$(GRADE)

# Workload power of each level from the sign-off run of its DEF
FLAT_IR_TOP_POWER ?= $(CHECK_TOP_RUN)/power/instances.tsv
FLAT_IR_PARTITION_POWER ?= $(CHECK_PARTITION_RUN)/power/instances.tsv

# Limits of 3% at any cell and the top's 1.5% share at the partitions' M6 pins
FLAT_IR_SUPPLY ?= 0.7
FLAT_IR_CELL_LIMIT ?= 3.0
FLAT_IR_PIN_LIMIT ?= 1.5

# SRAM power that the specification takes, in mW, which the workload's must reach
FLAT_IR_SRAM_MW ?= fakeram_256x64=2.5 fakeram7_128x64=1.5

FLAT_IR_THREADS ?= 4
FLAT_IR_TIMEOUT ?= 60m

.PHONY: flat-ir

# The partition's abstract is the one that the top was built and signed off
# with; the sign-off run keeps no copy of it.
flat-ir: | $(PLATFORM_STAMP)
	FLAT_IR_TOP_POWER=$(FLAT_IR_TOP_POWER) FLAT_IR_PARTITION_POWER=$(FLAT_IR_PARTITION_POWER) \
	FLAT_IR_PARTITION_LEF=$(PARTITION)/views/search_partition.lef \
	FLAT_IR_UNITS_LIB=$(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz \
	FLAT_IR_SUPPLY=$(FLAT_IR_SUPPLY) FLAT_IR_CELL_LIMIT=$(FLAT_IR_CELL_LIMIT) FLAT_IR_PIN_LIMIT=$(FLAT_IR_PIN_LIMIT) \
	FLAT_IR_THREADS=$(FLAT_IR_THREADS) FLAT_IR_TIMEOUT=$(FLAT_IR_TIMEOUT) FLAT_IR_SRAM_MW="$(FLAT_IR_SRAM_MW)" \
	FLAT_IR_SOURCES=$(FEED_SOURCES) \
		scripts/flat_ir.sh $(FLAT_IR_DIR) "$(FLAT_IR_TOP_DEF)" "$(FLAT_IR_PARTITION_DEF)"
