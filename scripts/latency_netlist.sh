#!/usr/bin/env bash
# Partition latencies on the RTL and the routed netlists
#
# Usage, from the project's root:
#   scripts/latency_netlist.sh RECON_LIMIT SAD_LIMIT TOP_NETLIST PARTITION_NETLIST
# SIMULATOR holds the simulator's command, as scripts/latency.mk sets it.
set -euo pipefail

recon_limit=${1:?usage: latency_netlist.sh RECON_LIMIT SAD_LIMIT TOP_NETLIST PARTITION_NETLIST}
sad_limit=${2:?no read to SAD limit given}
top_netlist=${3:?no top netlist given}
partition_netlist=${4:?no partition netlist given}
simulator=${SIMULATOR:?SIMULATOR is not set; run this through make latency-netlist}
folder=${LATENCY_FOLDER:-build/latency_netlist}
time_limit=${LATENCY_TIME_LIMIT:-1200}

for limit in "$recon_limit" "$sad_limit" "$time_limit"; do
    if ! [[ $limit =~ ^[0-9]+$ ]]; then
        echo "latency: FAIL  $limit is not a whole number"
        exit 1
    fi
done
for file in "$top_netlist" "$partition_netlist"; do
    if [ ! -f "$file" ]; then
        echo "latency: FAIL  $file is missing"
        exit 1
    fi
done
rm -rf "$folder"
mkdir -p "$folder"

# Read one figure from a bench log, or fail
figure() {
    local log=$1 text=$2 value
    value=$(sed -n "s/^$text: \([0-9]\+\) cycles (limit [0-9]\+)\$/\1/p" "$log" 2>/dev/null)
    if [ "$(echo "$value" | wc -w)" -ne 1 ]; then
        echo "latency: FAIL  no single line '$text' in $log" >&2
        return 1
    fi
    echo "$value"
}

# Run the bench on the RTL
echo "latency: RTL"
start=$SECONDS
rtl_status=0
scripts/latency.sh "$recon_limit" "$sad_limit" || rtl_status=$?
echo "latency: RTL took $((SECONDS - start)) s"

# Generate the probes of every partition from its netlist
echo "latency: netlists $top_netlist and $partition_netlist"
start=$SECONDS
scripts/latency_probes.py "$partition_netlist" --top "$top_netlist" --scope dut --output "$folder/latency_probes.svh"

# Build the cell models
scripts/cell_models.sh "$folder" "$partition_netlist" "$top_netlist"

# List the sources
{
    echo "$folder/cells.v"
    echo "$folder/clock_gates.v"
    echo "$folder/physical.v"
    echo models/ICGx1_ASAP7_75t_L.sv
    echo models/fakeram_256x64.sv
    echo models/fakeram7_128x64.sv
    echo "$partition_netlist"
    echo "$top_netlist"
    echo tb/boomslang_model.sv
    echo tests/latency_tb.sv
} > "$folder/files.f"

# Run the bench on the netlists once for each partition, scan_en at 0
partitions=$(seq 0 7)
declare -A netlist_status
for partition in $partitions; do
    log=$folder/run_$partition.log
    echo "latency: simulating the netlists, partition $partition, log in $log"
    netlist_status[$partition]=0
    timeout "$time_limit" $simulator -f "$folder/files.f" --top latency_tb +define+LATENCY_NETLIST +incdir+"$folder" \
        +recon_limit="$recon_limit" +sad_limit="$sad_limit" +partition="$partition" 2>&1 | tee "$log" \
        || netlist_status[$partition]=$?
    if [ ${netlist_status[$partition]} -eq 124 ]; then
        echo "latency: FAIL  netlist simulation of partition $partition stopped after $time_limit s"
    fi
done
echo "latency: netlists took $((SECONDS - start)) s"

# Compare both figures of every run with the limits
failed=0
printf 'latency: %-22s %-22s %-22s\n' run "recon to readable" "read to SAD"
for run in rtl $partitions; do
    if [ $run = rtl ]; then
        name="RTL, partition 0"
        log=${LATENCY_RTL_FOLDER:-build/latency}/run.log
        status=$rtl_status
    else
        name="netlist, partition $run"
        log=$folder/run_$run.log
        status=${netlist_status[$run]}
    fi
    recon=$(figure "$log" "reconstructed row at the pin to readable") || { failed=1; recon=missing; }
    sad=$(figure "$log" "window read address to accumulated row SAD") || { failed=1; sad=missing; }
    printf 'latency: %-22s %-22s %-22s\n' "$name" "$recon (limit $recon_limit)" "$sad (limit $sad_limit)"
    if [ "$recon" = missing ] || [ "$sad" = missing ] || ((recon > recon_limit || sad > sad_limit)); then
        failed=1
    fi
    if [ "$status" -ne 0 ] || ! grep -qx "LATENCY PASS" "$log"; then
        echo "latency: FAIL  $name, bench did not pass (exit $status)"
        failed=1
    fi
done
if ((failed)); then
    echo "latency: FAIL"
    exit 1
fi
echo "latency: passed"
