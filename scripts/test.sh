#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

export FLOW_HOME="${FLOW_HOME:-/opt/orfs/flow}"
export TMPDIR=/tmp

# Four lanes run side by side: each level's bench with its mutants and coverage, the model with the
# flow through placement, and the bench on release 1.2's patched RTL. Each lane keeps its own log and list of results, printed in order at the end.
lanes=$(mktemp -d)

step() {
    local lane=$1
    local name=$2
    shift 2
    local start=$SECONDS
    echo "=== $name"
    if "$@"; then
        echo "--- $name: passed in $((SECONDS - start)) s"
        echo "$name: passed in $((SECONDS - start)) s" >&3
        echo "passed $name" >> "$lanes/$lane.results"
        return 0
    fi
    echo "--- $name: FAILED in $((SECONDS - start)) s"
    echo "$name: FAILED in $((SECONDS - start)) s" >&3
    echo "failed $name" >> "$lanes/$lane.results"
    return 1
}

# MUTANTS AND COVERAGE
# They run beside the bench but are judged only once every run of the bench passes on the RTL,
# since a failing run catches every mutant.
bench_passed() {
    python3 -c 'import json, sys; sys.exit(json.load(open(sys.argv[1]))["checks"]["bench"]["status"] != "pass")' \
        "build/signoff/$1.bench/report.json" 2> /dev/null
}

level_lane() {
    local level=$1
    local mutants_log=$lanes/$level.mutants.log
    (
        started=$SECONDS
        signoff run signoff/$level.toml --only mutants,coverage --out build/signoff/$level.mutants
        status=$?
        echo "(ran beside the bench for $((SECONDS - started)) s)"
        exit $status
    ) > "$mutants_log" 2>&1 &
    local mutants_pid=$!

    # Each run has its own --out, because sign-off empties its folder first, and on a built tree
    # build/signoff/LEVEL holds the parasitics that the flat-timing and clock-tree checks read.
    step $level "$level sources and bench" signoff run signoff/$level.toml --only lock,design,bench \
        --out build/signoff/$level.bench
    wait $mutants_pid
    local mutants_status=$?
    if bench_passed $level; then
        step $level "$level mutants and coverage" bash -c 'cat "$1"; exit "$2"' - "$mutants_log" "$mutants_status"
    else
        echo "=== $level mutants and coverage: not judged while the bench fails"
        echo "failed $level mutants and coverage (not judged)" >> "$lanes/$level.results"
    fi
}

# MODEL AND FLOW
flow_lane() {
    step flow "reference model" python3 model/test_model.py

    # Tile through placement
    step flow "tile synthesis" make synth-tile
    step flow "tile placement" make place-tile
    step flow "placed tile against the RTL" make eq-tile-placed
    step flow "reset check, four states" make reset-check-rtl reset-check-netlist reset-check-placed
    step flow "tile views" make views-tile
    step flow "floorplan check" make check-floorplan

    # Early sign-off
    step flow "top synthesis" make synth-top
    step flow "top against the RTL" make eq-top
    step flow "patched top synthesis" make synth-eco2
    step flow "patched top against the patched RTL" make eq-eco2
    step flow "tile early sign-off" make early-tile
    step flow "top early sign-off" make early-top
}

# RELEASE 1.2
# The bench, as it was released, on the RTL and testbench with the ECOs' patches.
eco_lane() {
    step eco "ECO patches on a copy of the RTL and testbench" make eco2-rtl
    step eco "pdec_top_eco2 sources and bench" signoff run signoff/pdec_top_eco2.toml --only lock,design,bench \
        --out build/signoff/pdec_top_eco2.bench
}

# LANES
# Each step's verdict also goes to the terminal as it comes.
exec 3>&1
mkdir -p build
start=$SECONDS
(level_lane pdec_tile; touch "$lanes/pdec_tile.ended") > "$lanes/pdec_tile.log" 2>&1 &
tile_pid=$!
(level_lane pdec_top; touch "$lanes/pdec_top.ended") > "$lanes/pdec_top.log" 2>&1 &
top_pid=$!
(flow_lane; touch "$lanes/flow.ended") > "$lanes/flow.log" 2>&1 &
flow_pid=$!
(eco_lane; touch "$lanes/eco.ended") > "$lanes/eco.log" 2>&1 &
eco_pid=$!

# A lane that stops before its last step counts as a failure, besides any step that failed in it.
passed=0
failed=0
failures=()
for lane in flow:$flow_pid pdec_tile:$tile_pid pdec_top:$top_pid eco:$eco_pid; do
    name=${lane%%:*}
    wait "${lane#*:}"
    status=$?
    echo
    echo "##### lane $name"
    cat "$lanes/$name.log"
    if [[ ! -e $lanes/$name.ended ]]; then
        failed=$((failed + 1))
        failures+=("lane $name stopped early (status $status)")
    fi
    [[ -e $lanes/$name.results ]] || continue
    while read -r verdict step_name; do
        if [[ $verdict == passed ]]; then
            passed=$((passed + 1))
        else
            failed=$((failed + 1))
            failures+=("$step_name")
        fi
    done < "$lanes/$name.results"
done

echo
echo "all lanes ended after $((SECONDS - start)) s"
if ((failed)); then
    printf 'failed: %s\n' "${failures[@]}"
fi
echo "$passed passed, $failed failed"
((failed == 0))
