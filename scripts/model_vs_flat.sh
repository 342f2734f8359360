#!/usr/bin/env bash
# Usage: scripts/model_vs_flat.sh [--build DIR] [--root DIR] [--out DIR] [--tile-lib FILE] [--tile-lef FILE]
#     [--top-netlist FILE] [--tile-netlist FILE] [--top-spef FILE] [--tile-spef FILE] [--view-spef FILE]
#     [--runs "CORNER:SIDE[:MODE] ..."] [--paths N] [--limit PS] [--jobs N]
# {corner} in a path stands for SS, TT or FF, {lower} for ss, tt or ff. Each option's default may also be set by
# its MODEL_ variable (MODEL_BUILD, MODEL_TILE_LIB and so on).
set -uo pipefail

build=${MODEL_BUILD:-build}
root=${MODEL_ROOT:-.}
out=${MODEL_OUT:-}
tile_lib=${MODEL_TILE_LIB:-}
tile_lef=${MODEL_TILE_LEF:-}
top_netlist=${MODEL_TOP_NETLIST:-}
tile_netlist=${MODEL_TILE_NETLIST:-}
top_spef=${MODEL_TOP_SPEF:-}
tile_spef=${MODEL_TILE_SPEF:-}
view_spef=${MODEL_VIEW_SPEF:-}
runs=${MODEL_RUNS:-}
paths=${MODEL_PATHS:-20}
limit=${MODEL_LIMIT:-5}
jobs=${MODEL_JOBS:-3}

while [ $# -gt 0 ]; do
    case $1 in
        --build) build=$2 ;;
        --root) root=$2 ;;
        --out) out=$2 ;;
        --tile-lib) tile_lib=$2 ;;
        --tile-lef) tile_lef=$2 ;;
        --top-netlist) top_netlist=$2 ;;
        --tile-netlist) tile_netlist=$2 ;;
        --top-spef) top_spef=$2 ;;
        --tile-spef) tile_spef=$2 ;;
        --view-spef) view_spef=$2 ;;
        --runs) runs=$2 ;;
        --paths) paths=$2 ;;
        --limit) limit=$2 ;;
        --jobs) jobs=$2 ;;
        *) echo "model_vs_flat: unknown option $1" >&2; exit 2 ;;
    esac
    shift 2
done

top=hallstatt_iso
tile=iso_tile
scripts=$(cd "$(dirname "$0")" && pwd)
name=model_vs_flat
source "$scripts/model_common.sh" || { echo "model_vs_flat: FAIL"; exit 1; }
runs=${runs:-$all_runs}
build=$(realpath -m "$build")
root=$(realpath -m "$root")
out=$(realpath -m "${out:-$build/model_vs_flat}")
[ -n "$tile_lib" ] || tile_lib="$build/$tile/views/${tile}_{lower}.lib"
tile_lef=$(realpath -m "${tile_lef:-$build/$tile/views/$tile.lef}")
top_netlist=$(realpath -m "${top_netlist:-$build/signoff/$top/layout/final.v}")
tile_netlist=$(realpath -m "${tile_netlist:-$build/signoff/$tile/layout/final.v}")
[ -n "$top_spef" ] || top_spef="$build/signoff/$top/parasitics/{corner}.spef"
[ -n "$tile_spef" ] || tile_spef="$build/signoff/$tile/parasitics/{corner}.spef"
view_spef=$(realpath -m "${view_spef:-$build/$tile/results/asap7/$tile/base/6_final.spef}")
lefs="$platform/lef/asap7_tech_1x_201209.lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
$platform/lef/asap7sc7p5t_28_L_1x_220121a.lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef $tile_lef"

positive jobs "$jobs"
positive paths "$paths"

# INPUTS
# Every file is looked for before any session starts.
missing=0
for run in $runs; do
    check_run "$run"
    corner=$(run_corner "$run")
    look_for $(liberty_files "$corner") "$(corner_path "$tile_lib" "$corner")" \
        "$(corner_path "$top_spef" "$corner")" "$(corner_path "$tile_spef" "$corner")" \
        "$root/constraints/mode_$(run_mode "$run").sdc"
done
look_for $lefs "$root/constraints/$top.sdc" "$top_netlist" "$tile_netlist" "$view_spef" "$tcl" "$scripts/model_common.tcl"
need_tool sta
need_tool openroad
stop_if_missing

# SESSIONS
step_command() {
    local corner=$1 side=$2 step=$3 mode=$4 folder=$5 tool period=892
    [ "$mode" = shift ] && period=10000
    case $step in
        liberty_scan | liberty_paths) tool=(openroad -no_init -no_splash -threads 1 -exit) ;;
        *) tool=(sta -no_init -no_splash -threads 1 -exit) ;;
    esac
    timeout --foreground "$session_timeout" env MODEL_STEP=$step MODEL_WORK="$folder" MODEL_SIDE=$side MODEL_CORNER=$corner \
        MODEL_MODE=$mode MODEL_TOP=$top MODEL_TILE_CELL=$tile MODEL_TILE_COUNT=12 MODEL_ROOT="$root" \
        MODEL_SDC="$root/constraints/mode_$mode.sdc $root/constraints/$top.sdc" MODEL_LEFS="$lefs" \
        MODEL_LIBERTY="$(liberty_files "$corner" | xargs)" MODEL_TILE_LIB="$(corner_path "$tile_lib" "$corner")" \
        MODEL_TOP_NETLIST="$top_netlist" MODEL_TILE_NETLIST="$tile_netlist" \
        MODEL_TOP_SPEF="$(corner_path "$top_spef" "$corner")" MODEL_TILE_SPEF="$(corner_path "$tile_spef" "$corner")" \
        MODEL_VIEW_SPEF="$view_spef" MODEL_PATHS=$paths MODEL_PERIOD=$period MODEL_UNANNOTATED_LIMIT=0 \
        "${tool[@]}" "$tcl"
}

steps="liberty_scan flat liberty_paths tile"
start_sessions
run_corners

# TABLE
run_table "table.txt, stages.tsv, causes.tsv"
