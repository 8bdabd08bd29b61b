#!/usr/bin/env bash
# Continuous integration steps

set -uo pipefail
cd "$(dirname "$0")/.."
rm -rf build/ci
mkdir -p build/ci

# Cores that this script may run on
cores=()
for range in $(sed -n 's/^Cpus_allowed_list:[[:space:]]*//p' /proc/self/status | tr ',' ' '); do
    cores+=($(seq "${range%-*}" "${range#*-}"))
done
budget=${#cores[@]}
if ((budget == 0)); then
    echo "ci: no cores found in /proc/self/status"
    exit 1
fi

# Steps run side by side, each after the steps that it needs, on cores of its
# own. A step's thread count is pinned in its command line, and the step is
# bound to as many cores, so the threads in flight never pass the machine's
# even where a tool starts more than it was given. The sign-off command's
# model builds are such a case.
names=()
declare -A threads needs commands state started pids held

step() {
    local name=$1
    names+=("$name")
    threads[$name]=$(($2 < budget ? $2 : budget))
    needs[$name]=$3
    shift 3
    commands[$name]="$*"
    state[$name]=waiting
}

# The kit's copy, and the patched copies of the sources: the ECO's, the
# grade's, and the derivative's, which equals the ECO's
step platform 1 "" make platform
step eco-tree 1 "" make eco-tree
step grade-tree 1 "" make grade-tree
step compact-tree 1 eco-tree make compact-tree-equal

# The top's function run with mutants and coverage, the longest step
step function-boomslang 7 "" \
    signoff run signoff/boomslang.toml --only lock,design,bench,coverage,mutants -j 7 --out build/ci/signoff-boomslang

# The partition through global placement at the flow's thread count, its
# proof and floorplan check, the derivative's partition through placement,
# held to its own floorplan and to the base's, and both tops' synthesis
step flow-partition 8 "" make THREADS=8 place-partition-ci
step equivalence-partition 4 flow-partition make THREADS=8 equivalence-partition
step floorplan-check 8 flow-partition make THREADS=8 check-floorplan
step flow-partition_compact 8 "" make THREADS=8 compact-place-partition-ci
step floorplan-check_compact 8 flow-partition_compact make THREADS=8 compact-check-floorplan
step floorplan-crossed_compact 1 "flow-partition_compact flow-partition" make THREADS=8 compact-floorplan-crossed
step synth-top 8 "" make THREADS=8 synth-top
step synth-top_compact 8 "" make THREADS=8 compact-synth-top

# The partition's function run with mutants and coverage
step function-search_partition 4 "" \
    signoff run signoff/search_partition.toml --only lock,design,bench,coverage,mutants -j 4 \
    --out build/ci/signoff-search_partition

# Early runs of every level, the tops' on their synthesis
step early-partition 2 flow-partition make THREADS=8 early-partition
step early-partition_compact 2 flow-partition_compact make THREADS=8 compact-early-partition
step early-top 2 synth-top make THREADS=8 early-top
step early-top_compact 2 synth-top_compact make THREADS=8 compact-early-top

# Bench runs of the ECO and the grade, design checks of the derivative, whose
# bench runs are the ECO's
step function-boomslang_overrun 2 eco-tree \
    signoff run signoff/boomslang_overrun.toml --only lock,design,bench -j 2 --out build/ci/signoff-boomslang_overrun
step function-search_partition_1250mhz 2 grade-tree \
    signoff run signoff/search_partition_1250mhz.toml --only lock,design,bench -j 2 \
    --out build/ci/signoff-search_partition_1250mhz
step function-boomslang_1250mhz 2 grade-tree \
    signoff run signoff/boomslang_1250mhz.toml --only lock,design,bench -j 2 --out build/ci/signoff-boomslang_1250mhz
for level in search_partition boomslang; do
    step "design-${level}_compact" 1 compact-tree \
        signoff run "signoff/${level}_compact.toml" --only lock,design --out "build/ci/signoff-${level}_compact"
done

# Latencies in simulation, whose model build takes 4 jobs
step latency 4 platform make latency

# Start a step in the background on free cores, keeping its log and time
launch() {
    local name=$1 count=${threads[$1]}
    local list
    list=$(IFS=,; echo "${free[*]:0:count}")
    free=("${free[@]:count}")
    held[$name]=$list
    echo "== $name started on cores $list: ${commands[$name]}"
    started[$name]=$SECONDS
    state[$name]=running
    taskset -c "$list" bash -c "${commands[$name]}" > "build/ci/$name.log" 2>&1 &
    pids[$!]=$name
}

# Print a step's end and count it
finish() {
    local name=$1 status=$2 seconds=$((SECONDS - started[$1]))
    free+=(${held[$name]//,/ })
    if ((status == 0)); then
        state[$name]=passed
        echo "== $name passed in $seconds s"
        tail -n 3 "build/ci/$name.log" | sed 's/^/   /'
    else
        state[$name]=failed
        echo "== $name FAILED in $seconds s; last lines of build/ci/$name.log:"
        tail -n 30 "build/ci/$name.log" | sed 's/^/   /'
    fi
    printf '%-36s %-7s %2d cores  from %5d s to %5d s  %5d s\n' "$name" "${state[$name]}" "${threads[$name]}" \
        "$((started[$name] - start))" "$((SECONDS - start))" "$seconds" >> build/ci/steps.txt
}

start=$SECONDS
free=("${cores[@]}")

# Copy the kit and patch the sources first, one after another, since the
# later steps read them and parallel makes would copy them at once
for name in platform eco-tree grade-tree compact-tree; do
    launch "$name"
    wait "$!"
    status=$?
    unset "pids[$!]"
    finish "$name" "$status"
done

# Start the ready steps in the list's order until one does not fit, so that
# no later step takes the cores that it waits for, then wait for any step to
# end
while true; do
    for name in "${names[@]}"; do
        [ "${state[$name]}" = waiting ] || continue
        ready=1
        for need in ${needs[$name]}; do
            case ${state[$need]} in
                passed) ;;
                failed | skipped)
                    state[$name]=skipped
                    echo "== $name FAILED: not run, since $need did not pass"
                    printf '%-36s %-7s since %s did not pass\n' "$name" skipped "$need" >> build/ci/steps.txt
                    ready=0
                    break
                    ;;
                *) ready=0 ;;
            esac
        done
        ((ready)) || continue
        if ((threads[$name] > ${#free[@]})); then
            break
        fi
        launch "$name"
    done
    ((${#pids[@]})) || break
    wait -n -p ended "${!pids[@]}"
    status=$?
    name=${pids[$ended]}
    unset "pids[$ended]"
    finish "$name" "$status"
done

# Count the steps; one that never started fails too
passed=0
failed=()
for name in "${names[@]}"; do
    if [ "${state[$name]}" = passed ]; then
        passed=$((passed + 1))
    else
        failed+=("$name")
    fi
done
echo
echo "ci: $((SECONDS - start)) s on $budget cores"
if ((${#failed[@]})); then
    echo "failed steps: ${failed[*]}"
fi
echo "$passed passed, ${#failed[@]} failed"
((${#failed[@]} == 0))
