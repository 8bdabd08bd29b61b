#!/usr/bin/env bash
# Continuous integration steps

set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=()

# Run one step, keep its log, count it
step() {
    local name="$1"
    shift
    echo "== $name: $*"
    local start=$SECONDS
    if "$@" >"build/ci/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "== $name passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "== $name FAILED in $((SECONDS - start)) s; last lines of build/ci/$name.log:"
        tail -n 30 "build/ci/$name.log"
    fi
    tail -n 3 "build/ci/$name.log" | sed 's/^/   /'
}

for level in search_partition boomslang; do
    step "function-$level" signoff run "signoff/$level.toml" --only lock,design,bench,coverage,mutants -j 8 --out "build/ci/signoff-$level"
done

# The ECO's patched copy of the sources, with its own bench run
step eco-tree make eco-tree
step function-boomslang_overrun signoff run signoff/boomslang_overrun.toml --only lock,design,bench -j 8 \
    --out build/ci/signoff-boomslang_overrun

# The 1.25 GHz grade's copy of the sources, with both levels' bench runs
step grade-tree make grade-tree
for level in search_partition boomslang; do
    step "function-${level}_1250mhz" signoff run "signoff/${level}_1250mhz.toml" --only lock,design,bench -j 8 \
        --out "build/ci/signoff-${level}_1250mhz"
done

# The derivative's copy of the sources, equal to the ECO's, so its bench runs are those above
step compact-tree make compact-tree-equal
for level in search_partition boomslang; do
    step "design-${level}_compact" signoff run "signoff/${level}_compact.toml" --only lock,design \
        --out "build/ci/signoff-${level}_compact"
done

step flow-partition make place-partition-ci
step equivalence-partition make equivalence-partition
step floorplan-check make check-floorplan
step early-partition make early-partition
step early-top make early-top
step latency make latency

# The derivative's partition through placement, held to its own floorplan and
# to the base's, and both levels' early runs
step flow-partition_compact make compact-place-partition-ci
step floorplan-check_compact make compact-check-floorplan
step floorplan-crossed_compact make compact-floorplan-crossed
step early-partition_compact make compact-early-partition
step early-top_compact make compact-early-top

echo
if ((failed)); then
    echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
((failed == 0))
