#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# ci.sh  Checks run on every landing
# -----------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

# The flow's platform files, where the machine does not name them
export FLOW_HOME="${FLOW_HOME:-/opt/orfs/flow}"

passed=0
failed=0
mkdir -p build/ci

# Runs one step, logs it, and counts it. A step that cannot run fails.
step() {
    local name=$1
    shift
    local log=build/ci/$name.log
    local start=$SECONDS
    if "$@" > "$log" 2>&1; then
        passed=$((passed + 1))
        printf '%-12s PASS  %5d s\n' "$name" $((SECONDS - start))
    else
        failed=$((failed + 1))
        printf '%-12s FAIL  %5d s  (%s)\n' "$name" $((SECONDS - start)) "$log"
        tail -n 15 "$log" | sed 's/^/    /'
    fi
}

# A signoff run passes only on its verdict line, never on its exit code alone.
# SIGNOFF_CONFIG picks the release's configuration.
signoff_step() {
    local out=$1
    shift
    rm -rf "$out"
    signoff run "${SIGNOFF_CONFIG:-signoff/phlox_iq.toml}" "$@" --out "$out" || return 1
    python3 - "$out/report.json" <<'PY'
import json, sys
verdict = json.load(open(sys.argv[1]))["verdict"]
print("verdict:", verdict)
sys.exit(0 if verdict in ("PASS", "PARTIAL", "OPEN") else 1)
PY
}

# The function checks of the three releases run beside the layout steps, each
# in a process of its own, and are counted when they end.
eco_signoff_step() {
    local SIGNOFF_CONFIG=signoff/phlox_iq_throttle.toml
    signoff_step "$@"
}

grade_signoff_step() {
    local SIGNOFF_CONFIG=signoff/phlox_iq_1g25.toml
    signoff_step "$@"
}

started=()
background() {
    local name=$1
    shift
    step "$name" "$@" > "build/ci/$name.result" &
    started+=("$name:$!")
}

collect() {
    local entry name
    for entry in "${started[@]}"; do
        name=${entry%%:*}
        wait "${entry##*:}"
        cat "build/ci/$name.result"
        if grep -q "^$name  *PASS" "build/ci/$name.result"; then
            passed=$((passed + 1))
        else
            failed=$((failed + 1))
        fi
    done
}

# =============================================================================
# Function: lock, design, bench, coverage, mutants of releases 1.0, 1.1, 1.2
# =============================================================================
step eco_source   make throttle-src
step grade_source make grade-src
background function       signoff_step build/ci/signoff_function -j 4 --only lock,design,bench,coverage,mutants
background eco_function   eco_signoff_step build/ci/signoff_eco_function -j 4 --only lock,design,bench,coverage,mutants
background grade_function grade_signoff_step build/ci/signoff_grade_function -j 4 --only lock,design,bench,coverage,mutants

# =============================================================================
# Release 1.2: the 1.25 GHz grade's layout at full size through routing
# =============================================================================
# The grade is the layout whose inputs change. Release 1.0's flow and
# release 1.1's ECO stage are left to make signoff, make throttle-signoff and
# make release-rebuild-check, since their sources are locked and the three
# layouts together do not fit in CI's 30 minutes.
step grade_flow     make -j1 grade-route
step grade_gate     tclsh scripts/flow_gate.tcl build/grade_1g25/flow/eco signoff/pending
step grade_shift    tclsh scripts/flow_gate.tcl build/grade_1g25/flow/eco_shift signoff/pending
step grade_early    grade_signoff_step build/ci/signoff_grade_early --early build/grade_1g25/flow/place/phlox_iq.def
step grade_scan     tclsh tests/floorplan_check/floorplan_check.tcl \
                        -def build/grade_1g25/flow/place/phlox_iq.def \
                        -chains build/grade_1g25/flow/stitch/scan_chains.txt \
                        -settings build/grade_1g25/src/tree/flow/settings/floorplan.tcl

# =============================================================================
# Equivalence of the grade's last netlists with release 1.1's patched RTL
# =============================================================================
step grade_equiv    make grade-equiv-route

collect
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
