#!/usr/bin/env bash
# Usage: scripts/vt_insertion_report.sh [--tile-db FILE] [--top-db FILE] [--handoff DIR] [--run NAME] [--out DIR]
#     [--jobs N]
# Vt mix of each level and of the chip (scripts/vt_mix.py on the final databases) and clock insertion to every
# flop (scripts/clock_insertion.sh on the hand-off's netlists and SPEF), written to report.txt in the output folder.
set -uo pipefail

tile_db=build/iso_tile/results/asap7/iso_tile/base/6_final.odb
top_db=build/hallstatt_iso/results/asap7/hallstatt_iso/base/6_final.odb
handoff=build/handoff
run=
out=build/vt_insertion
jobs=4

while [ $# -gt 0 ]; do
    case $1 in
        --tile-db) tile_db=$2 ;;
        --top-db) top_db=$2 ;;
        --handoff) handoff=$2 ;;
        --run) run=$2 ;;
        --out) out=$2 ;;
        --jobs) jobs=$2 ;;
        *) echo "vt_insertion_report: unknown option $1" >&2; exit 2 ;;
    esac
    shift 2
done

scripts=$(cd "$(dirname "$0")" && pwd)
rm -rf "$out"
mkdir -p "$out"
out=$(realpath "$out")
report=$out/report.txt
problems=()
slvt_max=25
rvt_min=30
insertion_max=595
skew_max=100

for file in "$tile_db" "$top_db" "$handoff"/iso_tile/iso_tile.v "$handoff"/hallstatt_iso/hallstatt_iso.v \
    "$handoff"/iso_tile/iso_tile_{ss,ff}.spef "$handoff"/hallstatt_iso/hallstatt_iso_{ss,ff}.spef; do
    if [ ! -s "$file" ]; then
        echo "vt_insertion_report: FAIL missing file $file"
        exit 1
    fi
done
# RUN AND COMMIT
# The databases are named by the checkout that holds them, and the report's scripts by their own. A
# checkout's build folder may be a link to a cache outside it, so the checkout is looked for along the path
# as written, before links are resolved.
holder() {
    local dir
    dir=$(realpath -s "$(dirname "$1")")
    while [ "$dir" != / ]; do
        [ -e "$dir/.git" ] && { echo "$dir"; return 0; }
        dir=$(dirname "$dir")
    done
    return 1
}
top_holder=$(holder "$top_db") || { echo "vt_insertion_report: FAIL no git checkout holds $top_db"; exit 1; }
tile_holder=$(holder "$tile_db") || { echo "vt_insertion_report: FAIL no git checkout holds $tile_db"; exit 1; }
tile_db=$(realpath "$tile_db")
top_db=$(realpath "$top_db")
handoff=$(realpath "$handoff")

describe() {
    local commit changed
    commit=$(git -C "$1" rev-parse --short=7 HEAD 2>/dev/null) || return 1
    changed=$(git --no-optional-locks -C "$1" status --porcelain --untracked-files=no 2>/dev/null | wc -l)
    echo "$(git -C "$1" rev-parse --show-toplevel) at commit $commit$([ "$changed" -gt 0 ] && echo ", $changed tracked files changed")"
}
databases=$(describe "$top_holder") || { echo "vt_insertion_report: FAIL no git checkout holds $top_db"; exit 1; }
tile_checkout=$(describe "$tile_holder") || { echo "vt_insertion_report: FAIL no git checkout holds $tile_db"; exit 1; }
[ "$tile_checkout" = "$databases" ] || problems+=("the tile's database is from $tile_checkout, the top's from $databases")
own=$(describe "$scripts") || own="$scripts, outside a git checkout"
[ -n "$run" ] || run="unnamed (databases of $(date -r "$top_db" '+%Y-%m-%d %H:%M'))"

# INSERTION SESSIONS
# Each flat session loads the whole chip (about 4 GB), so the chip's two corners share the jobs.
insertion() {
    local name=$1 corner=$2
    shift 2
    "$scripts/clock_insertion.sh" --runs "func:$corner shift:$corner" --out "$out/$name" \
        --jobs $(( jobs > 1 ? jobs / 2 : 1 )) "$@" >"$out/$name.log" 2>&1
}
for corner in SS FF; do
    spef=${corner,,}
    insertion tile_$spef $corner --top iso_tile --tiles 0 --top-netlist "$handoff/iso_tile/iso_tile.v" \
        --top-spef "$handoff/iso_tile/iso_tile_$spef.spef" &
    [ "$jobs" -gt 2 ] || wait
done
wait
for corner in SS FF; do
    spef=${corner,,}
    insertion chip_$spef $corner --top-netlist "$handoff/hallstatt_iso/hallstatt_iso.v" \
        --tile-netlist "$handoff/iso_tile/iso_tile.v" --top-spef "$handoff/hallstatt_iso/hallstatt_iso_$spef.spef" \
        --tile-spef "$handoff/iso_tile/iso_tile_$spef.spef" &
    [ "$jobs" -gt 2 ] || wait
done
wait

# VT MIX
vt_rows=()
declare -A vt
for level in iso_tile hallstatt_iso; do
    db=$tile_db
    [ $level = hallstatt_iso ] && db=$top_db
    openroad -python -exit "$scripts/vt_mix.py" "$db" >"$out/vt_$level.log" 2>&1
    summary=$(grep -E "^$level: [0-9]+ functional cells \([0-9]+ physical-only and [0-9]+ block instances left out\)" \
        "$out/vt_$level.log")
    if [ -z "$summary" ]; then
        problems+=("vt_mix.py gave no summary for $level ($out/vt_$level.log)")
        continue
    fi
    vt[$level,blocks]=$(echo "$summary" | sed -E 's/.* and ([0-9]+) block .*/\1/')
    for flavour in SLVT LVT RVT other; do
        count=$(awk -v flavour=$flavour '$1 == flavour && NF == 3 { print $2 }' "$out/vt_$level.log")
        if [ -z "$count" ]; then
            problems+=("vt_mix.py gave no $flavour count for $level")
            count=0
        fi
        vt[$level,$flavour]=$count
    done
done
tiles=${vt[hallstatt_iso,blocks]:-0}
for flavour in SLVT LVT RVT other; do
    vt[chip,$flavour]=$(( ${vt[hallstatt_iso,$flavour]:-0} + tiles * ${vt[iso_tile,$flavour]:-0} ))
done

share() {
    awk -v part="$1" -v total="$2" 'BEGIN { printf "%.1f", 100 * part / total }'
}

vt_row() {
    local key=$1 label=$2 total=0 flavour verdict=pass slvt lvt rvt
    for flavour in SLVT LVT RVT other; do total=$(( total + ${vt[$key,$flavour]:-0} )); done
    if [ $total -eq 0 ]; then
        problems+=("$label has no functional cell")
        return
    fi
    slvt=$(share "${vt[$key,SLVT]}" $total)
    lvt=$(share "${vt[$key,LVT]}" $total)
    rvt=$(share "${vt[$key,RVT]}" $total)
    if awk -v slvt=$slvt -v rvt=$rvt -v smax=$slvt_max -v rmin=$rvt_min 'BEGIN { exit !(slvt > smax || rvt < rmin) }'; then
        verdict=FAIL
        problems+=("$label: SLVT $slvt%, RVT $rvt%")
    fi
    [ "${vt[$key,other]:-0}" -eq 0 ] || problems+=("$label: ${vt[$key,other]} cells of no known flavour")
    vt_rows+=("$(printf '%-28s %8d %7d %5s%% %7d %5s%% %7d %5s%%  %s' "$label" $total "${vt[$key,SLVT]}" $slvt \
        "${vt[$key,LVT]}" $lvt "${vt[$key,RVT]}" $rvt $verdict)")
}
vt_row iso_tile "iso_tile"
vt_row hallstatt_iso "hallstatt_iso, own cells"
vt_row chip "chip (top and $tiles tiles)"

# The insertion runs on the hand-off's netlists and the Vt mix on the databases, so both must hold the same cells.
for set in tile chip; do
    key=$([ $set = tile ] && echo iso_tile || echo chip)
    cells=0
    for flavour in SLVT LVT RVT other; do cells=$(( cells + ${vt[$key,$flavour]:-0} )); done
    for log in "$out"/${set}_ss/*.log "$out"/${set}_ff/*.log; do
        linked=$(sed -nE 's/^FLAT-INFO ([0-9]+) leaf instances linked$/\1/p' "$log" 2>/dev/null)
        if [ -n "$linked" ] && [ "$linked" != "$cells" ]; then
            problems+=("$(basename "$log" .log) of $set linked $linked cells, and the databases hold $cells functional cells")
        fi
    done
done

# INSERTION
insertion_rows=()
for mode in func shift; do
    for corner in SS FF; do
        for set in tile chip; do
            log=$out/${set}_${corner,,}/${mode}_$corner.log
            lines=$(grep '^FLAT-INSERTION' "$log" 2>/dev/null)
            if ! echo "$lines" | grep -q "^FLAT-INSERTION $mode $corner all "; then
                problems+=("no insertion figures for $set in $mode at $corner ($log)")
                continue
            fi
            while read -r _ _ _ level count most least mean skew _; do
                case $set,$level in
                    tile,top) label="iso_tile alone, from its pin" ;;
                    tile,all) continue ;;
                    chip,top) label="chip, hallstatt_iso's flops" ;;
                    chip,tile) label="chip, the tiles' flops" ;;
                    chip,all) label="chip, every flop" ;;
                esac
                verdict=pass
                if awk -v most=$most -v skew=$skew -v imax=$insertion_max -v smax=$skew_max \
                    'BEGIN { exit !(most > imax || skew > smax) }'; then
                    verdict=FAIL
                    problems+=("$label in $mode at $corner: insertion $most ps, skew $skew ps")
                fi
                insertion_rows+=("$(printf '%-6s %-6s %-30s %7d %7s %7s %7s %7s  %s' $mode $corner "$label" $count \
                    $least $mean $most $skew $verdict)")
            done <<<"$lines"
        done
    done
done

# REPORT
{
    echo "Vt mix and clock insertion of Hallstatt-ISO"
    echo
    echo "run:       $run"
    echo "databases: $databases"
    echo "           $tile_db"
    echo "           $top_db"
    echo "views:     $handoff (netlists and SPEF for the insertion)"
    echo "scripts:   $own"
    echo
    echo "THRESHOLD-VOLTAGE MIX OF THE FUNCTIONAL CELLS (taps, fill and decap left out)"
    printf '%-28s %8s %14s %14s %14s  %s\n' level cells SLVT LVT RVT verdict
    printf '%s\n' "${vt_rows[@]}"
    echo "limits: SLVT at most $slvt_max%, RVT at least $rvt_min%, at every level"
    echo
    echo "CLOCK INSERTION FROM clk_core TO EVERY FLOP (ps, the mean of each flop's early and late arrival)"
    printf '%-6s %-6s %-30s %7s %7s %7s %7s %7s  %s\n' mode corner flops count min mean max skew verdict
    printf '%s\n' "${insertion_rows[@]}"
    echo "limits: insertion at most $insertion_max ps, skew at most $skew_max ps"
    echo
    if [ ${#problems[@]} -ne 0 ]; then
        printf 'problem: %s\n' "${problems[@]}"
        echo "vt_insertion_report: FAIL"
    else
        echo "vt_insertion_report: PASS"
    fi
} | tee "$report"
[ ${#problems[@]} -eq 0 ]
