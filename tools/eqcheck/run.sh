#!/usr/bin/env bash
# Equivalence check of one netlist against the RTL
set -euo pipefail

usage() {
    echo "usage: run.sh --work DIR --stages DIR --netlist FILE [--via SYNTH_NETLIST]" \
        "[--swap-cell FROM=TO --expect-difference]" >&2
    exit 4
}

work=
stages=
netlist=
via=
swap=
expect=equivalent
while [ $# -gt 0 ]; do
    case $1 in
        --work) work=$2; shift 2 ;;
        --stages) stages=$2; shift 2 ;;
        --netlist) netlist=$2; shift 2 ;;
        --via) via=$2; shift 2 ;;
        --swap-cell) swap=$2; shift 2 ;;
        --expect-difference) expect=different; shift ;;
        *) usage ;;
    esac
done
[ -n "$work" ] && [ -n "$netlist" ] && [ -n "$stages" ] || usage
if [ "$expect" = different ] && [ -z "$swap" ]; then
    usage
fi

: "${DESIGN_NAME:?}" "${LANES:?}" "${RTL_FILES:?}" "${SLOW_LIB_FILES:?}" "${ADDITIONAL_SLOW_LIBS:?}"
: "${EQ_CLOCKS:?}" "${EQ_CONSTANTS:?}" "${EQ_SCAN_PORTS:?}" "${EQ_THREADS:?}" "${EQ_BUDGET_S:?}"
repo=$PWD

# Resolve every path, since the checker refuses a path through a symbolic link
for input in "$netlist" "$stages/hints.lec" ${via:+"$via"}; do
    if [ ! -f "$input" ]; then
        echo "eqcheck: missing $input" >&2
        exit 4
    fi
done
netlist=$(realpath -e "$netlist")
stages=$(realpath -e "$stages")
if [ -n "$via" ]; then
    via=$(realpath -e "$via")
fi
mkdir -p "$work"
work=$(realpath -e "$work")
libraries=()
for lib in $SLOW_LIB_FILES $ADDITIONAL_SLOW_LIBS; do
    libraries+=("$(realpath -e "$lib")")
done
rm -rf "$work/rtl" "$work/layout"
echo "eqcheck: working folder $work"

remove_ports=()
for port in $EQ_SCAN_PORTS; do
    remove_ports+=(--remove-port "$port")
done

quoted() {
    local list=
    for item in "$@"; do
        list="$list${list:+, }'$item'"
    done
    echo "[$list]"
}

constants=
for constant in $EQ_CONSTANTS; do
    constants="$constants${constants:+, }${constant%%=*}: ${constant#*=}"
done

# Copy a netlist without the scan outputs, and change one gate if asked
copy_netlist() {
    local source=$1 target=$2 change=$3
    local options=(--top "$DESIGN_NAME" "${remove_ports[@]}")
    if [ -n "$change" ]; then
        options+=(--swap-cell "$change")
    fi
    python3 "$repo/tools/eqcheck/copy_netlist.py" "${options[@]}" "$source" "$target"
}

# Write the part of a job that every proof shares
job_common() {
    cat <<EOF
verilog_design1_top: '$DESIGN_NAME'
verilog_design2_top: '$DESIGN_NAME'
liberty_files: $(quoted "${libraries[@]}")
mode: replace
clock: $(quoted $EQ_CLOCKS)
control_rule: off
constants: {$constants}
threads: $EQ_THREADS
budget_wall_s: $EQ_BUDGET_S
report_json: report.json
log_file: eqcheck.log
EOF
}

# Prove one job from inside its folder and keep its exit code in status
status=0
prove() {
    local folder=$1
    local start=$SECONDS
    echo "eqcheck: proving $folder with $EQ_THREADS threads, at most $EQ_BUDGET_S s"
    status=0
    (cd "$folder" && eqcheck --config job.yaml > run.log 2>&1) || status=$?
    grep 'Verdict' "$folder/run.log" || tail -20 "$folder/run.log"
    echo "eqcheck: exit $status after $((SECONDS - start)) s"
}

# Write the reference without the scan outputs, which the RTL only ties low
rtl=$work/rtl
mkdir -p "$rtl/in"
echo "eqcheck: reference from the RTL, LANES=$LANES"
lib_options=()
for lib in "${libraries[@]}"; do
    lib_options+=(--lib "$lib")
done
if ! gatesyn ref --top "$DESIGN_NAME" -G "LANES=$LANES" "${lib_options[@]}" "${remove_ports[@]}" \
    --threads "$EQ_THREADS" --findings "$rtl/in/ref.findings" -o "$rtl/in/ref.v" $RTL_FILES \
    > "$rtl/ref.log" 2>&1; then
    tail -20 "$rtl/ref.log"
    exit 4
fi
cp -r "$stages" "$rtl/in/stages"

# Prove the synthesized netlist against the RTL, with the stages of synthesis as hints
if [ -n "$via" ]; then
    echo "eqcheck: RTL against $via"
    copy_netlist "$via" "$rtl/in/net.v" ""
else
    echo "eqcheck: RTL against $netlist"
    copy_netlist "$netlist" "$rtl/in/net.v" "$swap"
fi
{
    echo "# Written by tools/eqcheck/run.sh"
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "coarse_cells: true"
    echo "golden_x: free"
    echo "hints: ['in/stages']"
    job_common
} > "$rtl/job.yaml"
prove "$rtl"

# Prove a netlist after layout against the synthesized one, which needs no hints.
# A single job from the RTL to the routed netlist ran out of time on the accumulators of the allocator.
if [ -n "$via" ]; then
    if [ "$status" -ne 0 ]; then
        echo "eqcheck: the synthesized netlist is not proved (exit $status), see $rtl/run.log" >&2
        exit 1
    fi
    layout=$work/layout
    mkdir -p "$layout/in"
    echo "eqcheck: $via against $netlist"
    copy_netlist "$via" "$layout/in/synth.v" ""
    copy_netlist "$netlist" "$layout/in/net.v" "$swap"
    {
        echo "# Written by tools/eqcheck/run.sh"
        echo "input_paths:"
        echo "  - ['in/synth.v']"
        echo "  - ['in/net.v']"
        job_common
    } > "$layout/job.yaml"
    prove "$layout"
fi

# Pass on a proof, or on a difference where one was planted
if [ "$expect" = different ]; then
    if [ "$status" -eq 1 ]; then
        echo "eqcheck: the changed gate was found"
        exit 0
    fi
    echo "eqcheck: the changed gate was not found (exit $status)" >&2
    exit 1
fi
if [ "$status" -ne 0 ]; then
    echo "eqcheck: not proved (exit $status)" >&2
    exit 1
fi
echo "eqcheck: proved"
