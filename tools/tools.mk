# Tool command lines

GATESYN ?= gatesyn
LAYPNR ?= laypnr
EQCHECK ?= eqcheck
POPPY ?= poppy

# Synthesis of one level, settings from the environment
# $(1): output folder
synthesize = $(GATESYN) --run-record $(1)/synth.run.json tools/synth.tcl

# Word-level reference of the RTL for the equivalence proof
# $(1): top, $(2): output file, $(3): Liberty files, $(4): ports that the layout rewires
equivalence_reference = $(GATESYN) ref --top $(1) $(foreach library,$(3),--lib $(library)) \
	$(foreach port,$(4),--remove-port $(port)) --threads $(THREADS) -y rtl +libext+.sv -o $(2) rtl/$(1).sv

# Simulation of a testbench, compiled and run at once
# $(1): file list, $(2): top, $(3): seed
simulate = $(POPPY) sim -f $(1) --top $(2) --seed $(3)

# One layout stage
# $(1): stage script, $(2): log file
layout = $(LAYPNR) -threads $(THREADS) -no_splash -exit -log $(2) $(1)

# Equivalence proof of the partition, run inside its own folder with the
# inputs one level below, since the prover takes no path through a link
# $(1): real folder
EQUIVALENCE_JOB := tools/eqcheck_search_partition.yaml
equivalence = cp $(EQUIVALENCE_JOB) $(1)/job.yaml && cd $(1) && $(EQCHECK) --config job.yaml

# Settings of the place-and-route tool itself, read by each level's settings
# Each hook sources the shared files, which count among a stage's inputs.
PARTITION_LAYOUT_HOOK := tools/laypnr_partition.tcl
TOP_LAYOUT_HOOK := tools/laypnr_top.tcl
LAYOUT_HOOK_FILES := $(PARTITION_LAYOUT_HOOK) $(TOP_LAYOUT_HOOK) tools/laypnr_hold_repair.tcl

# Top level layout and partition views, one session each
# The top's layout settings read the tool's own settings from LAYOUT_HOOK.
# $(1): stage script, $(2): log file
top_layout = LAYOUT_HOOK=$(TOP_LAYOUT_HOOK) $(LAYPNR) -threads $(TOP_THREADS) -no_splash -exit -log $(2) $(1)

# Project checks
# Their scripts take these command lines from the environment. The simulator
# gets the sources, the top, defines and plusargs appended, the timer a log
# and a script. Flat timing runs four timer sessions side by side.
check_simulator = $(POPPY) sim --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) --timescale 1ns/1ps --seed 1
check_timer = $(LAYPNR) -threads 1 -no_splash -exit

# Metal-only ECO of the top, with the top's settings and the ECO's routing
# $(1): stage script, $(2): log file
ECO_LAYOUT_HOOK := tools/laypnr_eco.tcl
ECO_HOOK_FILES := $(ECO_LAYOUT_HOOK) tools/laypnr_eco_route.tcl
eco_layout = LAYOUT_HOOK=$(ECO_LAYOUT_HOOK) $(LAYPNR) -threads $(TOP_THREADS) -no_splash -exit -log $(2) $(1)
