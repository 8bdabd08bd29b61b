#!/usr/bin/env bash
# Scan shift simulation of a final netlist
#
# Usage, from the project's root:
#   scripts/scan_shift.sh partition NETLIST
#   scripts/scan_shift.sh top NETLIST PARTITION_NETLIST
# SIMULATOR holds the simulator's command, as scripts/checks.mk sets it.
set -euo pipefail

level=${1:?usage: scan_shift.sh partition|top NETLIST [PARTITION_NETLIST]}
netlist=${2:?no netlist given}
simulator=${SIMULATOR:?SIMULATOR is not set; run this through make scan-shift-partition or scan-shift-top}
start=$SECONDS

case $level in
    partition)
        folder=${CHECKS_DIR:-build/checks}/scan_partition
        netlists=("$netlist")
        trace=(--top search_partition --chains 2)
        defines=()
        ;;
    top)
        partition_netlist=${3:?no partition netlist given}
        folder=${CHECKS_DIR:-build/checks}/scan_top
        netlists=("$partition_netlist" "$netlist")
        trace=(--top boomslang --chains 17 --block search_partition "$partition_netlist" 2)
        defines=(+define+TOP_LEVEL)
        ;;
    *)
        echo "scan: unknown level $level" >&2
        exit 1
        ;;
esac
for file in "${netlists[@]}"; do
    if [ ! -f "$file" ]; then
        echo "scan: FAIL  $file is missing"
        exit 1
    fi
done
rm -rf "$folder"
mkdir -p "$folder"
echo "scan: $level, netlist ${netlists[*]}"

# Trace the chains in the netlist and count the layout's flops
scripts/scan_chains.py "$netlist" "${trace[@]}" --plusargs "$folder/plusargs.f"

# Build the cell models
scripts/cell_models.sh "$folder" "${netlists[@]}"

# List the sources
{
    echo "$folder/cells.v"
    echo "$folder/clock_gates.v"
    echo "$folder/physical.v"
    echo models/ICGx1_ASAP7_75t_L.sv
    echo models/fakeram_256x64.sv
    echo models/fakeram7_128x64.sv
    printf '%s\n' "${netlists[@]}"
    echo tests/scan_shift_tb.sv
} > "$folder/files.f"

# Flush every chain
echo "scan: simulating, log in $folder/run.log"
status=0
timeout 1800 $simulator -f "$folder/files.f" --top scan_shift_tb "${defines[@]}" -f "$folder/plusargs.f" 2>&1 \
    | tee "$folder/run.log" || status=$?
echo "scan: $level took $((SECONDS - start)) s"
if [ $status -ne 0 ] || ! grep -qx "SCAN PASS" "$folder/run.log"; then
    echo "scan: FAIL  $level (simulator exit $status)"
    exit 1
fi
echo "scan: $level passed"
