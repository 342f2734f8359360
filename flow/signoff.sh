#!/usr/bin/env bash
# Sign-off of both levels and the project's own checks on the finished databases. Every step runs,
# and the script fails at the end if any step failed.
set -uo pipefail

cores=${NUM_CORES:-8}
tile=build/iso_tile/results/asap7/iso_tile/base
top=build/hallstatt_iso/results/asap7/hallstatt_iso/base
top_signoff=hallstatt_iso
top_layout=(--top-netlist "build/signoff/$top_signoff/layout/final.v"
    --top-spef "build/signoff/$top_signoff/parasitics/{corner}.spef")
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

# An open item on the pending list leaves the verdict OPEN; anything else fails.
signoff_step() {
    local log=$1
    shift
    signoff "$@" >"$log" 2>&1
    local status=$?
    tail -40 "$log"
    [ $status -eq 0 ] && tail -1 "$log" | grep -Eq '^SIGNOFF (OPEN|PASS)'
}

mkdir -p build/signoff_logs

# Deliberate faults must fail the project's own checks.
expect_failure() {
    if "$@" >/dev/null 2>&1; then
        echo "a deliberate fault passed: $*"
        return 1
    fi
    echo "the deliberate fault was caught"
}

# A hand-off copy of the tile with every tenth net of its SS parasitics dropped.
broken_handoff() {
    rm -rf build/signoff_logs/broken_handoff && mkdir -p build/signoff_logs/broken_handoff &&
        cp -rs "$PWD/build/handoff/iso_tile" "$PWD/build/handoff/liberty" build/signoff_logs/broken_handoff/ &&
        rm build/signoff_logs/broken_handoff/iso_tile/iso_tile_ss.spef &&
        python3 tests/faults/drop_spef_nets.py build/handoff/iso_tile/iso_tile_ss.spef \
            build/signoff_logs/broken_handoff/iso_tile/iso_tile_ss.spef >/dev/null
}

# The top's SS view cut short must stop the model comparison at its Liberty, and nowhere else.
truncated_top_view() {
    mkdir -p build/signoff_logs/truncated_view &&
        head -n 3000 build/handoff/hallstatt_iso/hallstatt_iso_ss.lib >build/signoff_logs/truncated_view/hallstatt_iso_ss.lib &&
        ! scripts/top_model_vs_flat.sh --model-lib build/signoff_logs/truncated_view/hallstatt_iso_{lower}.lib \
            --runs SS:max --out build/signoff_logs/top_model_fault >build/signoff_logs/top_model_fault.log 2>&1 &&
        grep 'SS max func model: FAIL read_liberty' build/signoff_logs/top_model_fault.log
}

# Views with every setup and hold check 20 ps low must fail their comparison with flat timing on optimism.
optimistic_views() {
    local name=$1 option=$2 pattern=$3 lower view
    shift 3
    local folder=build/signoff_logs/optimistic_$name
    rm -rf "$folder" && mkdir -p "$folder" || return 1
    for lower in ss ff; do
        view=${pattern//\{lower\}/$lower}
        python3 tests/faults/lower_checks.py "$view" "$folder/$(basename "$view")" || return 1
    done
    ! scripts/$name.sh "$option" "$folder/$(basename "$pattern")" "$@" --runs "SS:max FF:min" --jobs "$cores" \
        --out "$folder/out" >"$folder.log" 2>&1 &&
        grep "^$name: FAIL .* read more slack on the views than flat" "$folder.log"
}

# A logic cell planted in a row channel must fail the floorplan check.
planted_channel_cell() {
    openroad -python -exit tests/faults/plant_channel_cell.py $top/6_final.odb build/signoff_logs/planted.odb || return 1
    if openroad -python -exit scripts/check_floorplan.py --final hallstatt_iso build/signoff_logs/planted.odb \
            flow/hallstatt_iso/config.mk >build/signoff_logs/planted.log 2>&1; then
        echo "the planted channel cell passed the floorplan check"
        return 1
    fi
    grep 'logic cell planted_channel_nand' build/signoff_logs/planted.log
}

# A top whose north row channel lost its VDD straps on M6 must fail the floorplan check.
dropped_channel_straps() {
    openroad -python -exit tests/faults/drop_channel_straps.py $top/6_final.odb build/signoff_logs/no_straps.odb ||
        return 1
    if openroad -python -exit scripts/check_floorplan.py --final hallstatt_iso build/signoff_logs/no_straps.odb \
            flow/hallstatt_iso/config.mk >build/signoff_logs/no_straps.log 2>&1; then
        echo "the channel without straps passed the floorplan check"
        return 1
    fi
    grep 'hold no M6 strap of VDD' build/signoff_logs/no_straps.log
}

# A copy of a placed database, broken by the command given, must fail the floorplan check with the line given.
floorplan_fault() {
    local level=$1 name=$2 line=$3
    shift 3
    "$@" >"build/signoff_logs/$name.log" 2>&1 || return 1
    if openroad -python -exit scripts/check_floorplan.py "$level" "build/signoff_logs/$name.odb" \
            "flow/$level/config.mk" >>"build/signoff_logs/$name.log" 2>&1; then
        echo "the broken copy $name passed the floorplan check"
        return 1
    fi
    grep -E "$line" "build/signoff_logs/$name.log"
}

# SIGN-OFF COMMAND
# Each run writes its figures to runs/signoff.csv, for the runs table.
step tile-signoff signoff_step build/signoff_logs/iso_tile.log run signoff/iso_tile.toml -j "$cores" --record
step top-signoff signoff_step "build/signoff_logs/$top_signoff.log" run "signoff/$top_signoff.toml" -j "$cores" --record

# FLAT CHECKS
step flat-timing scripts/flat_timing.sh "${top_layout[@]}"
step clock-insertion scripts/clock_insertion.sh "${top_layout[@]}"
step model-vs-flat scripts/model_vs_flat.sh --jobs "$cores" "${top_layout[@]}"
step model-vs-flat-fault expect_failure scripts/model_vs_flat.sh --top-spef build/signoff_logs/no_such_{corner}.spef \
    --top-netlist "build/signoff/$top_signoff/layout/final.v" \
    --out build/signoff_logs/model_vs_flat_fault
step model-vs-flat-optimistic optimistic_views model_vs_flat --tile-lib build/iso_tile/views/iso_tile_{lower}.lib \
    "${top_layout[@]}"
step top-model-vs-flat scripts/top_model_vs_flat.sh --jobs "$cores"
step top-model-vs-flat-fault truncated_top_view
step top-model-vs-flat-optimistic optimistic_views top_model_vs_flat \
    --model-lib build/handoff/hallstatt_iso/hallstatt_iso_{lower}.lib
step tile-vt openroad -python -exit scripts/vt_mix.py $tile/6_final.odb
step top-vt openroad -python -exit scripts/vt_mix.py $top/6_final.odb
step handoff-views scripts/check_views.sh --jobs "$cores" --out build/check_views build/handoff
step broken-handoff broken_handoff
step handoff-views-fault expect_failure scripts/check_views.sh --levels iso_tile --out build/signoff_logs/check_views_fault \
    build/signoff_logs/broken_handoff
step vt-insertion scripts/vt_insertion_report.sh --jobs "$cores" --out build/handoff/report --top-db $top/6_final.odb
step scan-shift tests/scan/run.sh --top $top/6_final.v
step fourstate tests/fourstate/run.sh
step tile-floorplan openroad -python -exit scripts/check_floorplan.py iso_tile $tile/3_place.odb flow/iso_tile/config.mk
step top-floorplan openroad -python -exit scripts/check_floorplan.py hallstatt_iso $top/3_place.odb flow/hallstatt_iso/config.mk
step top-floorplan-final openroad -python -exit scripts/check_floorplan.py --final hallstatt_iso $top/6_final.odb flow/hallstatt_iso/config.mk
step top-floorplan-fault planted_channel_cell
step top-floorplan-straps-fault dropped_channel_straps
step top-floorplan-hold-fault floorplan_fault hallstatt_iso planted_hold 'logic cell planted_channel_hold' \
    openroad -python -exit tests/faults/plant_channel_cell.py $top/3_place.odb build/signoff_logs/planted_hold.odb \
    HB1xp67_ASAP7_75t_R planted_channel_hold
step top-spare-channel-fault floorplan_fault hallstatt_iso planted_spare 'logic cell spare_planted_buffer' \
    openroad -python -exit tests/faults/plant_channel_cell.py $top/3_place.odb build/signoff_logs/planted_spare.odb \
    BUFx2_ASAP7_75t_R spare_planted_buffer
step top-spare-reach-fault floorplan_fault hallstatt_iso dropped_spares 'of a spare cluster, .*planned 25 um' \
    openroad -python -exit tests/faults/break_spares.py drop $top/3_place.odb build/signoff_logs/dropped_spares.odb
step top-spare-tie-fault floorplan_fault hallstatt_iso untied_spare 'input A is not on a spare tie' \
    openroad -python -exit tests/faults/break_spares.py untie $top/3_place.odb build/signoff_logs/untied_spare.odb
step top-spare-output-fault floorplan_fault hallstatt_iso driving_spare 'drives net planted_spare_output' \
    openroad -python -exit tests/faults/break_spares.py drive $top/3_place.odb build/signoff_logs/driving_spare.odb

echo
if [ $failed -ne 0 ]; then
    echo "failed: ${names[*]}"
fi
echo "signoff: $passed passed, $failed failed"
[ $failed -eq 0 ]
