#!/usr/bin/env bash
# Flat timing across the hierarchy, every mode at both corners
#
# Usage, from the project's root: scripts/flat_timing.sh [extracted|estimated]
# TIMER holds the timer's command, SLOW_LIBS and FAST_LIBS the cells' and
# SRAMs' Liberty of each corner, as scripts/checks.mk sets them. Estimated
# parasitics stand in for a level that has no extracted SPEF yet, as a trial
# only.
set -euo pipefail

parasitics=${1:-extracted}
timer=${TIMER:?TIMER is not set; run this through make flat-timing}
: "${SLOW_LIBS:?SLOW_LIBS is not set}" "${FAST_LIBS:?FAST_LIBS is not set}"
export PLATFORM_DIR=${PLATFORM_DIR:-build/platform/asap7}
top_name=${FLAT_TOP_NAME:-boomslang}
partition_name=${FLAT_PARTITION_NAME:-search_partition}
sdc_name=${FLAT_SDC_NAME:-boomslang}
folder=${CHECKS_DIR:-build/checks}/flat_$parasitics${FLAT_TOP_NAME:+_$FLAT_TOP_NAME}
start=$SECONDS
case $parasitics in
    extracted|estimated) ;;
    *)
        echo "flat: unknown parasitics mode $parasitics" >&2
        exit 1
        ;;
esac
rm -rf "$folder"
mkdir -p "$folder"

# Find a level's final netlist and SPEF of each corner
# The files are the level's sign-off run's, and scripts/signed_files.py fails
# where the run's copies differ from the layout. The estimated mode is a trial
# on a layout in progress: a level without a matching run takes the last stage
# of its current layout, with its final files where that is the final stage,
# else with parasitics estimated on that stage if it is placed.
# FLAT_TOP_NAME names another build of the top, such as an ECO's or a speed
# grade's, FLAT_PARTITION_NAME another build of the partition, and
# FLAT_SDC_NAME the top's constraints.
find_level() {
    local name=$1 role=$2 level_dir=build/$1 run_dir=build/signoff/$1 stem=${1##*/} files last flow_level=search_partition
    [ "$role" = partition ] || flow_level=boomslang
    netlist= slow_spef= fast_spef= database=
    if [ "$parasitics" = extracted ]; then
        files=$(scripts/signed_files.py "$run_dir" "$level_dir" netlist spef-ss spef-ff) || {
            echo "flat: FAIL  no files of $name from $run_dir"
            exit 1
        }
        { read -r netlist; read -r slow_spef; read -r fast_spef; } <<< "$files"
    elif files=$(scripts/signed_files.py "$run_dir" "$level_dir" netlist spef-ss spef-ff 2> /dev/null); then
        { read -r netlist; read -r slow_spef; read -r fast_spef; } <<< "$files"
    else
        # Find the last stage built from the present database of the one before
        last=$(scripts/current_stage.py "$level_dir") || {
            echo "flat: FAIL  $name has no matching sign-off run and no current stage"
            exit 1
        }
        database=$last
        case $last in
            */final.odb)
                netlist=$level_dir/final.v
                slow_spef=$level_dir/final.spef
                fast_spef=$slow_spef
                ;;
            */[4-9]_*)
                netlist=${last%.odb}.v
                slow_spef=$folder/${stem}_estimated.spef
                fast_spef=$slow_spef
                echo "flat: estimating the parasitics of $last"
                LEVEL=$flow_level ESTIMATE_DB=$last ESTIMATE_SPEF=$slow_spef \
                    $timer -log "$folder/${stem}_estimate.log" scripts/flat_estimate.tcl > /dev/null || {
                    echo "flat: FAIL  estimate of $name, see $folder/${stem}_estimate.log"
                    exit 1
                }
                ;;
            *)
                echo "flat: FAIL  the current layout of $name ends at $last, before placement"
                exit 1
                ;;
        esac
    fi
    echo "flat: $name from $netlist, $slow_spef and $fast_spef"

    # Note each file with its hash
    record "$role-netlist" "$netlist"
    record "$role-spef-ss" "$slow_spef"
    record "$role-spef-ff" "$fast_spef"
    [ -z "$database" ] || record "$role-database" "$database"
}

# Add a file that the sessions read to the run's record
# The record is moved beside the reports once every session has finished.
record() {
    local role=$1 file
    shift
    for file in "$@"; do
        [ -f "$file" ] || {
            echo "flat: FAIL  missing $file"
            exit 1
        }
        printf '%s %s\n' "$role" "$(sha256sum "$file")" >> "$folder/inputs.partial"
    done
}
find_level "$partition_name" partition
partition_netlist=$netlist partition_slow=$slow_spef partition_fast=$fast_spef
find_level "$top_name" top
top_netlist=$netlist top_slow=$slow_spef top_fast=$fast_spef
record sdc-func "constraints/${sdc_name}_func.sdc"
record sdc-shift "constraints/${sdc_name}_shift.sdc"
record library-ss $SLOW_LIBS
record library-ff $FAST_LIBS
record script scripts/flat_timing.tcl

# Time each mode and corner in a session of its own, side by side
pids=()
for mode in func shift; do
    for corner in ss ff; do
        if [ $corner = ss ]; then
            libs=$SLOW_LIBS top_spef=$top_slow partition_spef=$partition_slow
        else
            libs=$FAST_LIBS top_spef=$top_fast partition_spef=$partition_fast
        fi
        FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_PARASITICS=$parasitics FLAT_SDC=constraints/${sdc_name}_$mode.sdc \
        FLAT_LIBS=$libs FLAT_TOP_NETLIST=$top_netlist FLAT_TOP_SPEF=$top_spef \
        FLAT_PARTITION_NETLIST=$partition_netlist FLAT_PARTITION_SPEF=$partition_spef \
        FLAT_REPORT=$folder/${mode}_$corner \
            timeout 1800 $timer -log "$folder/${mode}_$corner.log" scripts/flat_timing.tcl > /dev/null 2>&1 &
        pids+=($!)
        echo "flat: timing $mode at $corner, log in $folder/${mode}_$corner.log"
    done
done
status=0
for pid in "${pids[@]}"; do
    wait "$pid" || status=1
done

# Collect the worst slacks
failures=0
for mode in func shift; do
    for corner in ss ff; do
        run=$folder/${mode}_$corner
        grep -h '^flat: ' "$run.log" | grep -v '^flat: \(mode\|linked\|timing\)' || true
        if [ ! -f "$run.summary" ] || [ "$(grep -c '^flat: pass' "$run.summary")" -ne 2 ] \
            || ! grep -qx "flat: $mode passed" "$run.log"; then
            failures=$((failures + 1))
        fi
    done
done
cat "$folder"/*.summary > "$folder/summary.txt" 2>/dev/null || true

# Keep the record of the files read once all four sessions have reported
complete=1
for mode in func shift; do
    for corner in ss ff; do
        summary=$folder/${mode}_$corner.summary
        [ -f "$summary" ] && [ "$(grep -c '^flat: \(pass\|FAIL\) ' "$summary")" -eq 2 ] || complete=0
    done
done
if [ $complete -eq 1 ]; then
    mv "$folder/inputs.partial" "$folder/inputs.sha256"
    echo "flat: $(wc -l < "$folder/inputs.sha256") files read, with their hashes in $folder/inputs.sha256"
else
    echo "flat: no record of the files read, since a session did not report"
fi
echo "flat: $parasitics parasitics, worst paths in $folder/*.rpt, took $((SECONDS - start)) s"
if [ $failures -gt 0 ] || [ $status -ne 0 ]; then
    echo "flat: FAIL  $failures of 4 mode and corner runs"
    exit 1
fi
echo "flat: passed"
