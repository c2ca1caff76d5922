#!/usr/bin/env bash
# ============================================================================
# ci.sh : landing checks of the combiner
# ============================================================================
set -u -o pipefail
cd "$(dirname "$0")/.."

# Cores: the layout runs at THREADS, beside three heavy sign-off runs.  A
# bench, coverage and mutants run builds three benches of four cores each,
# and at nine cores the sign-off command builds them side by side instead of
# one after another.  A build spends most of its time on one file, so the
# whole CI stays under about 15 cores.
THREADS=${THREADS:-4}
MUTANT_CORES=${MUTANT_CORES:-9}
BENCH_CORES=${BENCH_CORES:-4}
LIGHT_CORES=${LIGHT_CORES:-2}

LOGS=build/ci
RESULTS=$LOGS/results
rm -rf "$RESULTS"
mkdir -p "$RESULTS"

# Every step, in the order of the summary.  One without a result at the end
# did not run, and counts as failed.
STEPS=(model floorplan-bad handoff-bad old-releases-bad grades grades-bad constraints-bad
       signoff-row design-row-1100 signoff-row-l4
       signoff-top design-top-1100 signoff-top-l4
       monitors
       place-row constraints-row early-row floorplan-row equiv-row synth-top constraints-top early-top
       own-checks-bad
       place-row-l4 constraints-row-l4 early-row-l4 floorplan-row-l4 equiv-row-l4 synth-top-l4 early-top-l4
       floorplan-top-l4 constraints-top-l4)

# step NAME COMMAND...: runs one check, logs it, and records its result.
# Steps run side by side, so each prints its name with every line.
step() {
    local name=$1
    shift
    local start=$SECONDS
    echo "== $name"
    if "$@" > "$LOGS/$name.log" 2>&1; then
        echo "pass $((SECONDS - start))" > "$RESULTS/$name"
        echo "   $name: pass ($((SECONDS - start)) s)"
    else
        echo "FAIL $((SECONDS - start))" > "$RESULTS/$name"
        printf '%s\n' "   $name: FAIL ($((SECONDS - start)) s), last lines of $LOGS/$name.log:" \
            "$(tail -n 15 "$LOGS/$name.log" | sed "s/^/   $name | /")"
    fi
}

# Sign-off verdicts: PARTIAL is the best that --only or --early can give
signoff_partial() {
    signoff "$@" | tee /dev/stderr | tail -n 1 | grep -q '^SIGNOFF PARTIAL'
}

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------
# Each group runs in the background, its steps one after another.  A step
# with & runs beside the steps after it, and its group waits for it.  Two
# make runs that rebuild one stamp at once would collide, so every make step
# on the partition's stamps (the partition flow, its checks, the top's
# synthesis and the own checks' bad cases) stays in one group.

# Model tests and light bad cases
light_checks() {
    step model             python3 -m pytest -q -p no:cacheprovider model
    step floorplan-bad     make check-floorplan-bad
    step handoff-bad       make check-handoff-sdc-bad
    step old-releases-bad  make old-releases-bad
    step grades            make grades-check
    step grades-bad        make grades-bad
    step constraints-bad   make check-constraints-bad
}

# Partition bench, coverage and mutants of both products; L4 elaborates
# other logic, so its survivors and holes are its own
partition_bench() {
    step signoff-row signoff_partial run signoff/ulc_row.toml --only lock,design,bench,coverage,mutants \
                         -j "$MUTANT_CORES" --out "$LOGS/signoff_ulc_row"
    step design-row-1100 signoff_partial run signoff/ulc_row_1100.toml --only lock,design \
                         --out "$LOGS/signoff_ulc_row_1100"
    step signoff-row-l4 signoff_partial run signoff/ulc_row_l4.toml --only lock,design,bench,coverage,mutants \
                         -j "$MUTANT_CORES" --out "$LOGS/signoff_ulc_row_l4"
}

# Top bench, coverage and mutants of both products
top_bench() {
    step signoff-top signoff_partial run signoff/ulc.toml --only lock,design,bench,coverage,mutants \
                         -j "$MUTANT_CORES" --out "$LOGS/signoff_ulc"
    step design-top-1100 signoff_partial run signoff/ulc_1100.toml --only lock,design \
                         --out "$LOGS/signoff_ulc_1100"
    step signoff-top-l4 signoff_partial run signoff/ulc_l4.toml --only lock,design,bench,coverage,mutants \
                         -j "$MUTANT_CORES" --out "$LOGS/signoff_ulc_l4"
}

# Both levels' benches with the interface monitors
monitored_bench() {
    step monitors make bench-monitors
}

# Partition flow through placement at the 1.1 GHz grade and its checks, the
# top's synthesis on the partition's views, early sign-off of both levels at
# that grade, and the own checks' bad cases, which read those views
partition_flow() {
    step place-row      make place-ulc_row THREADS="$THREADS"
    step constraints-row make check-constraints-ulc_row
    step early-row      signoff_partial run signoff/ulc_row_1100.toml --early build/ulc_row/place.def -j "$LIGHT_CORES" &
    step floorplan-row  make check-floorplan-ulc_row
    step equiv-row      make equiv-ulc_row
    step synth-top      make synth-ulc THREADS="$THREADS"
    step constraints-top make check-constraints-ulc CONSTRAINT_STAGES=synth
    step early-top      signoff_partial run signoff/ulc_1100.toml --early build/ulc/synth.v -j "$LIGHT_CORES" &
    step own-checks-bad make own-checks-bad
    wait
}

# L4's partition flow through placement at 1.0 GHz and its checks, its top's
# synthesis and floorplan on its partition's views, and early sign-off of
# both L4 levels.  Its stamps are its own (build/ulc_row_l4, build/ulc_l4).
partition_flow_l4() {
    step place-row-l4      make place-ulc_row LANES=4 THREADS="$THREADS"
    step constraints-row-l4 make check-constraints-ulc_row LANES=4
    step early-row-l4      signoff_partial run signoff/ulc_row_l4.toml --early build/ulc_row_l4/place.def \
                               -j "$LIGHT_CORES" --out "$LOGS/early_ulc_row_l4" &
    step floorplan-row-l4  make check-floorplan-ulc_row LANES=4
    step equiv-row-l4      make equiv-ulc_row LANES=4
    step synth-top-l4      make synth-ulc LANES=4 THREADS="$THREADS"
    step early-top-l4      signoff_partial run signoff/ulc_l4.toml --early build/ulc_l4/synth.v \
                               -j "$LIGHT_CORES" --out "$LOGS/early_ulc_l4" &
    step floorplan-top-l4  make check-floorplan-ulc LANES=4 THREADS="$THREADS"
    step constraints-top-l4 make check-constraints-ulc LANES=4
    wait
}

partition_bench &
top_bench &
monitored_bench &
partition_flow &
partition_flow_l4 &
light_checks &
wait

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
passed=0
failed=0
missed=()
listed=" ${STEPS[*]} "
for result in "$RESULTS"/*; do
    name=${result##*/}
    [ -e "$result" ] && [[ $listed != *" $name "* ]] && STEPS+=("$name")
done

echo "== summary"
for name in "${STEPS[@]}"; do
    verdict="FAIL" seconds="-" note=""
    if [ -s "$RESULTS/$name" ]; then
        read -r verdict seconds < "$RESULTS/$name"
    else
        note="  (did not run)"
    fi
    if [ "$verdict" = pass ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        missed+=("$name")
    fi
    printf '   %-4s %5s s  %s%s\n' "$verdict" "$seconds" "$name" "$note"
done

echo "ci: ${missed[*]:-nothing} missed"
echo "$passed passed, $failed failed in $((SECONDS / 60)) min $((SECONDS % 60)) s"
[ "$failed" -eq 0 ]
