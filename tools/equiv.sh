#!/bin/sh
# Proves the last netlist of a level's flow equal to its RTL, in functional mode.
# Environment: DESIGN, RESULTS, RTL_FILES, SLOW_LIBS, MACRO_LIBS, THREADS, EQUIV_NETLIST,
# EQUIV_REMOVE (outputs that scan adds), EQUIV_HOLD (inputs held, as name:value), EQUIV_BUDGET (s).
set -e

# eqcheck refuses paths through a link and inputs in its working folder
work=$(realpath -m "$RESULTS/equiv")
rm -rf "$work"
mkdir -p "$work/in"
root=$(pwd)

libs=""
for lib in $SLOW_LIBS $MACRO_LIBS; do
    libs="$libs --lib $(realpath "$lib")"
done
removed=""
for port in $EQUIV_REMOVE; do
    removed="$removed --remove-port $port"
done

gatesyn ref --top "$DESIGN" $libs $removed --threads "$THREADS" \
    --findings "$work/in/findings.txt" -o "$work/in/ref.v" $RTL_FILES

python3 tools/drop_ports.py "$EQUIV_NETLIST" "$work/in/net.v" $EQUIV_REMOVE
cp -r "$RESULTS/1_synth_stages" "$work/in/stages"

{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: '$DESIGN'"
    echo "verilog_design2_top: '$DESIGN'"
    printf "liberty_files: ["
    sep=""
    for lib in $SLOW_LIBS $MACRO_LIBS; do
        printf "%s'%s'" "$sep" "$(cd "$root" && realpath "$lib")"
        sep=", "
    done
    echo "]"
    echo "mode: replace"
    echo "golden_x: free"
    echo "coarse_cells: true"
    echo "clock: ['clk']"
    printf "constants: {"
    sep=""
    for hold in $EQUIV_HOLD; do
        printf "%s%s: %s" "$sep" "${hold%%:*}" "${hold##*:}"
        sep=", "
    done
    echo "}"
    echo "hints: ['in/stages']"
    echo "threads: $THREADS"
    echo "budget_wall_s: $EQUIV_BUDGET"
    echo "report_json: 'report.json'"
    echo "log_file: 'equiv.log'"
} > "$work/job.yaml"

cd "$work"
eqcheck --config job.yaml
