#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

export FLOW_HOME="${FLOW_HOME:-/opt/orfs/flow}"
export TMPDIR=/tmp

passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local start=$SECONDS
    echo "=== $name"
    if "$@"; then
        passed=$((passed + 1))
        echo "--- $name: passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "--- $name: FAILED in $((SECONDS - start)) s"
    fi
}

# MODEL
step "reference model" python3 model/test_model.py

# SOURCES AND BENCH
step "tile sources and bench" signoff run signoff/pdec_tile.toml --only lock,design,bench
step "top sources and bench" signoff run signoff/pdec_top.toml --only lock,design,bench

# MUTANTS AND COVERAGE
# They are judged once every run of the bench passes on the RTL, since a failing run catches every mutant.
bench_passed() {
    python3 -c 'import json, sys; sys.exit(json.load(open(sys.argv[1]))["checks"]["bench"]["status"] != "pass")' \
        "build/signoff/$1/report.json" 2> /dev/null
}
for level in pdec_tile pdec_top; do
    if bench_passed $level; then
        step "$level mutants and coverage" signoff run signoff/$level.toml --only mutants,coverage \
            --out build/signoff/$level.mutants
    else
        echo "=== $level mutants and coverage: not judged while the bench fails"
    fi
done

# TILE THROUGH PLACEMENT
step "tile synthesis" make synth-tile
step "tile placement" make place-tile
step "placed tile against the RTL" make eq-tile-placed
step "reset check, four states" make reset-check-rtl reset-check-netlist reset-check-placed
step "tile views" make views-tile
step "floorplan check" make check-floorplan

# EARLY SIGN-OFF
step "top synthesis" make synth-top
step "top against the RTL" make eq-top
step "tile early sign-off" make early-tile
step "top early sign-off" make early-top

echo
if ((failed)); then
    echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
((failed == 0))
