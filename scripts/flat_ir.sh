#!/usr/bin/env bash
# Flat static IR drop across both levels
#
# Usage, from the project's root: scripts/flat_ir.sh OUT_DIR TOP_DEF PARTITION_DEF
# scripts/flat_ir.mk sets the rest.
set -euo pipefail

out=${1:?usage: flat_ir.sh OUT_DIR TOP_DEF PARTITION_DEF}
top_def=${2:?usage: flat_ir.sh OUT_DIR TOP_DEF PARTITION_DEF}
partition_def=${3:?usage: flat_ir.sh OUT_DIR TOP_DEF PARTITION_DEF}
: "${PLATFORM_DIR:?PLATFORM_DIR is not set}" "${TECH_LEF:?TECH_LEF is not set}"
: "${CELL_LEFS:?CELL_LEFS is not set}" "${MACRO_LEFS:?MACRO_LEFS is not set}"
: "${FLAT_IR_TOP_POWER:?}" "${FLAT_IR_PARTITION_POWER:?}" "${FLAT_IR_PARTITION_LEF:?}"
: "${FLAT_IR_UNITS_LIB:?}" "${FLAT_IR_THREADS:?}" "${FLAT_IR_TIMEOUT:?}" "${FLAT_IR_SRAM_MW:?}"
export FLAT_IR_DIR=$out FLAT_IR_SUPPLY=${FLAT_IR_SUPPLY:?} FLAT_IR_CELL_LIMIT=${FLAT_IR_CELL_LIMIT:?}
export FLAT_IR_PIN_LIMIT=${FLAT_IR_PIN_LIMIT:?} FLAT_IR_UNITS_LIB

fail() {
    echo "flat_ir: FAIL  $*" >&2
    exit 1
}

# Check the tools and inputs
for tool in python3 openroad timeout /usr/bin/time; do
    command -v "$tool" > /dev/null || fail "$tool is not installed"
done
sources=${FLAT_IR_SOURCES:-signoff/boomslang.feed.toml}
for file in "$top_def" "$partition_def" "$FLAT_IR_TOP_POWER" "$FLAT_IR_PARTITION_POWER" "$FLAT_IR_PARTITION_LEF" \
    "$FLAT_IR_UNITS_LIB" "$PLATFORM_DIR/setRC.tcl" $TECH_LEF $CELL_LEFS $MACRO_LEFS "$sources" \
    signoff/search_partition.limits.toml scripts/flat_ir_merge.py scripts/flat_ir.tcl; do
    [ -f "$file" ] || fail "missing input $file"
done
rm -rf "$out"
mkdir -p "$out"
echo "flat_ir: top $top_def, partition $partition_def"

# Note each file that the merge and the session read, with its hash
# The record is kept beside the report once the session has given a verdict.
record() {
    local role=$1 file
    shift
    for file in "$@"; do
        printf '%s %s\n' "$role" "$(sha256sum "$file")" >> "$out/inputs.partial"
    done
}
record top-def "$top_def"
record partition-def "$partition_def"
record top-power "$FLAT_IR_TOP_POWER"
record partition-power "$FLAT_IR_PARTITION_POWER"
record partition-lef "$FLAT_IR_PARTITION_LEF"
record lef $TECH_LEF $CELL_LEFS $MACRO_LEFS
record units-library "$FLAT_IR_UNITS_LIB"
record rc-settings "$PLATFORM_DIR/setRC.tcl"
record sources "$sources"
record macro-power signoff/search_partition.limits.toml
record script scripts/flat_ir_merge.py scripts/flat_ir.tcl

# Merge the partitions into the top
lef_arguments=()
for lef in $TECH_LEF $CELL_LEFS $MACRO_LEFS "$FLAT_IR_PARTITION_LEF"; do
    lef_arguments+=(--lef "$lef")
done
python3 scripts/flat_ir_merge.py --top-def "$top_def" --partition-def "$partition_def" \
    --top-power "$FLAT_IR_TOP_POWER" --partition-power "$FLAT_IR_PARTITION_POWER" "${lef_arguments[@]}" \
    --sources "$sources" --macro-power signoff/search_partition.limits.toml \
    --sram-mw $FLAT_IR_SRAM_MW --out "$out" \
    || fail "merge of the layouts"

# Solve both rails
echo "flat_ir: solving both rails with $FLAT_IR_THREADS threads, see $out/flat_ir.log"
status=0
timeout "$FLAT_IR_TIMEOUT" /usr/bin/time -f "%e %M" -o "$out/usage.txt" \
    openroad -no_splash -exit -threads "$FLAT_IR_THREADS" -log "$out/flat_ir.log" scripts/flat_ir.tcl \
    > "$out/session.txt" 2>&1 || status=$?
grep "^flat_ir:" "$out/session.txt" || true
if [ "$status" -eq 124 ]; then
    fail "the session ran past $FLAT_IR_TIMEOUT"
fi
read -r seconds kilobytes < <(tail -n 1 "$out/usage.txt") || fail "no run time in $out/usage.txt"
echo "flat_ir: session took $seconds s, peak memory $(( kilobytes / 1024 )) MB" | tee -a "$out/flat_ir.rpt"

# Fail on any solver error or warning, such as disconnected shapes
if grep -E "^\[(ERROR|WARNING) PSM|^\[ERROR" "$out/session.txt" > "$out/problems.txt"; then
    head -5 "$out/problems.txt"
    fail "the solver reported $(wc -l < "$out/problems.txt") errors or warnings, see $out/problems.txt"
fi
grep -q "^flat IR drop: " "$out/flat_ir.rpt" 2> /dev/null || fail "the session wrote no verdict (exit $status)"
mv "$out/inputs.partial" "$out/inputs.sha256"
echo "flat_ir: $(wc -l < "$out/inputs.sha256") files read, with their hashes in $out/inputs.sha256"
[ "$status" -eq 0 ] || fail "flat IR drop above a limit or the session failed (exit $status), see $out/flat_ir.rpt"
echo "flat_ir: pass, report in $out/flat_ir.rpt"
