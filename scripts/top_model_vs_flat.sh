#!/usr/bin/env bash
# Usage: scripts/top_model_vs_flat.sh [--handoff DIR] [--out DIR] [--model-lib FILE] [--sdc FILE] [--tile-lib FILE]
#     [--top-netlist FILE] [--tile-netlist FILE] [--top-spef FILE] [--tile-spef FILE]
#     [--runs "CORNER:SIDE[:MODE] ..."] [--paths N] [--limit PS] [--jobs N]
# {corner} in a path stands for SS, TT or FF, {lower} for ss, tt or ff, {mode} for func or shift. Each
# option's default may also be set by its TOP_MODEL_ variable (TOP_MODEL_HANDOFF, TOP_MODEL_MODEL_LIB and so on).
set -uo pipefail

handoff=${TOP_MODEL_HANDOFF:-build/handoff}
out=${TOP_MODEL_OUT:-}
model_lib=${TOP_MODEL_MODEL_LIB:-}
sdc=${TOP_MODEL_SDC:-}
tile_lib=${TOP_MODEL_TILE_LIB:-}
top_netlist=${TOP_MODEL_TOP_NETLIST:-}
tile_netlist=${TOP_MODEL_TILE_NETLIST:-}
top_spef=${TOP_MODEL_TOP_SPEF:-}
tile_spef=${TOP_MODEL_TILE_SPEF:-}
runs=${TOP_MODEL_RUNS:-}
paths=${TOP_MODEL_PATHS:-20}
limit=${TOP_MODEL_LIMIT:-5}
jobs=${TOP_MODEL_JOBS:-1}

while [ $# -gt 0 ]; do
    case $1 in
        --handoff) handoff=$2 ;;
        --out) out=$2 ;;
        --model-lib) model_lib=$2 ;;
        --sdc) sdc=$2 ;;
        --tile-lib) tile_lib=$2 ;;
        --top-netlist) top_netlist=$2 ;;
        --tile-netlist) tile_netlist=$2 ;;
        --top-spef) top_spef=$2 ;;
        --tile-spef) tile_spef=$2 ;;
        --runs) runs=$2 ;;
        --paths) paths=$2 ;;
        --limit) limit=$2 ;;
        --jobs) jobs=$2 ;;
        *) echo "top_model_vs_flat: unknown option $1" >&2; exit 2 ;;
    esac
    shift 2
done

top=hallstatt_iso
tile=iso_tile
scripts=$(cd "$(dirname "$0")" && pwd)
name=top_model_vs_flat
source "$scripts/model_common.sh" || { echo "top_model_vs_flat: FAIL"; exit 1; }
runs=${runs:-$all_runs}
handoff=$(realpath -m "$handoff")
out=$(realpath -m "${out:-build/top_model_vs_flat}")
[ -n "$model_lib" ] || model_lib="$handoff/$top/${top}_{lower}.lib"
[ -n "$sdc" ] || sdc="$handoff/$top/${top}_{mode}_{lower}.sdc"
[ -n "$tile_lib" ] || tile_lib="$handoff/$tile/${tile}_{lower}.lib"
top_netlist=$(realpath -m "${top_netlist:-$handoff/$top/$top.v}")
tile_netlist=$(realpath -m "${tile_netlist:-$handoff/$tile/$tile.v}")
[ -n "$top_spef" ] || top_spef="$handoff/$top/${top}_{lower}.spef"
[ -n "$tile_spef" ] || tile_spef="$handoff/$tile/${tile}_{lower}.spef"

positive jobs "$jobs"
positive paths "$paths"
case $limit in ''|*[!0-9.]*) echo "top_model_vs_flat: --limit must be a number of ps" >&2; exit 2 ;; esac

# INPUTS
# Every file is looked for before any session starts.
missing=0
for run in $runs; do
    check_run "$run"
    corner=$(run_corner "$run")
    look_for $(liberty_files "$corner") "$(corner_path "$model_lib" "$corner")" "$(mode_path "$sdc" "$run")" \
        "$(corner_path "$tile_lib" "$corner")" "$(corner_path "$top_spef" "$corner")" "$(corner_path "$tile_spef" "$corner")"
done
look_for "$top_netlist" "$tile_netlist" "$tcl" "$scripts/model_common.tcl"
need_tool sta
stop_if_missing

# SESSIONS
step_command() {
    local corner=$1 side=$2 step=$3 mode=$4 folder=$5
    timeout --foreground "$session_timeout" env MODEL_STEP=$step MODEL_WORK="$folder" MODEL_SIDE=$side MODEL_CORNER=$corner \
        MODEL_MODE=$mode MODEL_TOP=$top MODEL_TILE_CELL=$tile MODEL_TILE_COUNT=12 \
        MODEL_LIBERTY="$(liberty_files "$corner" | xargs)" MODEL_MODEL_LIB="$(corner_path "$model_lib" "$corner")" \
        MODEL_SDC="$(mode_path "$sdc" "$corner:$side:$mode")" \
        MODEL_TILE_LIB="$(corner_path "$tile_lib" "$corner")" MODEL_TOP_NETLIST="$top_netlist" \
        MODEL_TILE_NETLIST="$tile_netlist" MODEL_TOP_SPEF="$(corner_path "$top_spef" "$corner")" \
        MODEL_TILE_SPEF="$(corner_path "$tile_spef" "$corner")" MODEL_PATHS=$paths MODEL_UNANNOTATED_LIMIT=0 \
        sta -no_init -no_splash -threads 1 -exit "$tcl"
}

# Each corner runs its steps one after the other, and at most --jobs corners run at once.
steps="model flat block"
start_sessions
run_corners "$jobs"

# TABLE
run_table "table.txt, causes.tsv"
