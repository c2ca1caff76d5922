#!/usr/bin/env bash
# ============================================================================
# ci.sh : landing checks of the combiner
# ============================================================================
set -u -o pipefail
cd "$(dirname "$0")/.."

THREADS=${THREADS:-6}
LOGS=build/ci
mkdir -p "$LOGS"
passed=0
failed=0
missed=()

# step NAME COMMAND...: runs one check, logs it, and counts it
step() {
    local name=$1
    shift
    local start=$SECONDS
    echo "== $name"
    if "$@" > "$LOGS/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "   pass ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        missed+=("$name")
        echo "   FAIL ($((SECONDS - start)) s), last lines of $LOGS/$name.log:"
        tail -n 15 "$LOGS/$name.log" | sed 's/^/   | /'
    fi
}

# A constraint that matches nothing is a warning of the timer; here it fails.
sdc_matches_all() {
    local hits
    hits=$(grep -h -E '\[WARNING STA-0(36[0-9]|47[01])\]' "$@" || true)
    [ -z "$hits" ] || { echo "$hits"; return 1; }
}

# Sign-off verdicts: PARTIAL is the best that --only or --early can give
signoff_partial() {
    signoff "$@" | tee /dev/stderr | tail -n 1 | grep -q '^SIGNOFF PARTIAL'
}

# ----------------------------------------------------------------------------
# Model, bench and mutants
# ----------------------------------------------------------------------------
step model          python3 -m pytest -q -p no:cacheprovider model
step signoff-row    signoff_partial run signoff/ulc_row.toml --only lock,design,bench,coverage,mutants --out "$LOGS/signoff_ulc_row"
step signoff-top    signoff_partial run signoff/ulc.toml --only lock,design,bench,coverage,mutants --out "$LOGS/signoff_ulc"
step monitors       make bench-monitors

# ----------------------------------------------------------------------------
# Release 1.1 ECO: patched copy, its model and its bench
# ----------------------------------------------------------------------------
step eco-source     make symsat-source
step eco-model      python3 -m pytest -q -p no:cacheprovider build/ulc_symsat/src/model
step signoff-eco    signoff_partial run signoff/ulc_symsat.toml --only lock,design,bench --out "$LOGS/signoff_ulc_symsat"

# ----------------------------------------------------------------------------
# Release 1.2: the spare cells' configurations
# ----------------------------------------------------------------------------
step signoff-spare-row signoff_partial run signoff/ulc_row_spare.toml --only lock,design --out "$LOGS/signoff_ulc_row_spare"
step signoff-spare-top signoff_partial run signoff/ulc_spare.toml --only lock,design --out "$LOGS/signoff_ulc_spare"

# ----------------------------------------------------------------------------
# Partition flow through placement, and its checks
# ----------------------------------------------------------------------------
step place-row      make place-ulc_row THREADS="$THREADS"
step sdc-row        sdc_matches_all build/ulc_row/floorplan.log build/ulc_row/place.log
step floorplan-row  make check-floorplan-ulc_row
step floorplan-bad  make check-floorplan-bad
step equiv-row      make equiv-ulc_row
step early-row      signoff_partial run signoff/ulc_row.toml --early build/ulc_row/place.def

# ----------------------------------------------------------------------------
# Top: synthesis and its early sign-off
# ----------------------------------------------------------------------------
step synth-top      make synth-ulc THREADS="$THREADS"
step early-top      signoff_partial run signoff/ulc.toml --early build/ulc/synth.v

# ----------------------------------------------------------------------------
# The project's own checks on their bad cases
# ----------------------------------------------------------------------------
# After the top's synthesis, which builds the partition's views that the
# top's cases read
step own-checks-bad make own-checks-bad
step handoff-bad    make check-handoff-sdc-bad

echo "ci: ${missed[*]:-nothing} missed"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
