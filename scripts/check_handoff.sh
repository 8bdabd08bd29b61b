#!/usr/bin/env bash
# Hand-off load check
set -euo pipefail

handoff=${1:-build/handoff}
: "${SLOW_CELL_LIBS:?SLOW_CELL_LIBS is not set; run this through make handoff-check}"
: "${FAST_CELL_LIBS:?FAST_CELL_LIBS is not set}" "${TYPICAL_CELL_LIBS:?TYPICAL_CELL_LIBS is not set}"
: "${TECH_LEF:?TECH_LEF is not set}" "${CELL_LEFS:?CELL_LEFS is not set}"
: "${TOP_SIZE:?TOP_SIZE is not set}" "${PARTITION_SIZE:?PARTITION_SIZE is not set}"
: "${PARTITION_LIBS:?PARTITION_LIBS is not set}" "${FEED_MAP:?FEED_MAP is not set}"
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
        ${level}_func_written.sdc ${level}_shift_written.sdc \
        timing/func_ss_setup.rpt timing/func_ss_hold.rpt timing/func_ff_hold.rpt \
        timing/shift_ss_setup.rpt timing/shift_ss_hold.rpt timing/shift_ff_hold.rpt \
        power/power_summary.txt ir/VDD.log ir/VSS.log ir/VDD_drop.png ir/VSS_drop.png; do
        if [ ! -s "$handoff/$level/$file" ]; then
            echo "check-handoff: FAIL  missing or empty $handoff/$level/$file"
            missing=$((missing + 1))
        fi
    done
done
for file in flat_timing/summary.txt flat_timing/inputs.sha256 flat_ir/flat_ir.rpt flat_ir/inputs.sha256 MANIFEST.txt; do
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
if [ ! -s "$FEED_MAP" ]; then
    echo "check-handoff: FAIL  missing or empty $FEED_MAP"
    exit 1
fi

# Compare the manifest with the files
"$python" scripts/check_handoff.py manifest "$handoff"

# Check the abstracts and their supply pins, going on past a failure
# The layout checks below still run, so that one run shows every fault.
failures=()
"$python" scripts/check_handoff.py abstract "$partition/search_partition.lef" --macro search_partition \
    --size $PARTITION_SIZE --pin-layer M6 --pins-per-stripe 9 || failures+=("partition abstract")
"$python" scripts/check_handoff.py abstract "$top/boomslang.lef" --macro boomslang \
    --size $TOP_SIZE --pin-layer M9 --feed-map "$FEED_MAP" --strap-width 2 || failures+=("top abstract")

# Run an abstract check that must fail on a bad copy, and fail if it passes
# $1: what was changed, $2: text that the failure must show, then the command
expect_failure() {
    local change=$1 reason=$2 output status=0
    shift 2
    output=$("$@" 2>&1) || status=$?
    if [ $status -eq 0 ]; then
        echo "check-handoff: FAIL  the abstract check passed a copy with $change"
        failures+=("passed with $change")
    elif ! grep -q -- "$reason" <<< "$output"; then
        echo "check-handoff: FAIL  the abstract check failed on a copy with $change, but not on '$reason':"
        echo "$output"
        failures+=("failed elsewhere with $change")
    else
        echo "check-handoff: as expected, a copy with $change fails: $(grep -m 1 FAIL <<< "$output")"
    fi
}

# Drop the obstruction of one layer from a copy of an abstract
# $1: layer, $2: abstract, $3: copy
drop_obstruction() {
    awk -v layer="$1" '$1 == "OBS" { obstruction = 1 }
        obstruction && $1 == "LAYER" { skip = ($2 == layer); dropped += skip }
        obstruction && $1 != "LAYER" && $1 != "RECT" { skip = 0 }
        !skip { print } END { exit !dropped }' "$2" > "$3" \
        || { echo "check-handoff: FAIL  no $1 obstruction to drop in $2"; exit 1; }
}

# Move one VSS pin shape of the partition by 0.1 um in a copy of its abstract
awk '/^  PIN VSS/ { pin = 1 } /^  END VSS/ { pin = 0 }
    pin && !moved && $1 == "RECT" { $2 += 0.1; $4 += 0.1; $0 = "        " $0; moved = 1 }
    { print } END { exit !moved }' "$partition/search_partition.lef" > "$work/search_partition_moved.lef" \
    || { echo "check-handoff: FAIL  no VSS pin shape to move in $partition/search_partition.lef"; exit 1; }
expect_failure "one VSS pin shape moved" "VSS stripe at y = [0-9.]* um of .* has pins at x" \
    "$python" scripts/check_handoff.py abstract "$work/search_partition_moved.lef" --macro search_partition \
    --size $PARTITION_SIZE --pin-layer M6 --pins-per-stripe 9
drop_obstruction M6 "$partition/search_partition.lef" "$work/search_partition_open.lef"
expect_failure "no M6 obstruction" "has no M6 obstruction" \
    "$python" scripts/check_handoff.py abstract "$work/search_partition_open.lef" --macro search_partition \
    --size $PARTITION_SIZE --pin-layer M6 --pins-per-stripe 9

# Leave the last bump out of a copy of the feed map
head -n -1 "$FEED_MAP" > "$work/feed_map_short.csv"
expect_failure "one bump left out of the feed map" " 1 of [0-9]* pin shapes with no bump" \
    "$python" scripts/check_handoff.py abstract "$top/boomslang.lef" --macro boomslang \
    --size $TOP_SIZE --pin-layer M9 --feed-map "$work/feed_map_short.csv" --strap-width 2
drop_obstruction M9 "$top/boomslang.lef" "$work/boomslang_open.lef"
expect_failure "no M9 obstruction" "has no M9 obstruction" \
    "$python" scripts/check_handoff.py abstract "$work/boomslang_open.lef" --macro boomslang \
    --size $TOP_SIZE --pin-layer M9 --feed-map "$FEED_MAP" --strap-width 2

# Check the layouts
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

# Read each written SDC back alone on its level's netlist at the slow corner
for level in search_partition boomslang; do
    if [ $level = search_partition ]; then
        libs=$PARTITION_LIBS partition_lib= clocks=core_clk
    else
        libs=$SLOW_CELL_LIBS partition_lib=$partition/search_partition_ss.lib clocks="core_clk ring_clk"
    fi
    for mode in func shift; do
        CHECK_NAME=sdc_${level}_$mode CHECK_LEVEL=$level CHECK_LOG_DIR=$work CHECK_LIBS="$libs" \
        CHECK_PARTITION_LIB=$partition_lib CHECK_NETLIST=$handoff/$level/$level.v CHECK_CLOCKS="$clocks" \
        CHECK_WRITTEN_SDC=$handoff/$level/${level}_${mode}_written.sdc \
            run_session sdc_${level}_$mode sta -no_splash -exit scripts/check_handoff.tcl
        grep -qx "check-handoff: timer session sdc_${level}_$mode done" "$work/sdc_${level}_$mode.log" \
            || { echo "check-handoff: FAIL  the read-back of $level $mode did not finish"; exit 1; }
    done
done

# Rename the port of the first output delay in a copy of the partition's SDC
# The read-back must fail on it, and on that port.
written=$partition/search_partition_func_written.sdc
broken=$work/search_partition_func_renamed.sdc
port=$(grep -m 1 -o '^set_output_delay .*\[get_ports {[^}]*}\]' "$written" | sed 's/.*\[get_ports {\([^}]*\)}\]$/\1/') \
    || { echo "check-handoff: FAIL  no output delay on a port in $written"; exit 1; }
awk -v port="{$port}" -v renamed="{${port}_renamed}" '
    !done && /^set_output_delay/ && (at = index($0, port)) { $0 = substr($0, 1, at - 1) renamed substr($0, at + length(port)); done = 1 }
    { print } END { exit !done }' "$written" > "$broken"
echo "check-handoff: reading $broken, with $port renamed ${port}_renamed"
status=0
CHECK_NAME=sdc_renamed CHECK_LEVEL=search_partition CHECK_LOG_DIR=$work CHECK_LIBS="$PARTITION_LIBS" \
CHECK_NETLIST=$partition/search_partition.v CHECK_CLOCKS=core_clk CHECK_WRITTEN_SDC=$broken \
    timeout 900 sta -no_splash -exit scripts/check_handoff.tcl > "$work/sdc_renamed.log" 2>&1 || status=$?
if [ $status -eq 0 ]; then
    echo "check-handoff: FAIL  the read-back passed $broken"
    exit 1
fi
grep -F -q "${port}_renamed" "$work/sdc_renamed.log" && grep -q '^check-handoff: FAIL  written_sdc in sdc_renamed' "$work/sdc_renamed.log" \
    || { echo "check-handoff: FAIL  the read-back of $broken ended with $status, not on ${port}_renamed; see $work/sdc_renamed.log"; exit 1; }
echo "check-handoff: as expected, the read-back fails on $broken:"
grep -F -m 1 "${port}_renamed" "$work/sdc_renamed.log"

# Time the top with the partition's model at each corner
for corner in ss ff tt; do
    case $corner in
        ss) libs=$SLOW_CELL_LIBS ;;
        ff) libs=$FAST_CELL_LIBS ;;
        tt) libs=$TYPICAL_CELL_LIBS ;;
    esac
    CHECK_NAME=timer_$corner CHECK_LEVEL=boomslang CHECK_CORNER=$corner CHECK_LOG_DIR=$work CHECK_LIBS="$libs" \
    CHECK_PARTITION_LIB=$partition/search_partition_$corner.lib CHECK_NETLIST=$top/boomslang.v \
    CHECK_SPEF=$top/boomslang_$corner.spef CHECK_SDC=$top/boomslang_func.sdc \
        run_session timer_$corner sta -no_splash -exit scripts/check_handoff.tcl
    grep -qx "check-handoff: timer session timer_$corner done" "$work/timer_$corner.log" \
        || { echo "check-handoff: FAIL  the timer session at $corner did not finish"; exit 1; }
done

if [ ${#failures[@]} -gt 0 ]; then
    printf -v listed '%s, ' "${failures[@]}"
    echo "check-handoff: FAIL  ${#failures[@]} checks failed: ${listed%, }"
    exit 1
fi
echo "check-handoff: passed in $((SECONDS - start)) s"
