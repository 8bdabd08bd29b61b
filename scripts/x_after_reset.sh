#!/usr/bin/env bash
# Four-state simulation of the top's control outputs after reset
#
# Usage, from the project's root:
#   scripts/x_after_reset.sh rtl [RTL_FOLDER]
#   scripts/x_after_reset.sh netlist TOP_NETLIST [RTL_FOLDER]
# SIMULATOR holds the simulator's command, as scripts/checks.mk sets it.
set -euo pipefail

mode=${1:?usage: x_after_reset.sh rtl|netlist [TOP_NETLIST] [RTL_FOLDER]}
simulator=${SIMULATOR:?SIMULATOR is not set; run this through make x-after-reset}
start=$SECONDS

# Take the design's sources, or the partition's alone beside a top netlist
case $mode in
    rtl)
        rtl=${2:-rtl}
        design=design.json
        netlist=
        ;;
    netlist)
        netlist=${2:?no top netlist given}
        rtl=${3:-rtl}
        design=designs/search_partition.json
        ;;
    *)
        echo "x_reset: unknown mode $mode" >&2
        exit 1
        ;;
esac
folder=${CHECKS_DIR:-build/checks}/x_after_reset_$mode
rm -rf "$folder"
mkdir -p "$folder"
sources=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design" \
    | sed "s#^rtl/#$rtl/#")
for file in $sources $netlist; do
    if [ ! -f "$file" ]; then
        echo "x_reset: FAIL  $file is missing"
        exit 1
    fi
done
echo "x_reset: $mode, $(echo $sources | wc -w) sources from $rtl${netlist:+ and the netlist $netlist}"

# Build the cell models for a netlist
if [ -n "$netlist" ]; then
    scripts/cell_models.sh "$folder" "$netlist"
fi

# List the sources
{
    if [ -n "$netlist" ]; then
        echo "$folder/cells.v"
        echo "$folder/clock_gates.v"
        echo "$folder/physical.v"
        echo "$netlist"
    fi
    echo models/ICGx1_ASAP7_75t_L.sv
    echo models/fakeram_256x64.sv
    echo models/fakeram7_128x64.sv
    echo "$sources"
    echo tests/x_after_reset_tb.sv
} > "$folder/files.f"

# Run the resets from X
echo "x_reset: simulating, log in $folder/run.log"
status=0
timeout 1800 $simulator -f "$folder/files.f" --top x_after_reset_tb 2>&1 | tee "$folder/run.log" || status=$?
echo "x_reset: $mode took $((SECONDS - start)) s"
if [ $status -ne 0 ] || ! grep -qx "X CHECK PASS" "$folder/run.log"; then
    echo "x_reset: FAIL  $mode (simulator exit $status)"
    exit 1
fi
echo "x_reset: $mode passed"
