# Sourced by scripts/model_vs_flat.sh and scripts/top_model_vs_flat.sh once they have set name, scripts,
# out, runs, jobs, limit and steps, and defined step_command, which runs one step of one corner.
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
tcl=$scripts/$name.tcl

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
check_run() {
    case ${1%%:*}:${1##*:} in
        SS:max | SS:min | FF:max | FF:min) ;;
        *) echo "$name: unknown run $1 (CORNER:SIDE, with SS or FF and max or min)" >&2; exit 2 ;;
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
# A token pipe holds one token a job, and every session takes one while it runs.
start_sessions() {
    mkdir -p "$out"
    local tokens slot
    tokens=$(mktemp -u)
    mkfifo "$tokens"
    exec 3<>"$tokens"
    rm -f "$tokens"
    for ((slot = 0; slot < jobs; slot++)); do echo >&3; done
}

session() {
    local corner=$1 side=$2 step=$3
    local folder=$out/$corner
    local log=$folder/$step.log
    mkdir -p "$folder"
    read -r -u 3
    local start=$SECONDS
    step_command "$corner" "$side" "$step" >"$log" 2>&1
    local status=$?
    echo >&3
    echo "$corner $step: $((SECONDS - start)) s"
    if [ $status -ne 0 ] || ! grep -q "^MODEL-DONE $step" "$log"; then
        grep -q '^MODEL-FAIL' "$log" || echo "MODEL-FAIL the session ended early (exit $status)" >>"$log"
        echo "$corner $step: FAIL $(grep -m1 '^MODEL-FAIL' "$log" | cut -d' ' -f2-) ($log)"
        return 1
    fi
}

chain() {
    local corner=${1%%:*} side=${1##*:} step
    rm -rf "${out:?}/$corner"
    for step in $steps; do
        session "$corner" "$side" "$step" || return 1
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
run_table() {
    local files=$1
    env MODEL_STEP=table MODEL_WORK="$out" MODEL_CORNERS="$runs" MODEL_LIMIT="$limit" \
        sta -no_init -no_splash -exit "$tcl" >"$out/table.log" 2>&1
    if [ $? -ne 0 ] || ! grep -q '^MODEL-DONE table' "$out/table.log"; then
        echo "$name: FAIL $(grep -m1 '^MODEL-FAIL' "$out/table.log" | cut -d' ' -f2-) ($out/table.log)"
        exit 1
    fi
    grep -v '^MODEL-DONE' "$out/table.log"
    echo "tables in $out ($files), $((SECONDS - started)) s"
    echo "$name: done"
}
