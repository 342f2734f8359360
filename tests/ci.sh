#!/usr/bin/env bash
# The landing checks: model tests, bench and mutants at both levels with proofs of the top's two
# surviving mutants, the tile through placement with its floorplan, scan and constraint checks, and
# sign-off's early checks on every level.
set -uo pipefail

cores=${NUM_CORES:-8}
tile_placed=build/iso_tile/results/asap7/iso_tile/base/3_place.odb
top_netlist=build/hallstatt_iso/results/asap7/hallstatt_iso/base/1_2_yosys.v
passed=0
failed=0
names=()

step() {
    local name=$1
    shift
    echo "=== $name"
    local start=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "--- $name: pass ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        names+=("$name")
        echo "--- $name: FAIL ($((SECONDS - start)) s)"
    fi
}

# A sign-off run passes here when its verdict is PARTIAL or OPEN, never FAIL or ERROR.
signoff_step() {
    local log=$1
    shift
    signoff "$@" >"$log" 2>&1
    local status=$?
    tail -15 "$log"
    [ $status -eq 0 ] && tail -1 "$log" | grep -Eq '^SIGNOFF (PARTIAL|OPEN|PASS)'
}

# Deliberate faults must fail the project's own checks.
expect_failure() {
    if "$@" >/dev/null 2>&1; then
        echo "a deliberate fault passed: $*"
        return 1
    fi
    echo "the deliberate fault was caught"
}

mkdir -p build/ci

# MODEL
step model python3 -m pytest -q model

# FUNCTION
step tile-function signoff_step build/ci/tile_function.log run signoff/iso_tile.toml \
    --only lock,design,bench,coverage,mutants --out build/ci/iso_tile -j "$cores"
step top-function signoff_step build/ci/top_function.log run signoff/hallstatt_iso.toml \
    --only lock,design,bench,coverage,mutants --out build/ci/hallstatt_iso -j "$cores"

# SURVIVING TOP MUTANTS
# Both mutants change no port, so each has an equivalence proof instead of a test.
step formal-band-select tests/formal/run.sh band_select
step formal-band-select-fault tests/formal/run.sh band_select --fault
step formal-copy-timer tests/formal/run.sh copy_timer
step formal-copy-timer-fault tests/formal/run.sh copy_timer --fault

# FOUR-STATE RESET
step fourstate tests/fourstate/run.sh
step fourstate-fault tests/fourstate/run.sh --fault

# TILE THROUGH PLACEMENT
step tile-place make tile-place NUM_CORES="$cores"
step tile-constraints scripts/check_placed.sh flow/iso_tile/config.mk "$tile_placed" build/ci/check_placed_tile.log \
    constraints/iso_tile.sdc
step tile-constraints-fault expect_failure scripts/check_placed.sh flow/iso_tile/config.mk "$tile_placed" \
    build/ci/check_placed_fault.log constraints/iso_tile.sdc tests/faults/unmatched_port.sdc
step tile-floorplan openroad -python -exit scripts/check_floorplan.py iso_tile "$tile_placed" flow/iso_tile/config.mk
openroad -python -exit tests/faults/move_pin.py "$tile_placed" build/ci/moved_pin.odb >/dev/null 2>&1
step tile-floorplan-fault expect_failure openroad -python -exit scripts/check_floorplan.py iso_tile build/ci/moved_pin.odb \
    flow/iso_tile/config.mk

# A copy of the placed tile with its spares broken must fail the floorplan check with the line given.
spare_fault() {
    local fault=$1 line=$2 log=build/ci/spares_$1.log
    openroad -python -exit tests/faults/break_spares.py "$fault" "$tile_placed" "build/ci/spares_$fault.odb" >"$log" 2>&1 ||
        return 1
    ! openroad -python -exit scripts/check_floorplan.py iso_tile "build/ci/spares_$fault.odb" flow/iso_tile/config.mk \
        >>"$log" 2>&1 && grep -E "$line" "$log"
}
step tile-spare-tie-fault spare_fault untie 'input A is not on a spare tie'
step tile-spare-output-fault spare_fault drive 'drives net planted_spare_output'
step tile-spare-cluster-fault spare_fault drop 'spare clusters, planned 12'

# EARLY SIGN-OFF
step tile-early signoff_step build/ci/tile_early.log run signoff/iso_tile.toml --early "$tile_placed" -j "$cores"
step tile-views make -j3 tile-abstract TILE_ABSTRACT_STAGE=3_place NUM_CORES="$cores"
step top-synth make top-synth TILE_ABSTRACT_STAGE=3_place NUM_CORES="$cores"
step top-early signoff_step build/ci/top_early.log run signoff/hallstatt_iso.toml --early "$top_netlist" -j "$cores"

echo
if [ $failed -ne 0 ]; then
    echo "failed: ${names[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ $failed -eq 0 ]
