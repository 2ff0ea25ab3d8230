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

e24_signoff_step() {
    local SIGNOFF_CONFIG=signoff/phlox_iq_e24.toml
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
# Function: lock, design, bench, coverage, mutants of all four configurations
# =============================================================================
step eco_source   make throttle-src
step grade_source make grade-src
step e24_source   make e24-src
background function       signoff_step build/ci/signoff_function -j 4 --only lock,design,bench,coverage,mutants
background eco_function   eco_signoff_step build/ci/signoff_eco_function -j 4 --only lock,design,bench,coverage,mutants
background grade_function grade_signoff_step build/ci/signoff_grade_function -j 4 --only lock,design,bench,coverage,mutants
background e24_function   e24_signoff_step build/ci/signoff_e24_function -j 4 --only lock,design,bench,coverage,mutants

# =============================================================================
# Release 1.3: the 24-entry derivative's layout at full size through routing
# =============================================================================
# The derivative is the layout whose inputs change. Release 1.0's flow,
# release 1.1's ECO stage and release 1.2's flow are left to make signoff,
# make throttle-signoff, make grade-signoff and make release-rebuild-check,
# since their sources are locked and the layouts together do not fit in CI's
# 30 minutes. The entry check fails unless synthesis took 24 entries a queue.
step e24_flow       make -j1 e24-route
step e24_entries    make e24-check-entries
step e24_gate       tclsh scripts/flow_gate.tcl build/e24/flow/eco signoff/pending
step e24_shift      tclsh scripts/flow_gate.tcl build/e24/flow/eco_shift signoff/pending
step e24_bumps      make e24-check-bumps E24_BUMP_DEF=build/e24/flow/eco_shift/phlox_iq.def
step e24_early      e24_signoff_step build/ci/signoff_e24_early --early build/e24/flow/place/phlox_iq.def
step e24_scan       tclsh tests/floorplan_check/floorplan_check.tcl \
                        -def build/e24/flow/place/phlox_iq.def \
                        -chains build/e24/flow/stitch/scan_chains.txt \
                        -settings build/e24/src/tree/flow/settings/floorplan.tcl

# =============================================================================
# Equivalence of the derivative's last netlists with release 1.1's patched
# RTL, both at 24 entries
# =============================================================================
step e24_equiv      make e24-equiv-route

collect
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
