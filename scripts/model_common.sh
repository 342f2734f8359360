# Sourced by scripts/model_vs_flat.sh and scripts/top_model_vs_flat.sh once they have set name, scripts,
# out, runs, jobs, limit and steps, and defined step_command, which runs one step of one run.
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
tcl=$scripts/$name.tcl
all_runs="SS:max:func FF:min:func TT:max:func TT:min:func FF:max:func SS:min:func \
SS:max:shift FF:min:shift TT:max:shift TT:min:shift FF:max:shift SS:min:shift"

# TOLERANCE
# A view fails where it reads more slack than flat timing by over 1.0 ps at any pin. Measured on run 27,
# the comparison's own noise is below that. The block alone at a view's own conditions gives every
# written check back to 0.001 ps. The tile alone at the flat chip's slews, derates and parasitics against
# the same tile inside the flat chip, over the 40 worst input pins at SS and FF, differs by up to 0.47 ps,
# since the tile alone sees an ideal ramp at its pin. A check table over data and clock slew at 5, 10,
# 20, ... 320 ps, interpolated at those pins' flat slews, is within 0.05 ps of the tile timed directly.
# The sum, 0.52 ps, is rounded up to the next whole ps.
tolerance=1.0

positive() {
    case $2 in ''|*[!0-9]*|0) echo "$name: --$1 must be a positive number" >&2; exit 2 ;; esac
}

corner_path() {
    local pattern=$1 corner=$2
    local lower
    lower=$(echo "$corner" | tr '[:upper:]' '[:lower:]')
    pattern=${pattern//\{corner\}/$corner}
    realpath -m "${pattern//\{lower\}/$lower}"
}

mode_path() {
    local pattern=$1 run=$2
    corner_path "${pattern//\{mode\}/$(run_mode "$run")}" "$(run_corner "$run")"
}

liberty_files() {
    local corner=$1 vt part
    for vt in RVT LVT SLVT; do
        for part in AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
            OA_${vt}_${corner}_nldm_211120.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
            SEQ_${vt}_${corner}_nldm_220123.lib; do
            echo "$platform/lib/NLDM/asap7sc7p5t_$part"
        done
    done
}

# INPUTS
# A run is CORNER:SIDE[:MODE], with func as the mode where none is given.
run_corner() { echo "${1%%:*}"; }
run_side() { local rest=${1#*:}; echo "${rest%%:*}"; }
run_mode() { local rest=${1#*:}; [ "$rest" != "${rest#*:}" ] && echo "${rest#*:}" || echo func; }
run_folder() { echo "$(run_corner "$1")_$(run_side "$1")_$(run_mode "$1")"; }

check_run() {
    case $(run_corner "$1"):$(run_side "$1"):$(run_mode "$1") in
        SS:max:func | SS:min:func | TT:max:func | TT:min:func | FF:max:func | FF:min:func | \
            SS:max:shift | SS:min:shift | TT:max:shift | TT:min:shift | FF:max:shift | FF:min:shift) ;;
        *) echo "$name: unknown run $1 (CORNER:SIDE[:MODE], with SS, TT or FF, max or min, and func or shift)" >&2; exit 2 ;;
    esac
}


look_for() {
    local file
    for file in "$@"; do
        [ -f "$file" ] || { echo "$name: missing file $file" >&2; missing=1; }
    done
}

need_tool() {
    command -v "$1" >/dev/null || { echo "$name: no $1" >&2; missing=1; }
}

stop_if_missing() {
    if [ "$missing" -ne 0 ]; then
        echo "$name: FAIL"
        exit 1
    fi
}

# SESSIONS
# step_command runs its tool under timeout, and a session that runs out fails like any other. The tool
# stays in the script's process group (timeout --foreground), so that stopping the script stops it too.
session_timeout=${MODEL_SESSION_TIMEOUT:-3600}

# A token pipe holds one token a job, and every session takes one while it runs. A flat session holds
# up to about 4 GB, so the tokens are also capped at the free memory over 4.5 GB.
start_sessions() {
    mkdir -p "$out"
    local tokens slot fit
    fit=$(awk '/^MemAvailable:/ { print int($2 / 4718592) }' /proc/meminfo)
    if [ -n "$fit" ] && [ "$fit" -lt "$jobs" ]; then
        jobs=$((fit > 0 ? fit : 1))
        echo "$name: $jobs sessions at once, as many as the free memory holds"
    fi
    tokens=$(mktemp -u)
    mkfifo "$tokens"
    exec 3<>"$tokens"
    rm -f "$tokens"
    for ((slot = 0; slot < jobs; slot++)); do echo >&3; done
}

session() {
    local run=$1 step=$2
    local folder=$out/$(run_folder "$run")
    local log=$folder/$step.log
    local label="$(run_corner "$run") $(run_side "$run") $(run_mode "$run") $step"
    mkdir -p "$folder"
    read -r -u 3
    local start=$SECONDS
    step_command "$(run_corner "$run")" "$(run_side "$run")" "$step" "$(run_mode "$run")" "$folder" >"$log" 2>&1
    local status=$?
    echo >&3
    echo "$label: $((SECONDS - start)) s"
    if [ $status -ne 0 ] || ! grep -q "^MODEL-DONE $step" "$log"; then
        [ $status -eq 124 ] && echo "MODEL-FAIL the session timed out" >>"$log"
        grep -q '^MODEL-FAIL' "$log" || echo "MODEL-FAIL the session ended early (exit $status)" >>"$log"
        echo "$label: FAIL $(grep -m1 '^MODEL-FAIL' "$log" | cut -d' ' -f2-) ($log)"
        return 1
    fi
}

chain() {
    local run=$1 step
    rm -rf "${out:?}/$(run_folder "$run")"
    for step in $steps; do
        session "$run" "$step" || return 1
    done
}

# Every corner's chain starts at once, or at most MOST chains run at once where it is given.
run_corners() {
    local most=${1:-0} run pid failed=0
    local pids=()
    started=$SECONDS
    for run in $runs; do
        while [ "$most" -gt 0 ] && [ "$(jobs -rp | wc -l)" -ge "$most" ]; do wait -n; done
        chain "$run" &
        pids+=($!)
    done
    for pid in "${pids[@]}"; do wait "$pid" || failed=1; done
    if [ $failed -ne 0 ]; then
        echo "$name: FAIL"
        exit 1
    fi
}

# TABLE
# The table step ends with a MODEL-VERDICT line, and only PASS passes.
run_table() {
    local files=$1
    env MODEL_STEP=table MODEL_WORK="$out" MODEL_RUNS="$runs" MODEL_LIMIT="$limit" MODEL_TOLERANCE="$tolerance" \
        sta -no_init -no_splash -exit "$tcl" >"$out/table.log" 2>&1
    if [ $? -ne 0 ] || ! grep -q '^MODEL-DONE table' "$out/table.log"; then
        echo "$name: FAIL $(grep -m1 '^MODEL-FAIL' "$out/table.log" | cut -d' ' -f2-) ($out/table.log)"
        exit 1
    fi
    grep -v '^MODEL-DONE\|^MODEL-VERDICT' "$out/table.log"
    echo "tables in $out ($files, optimism.tsv), $((SECONDS - started)) s"
    local verdict
    verdict=$(grep -m1 '^MODEL-VERDICT' "$out/table.log" | cut -d' ' -f2-)
    if [ "$verdict" != PASS ]; then
        echo "$name: FAIL ${verdict:-no verdict}"
        exit 1
    fi
    echo "$name: pass, no compared pin reads more slack on the views than flat by over $tolerance ps"
}
