#!/usr/bin/env bash
# Usage: tests/formal/run.sh band_select|copy_timer [--fault]
set -uo pipefail

name=${1:-}
fault=${2:-}
root=$(pwd)
expect=PASS

# PROOF SETTINGS
# Each proof keeps the blocks that the mutation can reach and cuts the others out of both copies.
# A cut block's outputs become inputs that the copies share and its inputs are compared, which is
# sound because the block is the same in both designs.
case $name in
band_select)
    patch=tests/formal/band_select.patch
    fault_patch=tests/faults/band_select_wrong_band.patch
    probes=()
    cut=(iso_reset_pipe iso_sequencer iso_lane_input iso_config iso_issue iso_sideband iso_gather
        iso_result_fifo iso_annulus_mask iso_adder_tree)
    excluded=()
    engine='abc &get -n; &lcorr; &scorr -F 6; &put; pdr'
    depth=
    ;;
copy_timer)
    patch=tests/formal/copy_timer.patch
    fault_patch=tests/faults/copy_timer_early.patch
    probes=(tests/formal/copy_timer_probes.sv)
    cut=(iso_reset_pipe iso_tower_input iso_tower_store iso_adder_tree iso_result_fifo)
    excluded=(u_sequencer.copy_timer inner_r2 outer_r2 rho alpha u_config.lane1_written)
    for tile in $(seq 0 11); do
        excluded+=(u_tile_$tile.inner_r2 u_tile_$tile.outer_r2)
    done
    engine='smtbmc yices'
    depth=10
    ;;
*)
    echo "formal: unknown proof '$name'"
    echo FAIL
    exit 1
    ;;
esac

top=hallstatt_iso
build=build/formal/$name
if [ "$fault" = --fault ]; then
    patch=$fault_patch
    expect=FAIL
    build=build/formal/${name}_fault
fi

for tool in yosys sby yosys-abc yices-smt2 jq patch; do
    if ! command -v $tool >/dev/null; then
        echo "formal: $tool not found"
        echo FAIL
        exit 1
    fi
done

# MUTATED COPY
rm -rf "$build"
mkdir -p "$build"
cp -r rtl "$build/rtl"
if ! patch -s -d "$build" -p1 <"$patch"; then
    echo "formal: $patch does not apply"
    echo FAIL
    exit 1
fi

# MITER
# Gated registers become enabled registers on clk_core (formalff -declockgate), and the check after
# it stops the run if any latch of a clock gate is left. ROMs are not inferred, because the
# induction would start them with any contents.
side() {
    local label=$1 folder=$2 define=$3
    local files=()
    for file in $(jq -r '.files[]' design.json); do
        files+=("$folder/$(basename "$file")")
    done
    echo "read_verilog -sv $root/tests/scan/clock_gate.v"
    echo "read_slang --top $top --single-unit $define ${cut[*]/#/--blackboxed-module } ${files[*]} ${probes[*]/#/$root/}"
    echo "hierarchy -top $top"
    echo "proc -norom"
    echo "expose -evert ${cut[*]/#/t:}"
    echo "flatten"
    if [ ${#probes[@]} -gt 0 ]; then
        echo "select -assert-count 3 w:u_probes.view_*"
        echo "expose w:u_probes.view_*"
    fi
    echo "opt_clean -purge"
    echo "opt_expr"
    echo "opt_clean -purge"
    echo "formalff -declockgate"
    echo "opt_clean"
    echo "select -assert-none t:\$dlatch t:\$adlatch t:\$dlatchsr t:\$mem* t:iso_*"
    if [ ${#excluded[@]} -gt 0 ]; then
        echo "expose -dff"
        for wire in "${excluded[@]}"; do
            echo "delete -port $top/$wire"
        done
    fi
    echo "rename $top $label"
    echo "design -stash $label"
}

{
    side gold "$root/rtl" ""
    side gate "$root/$build/rtl" "-D MUTANT"
    echo "design -copy-from gold -as gold gold"
    echo "design -copy-from gate -as gate gate"
    echo "miter -equiv -flatten -make_assert gold gate miter"
    echo "hierarchy -top miter"
    # scan_en is held at 0. In shift every column gate of a tile opens, and the band register that
    # mutant 10 loads more often would then be stored, which the scan chains replace in the netlist.
    echo "delete -port miter/in_scan_en"
    echo "connect -set in_scan_en 1'b0"
    echo "setundef -zero -init"
    echo "opt_clean"
} >"$build/miter.ys"

{
    echo "[options]"
    echo "mode prove"
    [ -n "$depth" ] && echo "depth $depth"
    echo
    echo "[engines]"
    echo "$engine"
    echo
    echo "[script]"
    echo "script $root/$build/miter.ys"
} >"$build/$name.sby"

# PROOF
start=$SECONDS
sby -f -d "$build/proof" "$build/$name.sby" >"$build/sby.log" 2>&1
status=$(awk '{print $1}' "$build/proof/status" 2>/dev/null)
grep -E 'summary|DONE' "$build/sby.log" | tail -8
echo "formal $name: ${status:-ERROR} in $((SECONDS - start)) s"

if [ "$expect" = FAIL ]; then
    # Only a finished run counts as caught, so a crash of the tools fails this step too.
    if [ "$status" = FAIL ] || [ "$status" = UNKNOWN ]; then
        echo "formal $name --fault: not proved, as it must not be"
        echo PASS
        exit 0
    fi
    echo "formal $name --fault: $patch gave ${status:-no status}"
    echo FAIL
    exit 1
fi
if [ "$status" = PASS ]; then
    echo PASS
    exit 0
fi
echo FAIL
exit 1
