#!/bin/bash
# ------------------------------------------------------------------------------
# signoff.sh    Sign-off of both revisions and the own checks
# ------------------------------------------------------------------------------
# usage: signoff.sh [base|eco] (after make gds picture eco handoff of the revision)
set -uo pipefail

cd "$(dirname "$0")/.."
export TMPDIR=/tmp

failed=()

run() {
    local name=$1
    shift
    echo "=== $name"
    if "$@"; then
        echo "=== $name: pass"
    else
        echo "=== $name: FAIL"
        failed+=("$name")
    fi
}

verdict() {
    local config=$1 out=$2 cores=$3
    signoff run "$config" -j "$cores" --out "$out" 2>&1 | tee "$out.log"
    tail -1 "$out.log" | grep -q '^SIGNOFF PASS'
}

revisions=(base eco)
if [ $# -gt 0 ]; then
    case "$1" in
        base|eco) revisions=("$1") ;;
        *) echo "signoff.sh: unknown revision $1" >&2; exit 2 ;;
    esac
fi

mkdir -p build/signoff

# ------------------------------------------------------------------------------
# Sign-off configurations
# ------------------------------------------------------------------------------

# The base's sign-off runs beside the ECO stages in make -j2 signoff, so it
# takes fewer cores
for revision in "${revisions[@]}"; do
    if [ "$revision" = base ]; then
        run "signoff, base revision" verdict signoff/dibba_fce.toml build/signoff/dibba_fce 6
    else
        run "signoff, ECO revision" verdict signoff/dibba_fce_eco.toml build/signoff/dibba_fce_eco 12
    fi
done

# ------------------------------------------------------------------------------
# Own checks on each revision
# ------------------------------------------------------------------------------

for revision in "${revisions[@]}"; do
    layout=build/dibba_fce
    [ "$revision" = eco ] && layout=build/eco
    run "scan shift, $revision" scripts/check_scan_shift.sh $layout/6_final.odb \
        build/dibba_fce/reports/scan_chains.rpt build/scan_shift_$revision
    run "hold buffers and macro clocks, $revision" env CHECK_DB=$layout/6_final.odb \
        openroad -no_init -exit scripts/check_hold_clock.tcl
    run "four-state reset check, $revision netlist" scripts/check_four_state.sh netlist \
        $layout/6_final.v build/four_state_$revision
    run "ECO census, $revision" env CENSUS_DB=$layout/6_final.odb \
        CENSUS_PARASITICS=build/signoff/dibba_fce$([ "$revision" = eco ] && echo _eco)/parasitics \
        openroad -no_init -exit scripts/eco_census.tcl
done

if [ "${revisions[0]}" = base ]; then
    run "four-state reset check, RTL" scripts/check_four_state.sh rtl
fi

if [ ${#failed[@]} -gt 0 ]; then
    echo "signoff.sh: ${#failed[@]} failed: ${failed[*]}"
    exit 1
fi
echo "signoff.sh: every check passed"
