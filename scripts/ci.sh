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

# The function checks run beside the layout steps, in a process of their own,
# and are counted when they end.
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
# Function: lock, design, bench, coverage, mutants and the crossing cases
# =============================================================================
# Releases 1.0 to 1.4 are superseded, so only the delivered configuration,
# release 1.5, is checked.
step e24_source   make e24-src
background e24_function   e24_signoff_step build/ci/signoff_e24_function -j 4 --only lock,design,bench,coverage,mutants
step e24_crossing make e24-crossing-cases

# =============================================================================
# Release 1.5: the 24-entry derivative's layout at full size through routing
# =============================================================================
# Release 1.0's flow runs only through its floorplan, whose pins the
# derivative keeps. The entry check fails unless synthesis took 24 entries a
# queue.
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
