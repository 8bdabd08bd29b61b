#!/usr/bin/env bash
# One bench case on an ECO's sources or netlist
#
# Usage, from the project's root:
#   scripts/eco_test.sh NAME EXPECT RTL_FOLDER BENCH_FOLDER PLUSARGS [TOP_NETLIST]
# EXPECT is pass or fail. The design's sources come from RTL_FOLDER and the
# bench and model from BENCH_FOLDER, so that a patched bench can run on the
# frozen RTL. With a top netlist, only the partition's sources are taken.
# SIMULATOR holds the simulator's command, as scripts/checks.mk sets it.
set -euo pipefail

name=${1:?usage: eco_test.sh NAME EXPECT RTL_FOLDER BENCH_FOLDER PLUSARGS [TOP_NETLIST]}
expect=${2:?no expected verdict}
rtl=${3:?no RTL folder}
bench=${4:?no bench folder}
plusargs=${5:?no plusargs}
netlist=${6:-}
simulator=${SIMULATOR:?SIMULATOR is not set; run this through make}
start=$SECONDS
folder=build/checks/eco_$name
rm -rf "$folder"
mkdir -p "$folder"

# Take the sources
if [ -n "$netlist" ]; then
    design=designs/search_partition.json
else
    design=design.json
fi
sources=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design" \
    | sed "s#^rtl/#$rtl/#")
benches="$bench/tb/boomslang_model.sv $bench/tb/boomslang_tb.sv"
for file in $sources $benches $netlist; do
    if [ ! -f "$file" ]; then
        echo "eco-test: FAIL  $file is missing"
        exit 1
    fi
done
echo "eco-test: $name, sources from $rtl${netlist:+ with the netlist $netlist}, bench from $bench, $plusargs"

# Build the cell models for a netlist
if [ -n "$netlist" ]; then
    scripts/cell_models.sh "$folder" "$netlist"
fi

# List the files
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
    echo "$benches" | tr ' ' '\n'
} > "$folder/files.f"

# Run the case; the verdict is the bench's own line
# shellcheck disable=SC2086
if ! timeout 1800 $simulator -f "$folder/files.f" --top boomslang_tb $plusargs > "$folder/run.log" 2>&1; then
    if ! grep -q '^BENCH ' "$folder/run.log"; then
        tail -n 20 "$folder/run.log"
        echo "eco-test: FAIL  $name did not run, see $folder/run.log"
        exit 1
    fi
fi
verdict=$(grep -m 1 -E '^BENCH (PASS|FAIL)' "$folder/run.log" || true)
if [ -z "$verdict" ]; then
    tail -n 20 "$folder/run.log"
    echo "eco-test: FAIL  $name gave no verdict, see $folder/run.log"
    exit 1
fi
echo "eco-test: $verdict"
case "$expect:$verdict" in
    pass:"BENCH PASS"* | fail:"BENCH FAIL"*)
        echo "eco-test: PASS  $name gave the expected $expect in $((SECONDS - start)) s"
        ;;
    *)
        echo "eco-test: FAIL  $name was expected to $expect, see $folder/run.log"
        exit 1
        ;;
esac
