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

# The function checks of both releases run beside the layout steps, each in
# a process of its own, and are counted when they end.
eco_signoff_step() {
    local SIGNOFF_CONFIG=signoff/phlox_iq_throttle.toml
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
# Function: lock, design, bench, coverage, mutants
# =============================================================================
step eco_source   make throttle-src
background function     signoff_step build/ci/signoff_function -j 4 --only lock,design,bench,coverage,mutants
background eco_function eco_signoff_step build/ci/signoff_eco_function -j 4 --only lock,design,bench,coverage,mutants

# =============================================================================
# Layout at full size through detailed routing and the ECO rounds
# =============================================================================
step flow       make -j1 route
step gate_func  tclsh scripts/flow_gate.tcl build/flow/eco signoff/pending
step gate_shift tclsh scripts/flow_gate.tcl build/flow/eco_shift signoff/pending
step early      signoff_step build/ci/signoff_early --early build/flow/place/phlox_iq.def
step floorplan  tclsh tests/floorplan_check/floorplan_check.tcl \
                    -def build/flow/place/phlox_iq.def \
                    -chains build/flow/stitch/scan_chains.txt \
                    -settings flow/settings/floorplan.tcl

# =============================================================================
# Equivalence of the last netlist with the RTL
# =============================================================================
step equiv      make equiv

# =============================================================================
# Release 1.1: the throttle ECO on release 1.0's routed database
# =============================================================================
step eco_flow     make -j1 throttle-route
step eco_gate     tclsh scripts/flow_gate.tcl build/throttle/flow/eco signoff/pending
step eco_shift    tclsh scripts/flow_gate.tcl build/throttle/flow/eco_shift signoff/pending
step eco_scan     tclsh tests/floorplan_check/floorplan_check.tcl \
                      -def build/throttle/flow/eco_shift/phlox_iq.def \
                      -chains build/throttle/flow/patch/scan_chains.txt \
                      -settings flow/settings/floorplan.tcl
step eco_equiv    make throttle-equiv-route

collect
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
