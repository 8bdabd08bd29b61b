#!/usr/bin/env bash
# Hand-off load check
set -euo pipefail

handoff=${1:-build/handoff}
: "${SLOW_CELL_LIBS:?SLOW_CELL_LIBS is not set; run this through make handoff-check}"
: "${FAST_CELL_LIBS:?FAST_CELL_LIBS is not set}" "${TYPICAL_CELL_LIBS:?TYPICAL_CELL_LIBS is not set}"
: "${TECH_LEF:?TECH_LEF is not set}" "${CELL_LEFS:?CELL_LEFS is not set}"
: "${TOP_SIZE:?TOP_SIZE is not set}" "${PARTITION_SIZE:?PARTITION_SIZE is not set}"
python=${PYTHON_EXE:-python3}
work=${handoff%/}_check
partition=$handoff/search_partition
top=$handoff/boomslang
start=$SECONDS
echo "check-handoff: checking $handoff, logs in $work"
rm -rf "$work"
mkdir -p "$work"

# Stop at the first command that is missing
for command in sta openroad "$python"; do
    command -v "$command" > /dev/null || { echo "check-handoff: FAIL  $command is not on PATH"; exit 1; }
done

# Every view that the integration reads must be there
missing=0
for level in search_partition boomslang; do
    for file in $level.gds $level.lef $level.v ${level}_ss.lib ${level}_ff.lib ${level}_tt.lib \
        ${level}_ss.spef ${level}_ff.spef ${level}_tt.spef ${level}_func.sdc ${level}_shift.sdc \
        timing/func_ss_setup.rpt timing/func_ss_hold.rpt timing/func_ff_hold.rpt \
        timing/shift_ss_setup.rpt timing/shift_ss_hold.rpt timing/shift_ff_hold.rpt \
        power/power_summary.txt ir/VDD.log ir/VSS.log ir/VDD_drop.png ir/VSS_drop.png; do
        if [ ! -s "$handoff/$level/$file" ]; then
            echo "check-handoff: FAIL  missing or empty $handoff/$level/$file"
            missing=$((missing + 1))
        fi
    done
done
for file in flat_timing/summary.txt MANIFEST.txt; do
    if [ ! -s "$handoff/$file" ]; then
        echo "check-handoff: FAIL  missing or empty $handoff/$file"
        missing=$((missing + 1))
    fi
done
if [ $missing -gt 0 ]; then
    echo "check-handoff: FAIL  $missing files missing"
    exit 1
fi
echo "check-handoff: all views present"

# Compare the manifest with the files
"$python" scripts/check_handoff.py manifest "$handoff"

# Check the abstracts and the layouts
"$python" scripts/check_handoff.py abstract "$partition/search_partition.lef" --macro search_partition --size $PARTITION_SIZE
"$python" scripts/check_handoff.py abstract "$top/boomslang.lef" --macro boomslang --size $TOP_SIZE
"$python" scripts/check_handoff.py gds "$partition/search_partition.gds" --top search_partition \
    --size $PARTITION_SIZE --partition-size $PARTITION_SIZE
"$python" scripts/check_handoff.py gds "$top/boomslang.gds" --top boomslang \
    --size $TOP_SIZE --partition-size $PARTITION_SIZE --instances 8

# Run one tool session and show its check lines
# $1: name, then the command
run_session() {
    local name=$1 status=0
    shift
    timeout 900 "$@" > "$work/$name.log" 2>&1 || status=$?
    grep '^check-handoff: ' "$work/$name.log" || true
    if [ $status -ne 0 ]; then
        echo "check-handoff: FAIL  $name ended with $status, see $work/$name.log"
        exit 1
    fi
}

# Load each abstract with its models, and link the top's netlist against the partition's
CHECK_MACRO=search_partition CHECK_MACRO_SIZE="$(printf '%.3f x %.3f' $PARTITION_SIZE)" CHECK_LOG_DIR=$work \
CHECK_LIBS="$SLOW_CELL_LIBS" CHECK_MACRO_LEF=$partition/search_partition.lef \
CHECK_MACRO_LIBS="$partition/search_partition_ss.lib $partition/search_partition_ff.lib $partition/search_partition_tt.lib" \
CHECK_NETLIST=$top/boomslang.v CHECK_NETLIST_TOP=boomslang CHECK_INSTANCES=8 \
    run_session abstract_search_partition openroad -no_splash -exit -threads 1 scripts/handoff_lef.tcl
CHECK_MACRO=boomslang CHECK_MACRO_SIZE="$(printf '%.3f x %.3f' $TOP_SIZE)" CHECK_LOG_DIR=$work \
CHECK_LIBS="$SLOW_CELL_LIBS" CHECK_MACRO_LEF=$top/boomslang.lef \
CHECK_MACRO_LIBS="$top/boomslang_ss.lib $top/boomslang_ff.lib $top/boomslang_tt.lib" \
    run_session abstract_boomslang openroad -no_splash -exit -threads 1 scripts/handoff_lef.tcl
for macro in search_partition boomslang; do
    grep -qx "check-handoff: abstract of $macro done" "$work/abstract_$macro.log" \
        || { echo "check-handoff: FAIL  the abstract session of $macro did not finish"; exit 1; }
done

# Time the top with the partition's model at each corner
for corner in ss ff tt; do
    case $corner in
        ss) libs=$SLOW_CELL_LIBS ;;
        ff) libs=$FAST_CELL_LIBS ;;
        tt) libs=$TYPICAL_CELL_LIBS ;;
    esac
    CHECK_CORNER=$corner CHECK_LOG_DIR=$work CHECK_LIBS="$libs" CHECK_PARTITION_LIB=$partition/search_partition_$corner.lib \
    CHECK_NETLIST=$top/boomslang.v CHECK_SPEF=$top/boomslang_$corner.spef CHECK_SDC=$top/boomslang_func.sdc \
        run_session timer_$corner sta -no_splash -exit scripts/check_handoff.tcl
    grep -qx "check-handoff: timer at $corner done" "$work/timer_$corner.log" \
        || { echo "check-handoff: FAIL  the timer session at $corner did not finish"; exit 1; }
done

echo "check-handoff: passed in $((SECONDS - start)) s"
