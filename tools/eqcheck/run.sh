#!/usr/bin/env bash
# Equivalence of a pmon netlist with the RTL

set -euo pipefail

work_dir=$1
netlist=$(realpath "$2")
library_list=$(realpath "$3")
hints=""
if [[ -d $4 ]]; then
    hints=$(realpath "$4")
fi
multiplier_count=$5
shift 5
rtl_files=()
for file in "$@"; do
    rtl_files+=("$(realpath "$file")")
done
here=$(dirname "$(realpath "$0")")
threads=${EQCHECK_THREADS:-4}
budget=${EQCHECK_BUDGET_S:-3600}

# Work in the real folder, since the checker refuses paths through links
mkdir -p "$work_dir"
work_dir=$(realpath "$work_dir")
rm -rf "$work_dir/in" "$work_dir/job.yaml" "$work_dir/report.json" "$work_dir/eqcheck.log"
mkdir -p "$work_dir/in"
cd "$work_dir"
echo "eqcheck: $netlist in $work_dir"

# Write the reference without the scan outputs
# The RTL ties scan_out low and the chains are stitched in the layout, so
# both sides are compared without them and with scan_en held low.
mapfile -t libraries < "$library_list"
lib_args=()
for library in "${libraries[@]}"; do
    lib_args+=(--lib "$library")
done
echo "eqcheck: writing the reference"
gatesyn ref --top pmon "${lib_args[@]}" -G MULTIPLIER_COUNT="$multiplier_count" \
    --threads "$threads" --remove-port scan_out \
    --findings in/ref.findings -o in/ref.v "${rtl_files[@]}"

# Copy the netlist without the scan outputs
echo "eqcheck: copying the netlist"
tclsh "$here/drop_ports.tcl" "$netlist" in/net.v scan_out

# Copy the hints of the synthesis run
hint_line=""
if [[ -n $hints ]]; then
    cp -r "$hints" in/hints
    hint_line="hints: ['in/hints']"
    echo "eqcheck: hints from $hints"
    # The ladder's register rows must name the netlist's instances
    if [[ -f in/hints/ladder.txt ]]; then
        python3 "$here/hint_names.py" in/hints/ladder.txt in/net.v
    fi
fi

# Let an x of the reference take any value where the RTL leaves one open
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case)\b' in/ref.findings; then
    golden_x=dont_care
    echo "eqcheck: the reference leaves values open, so golden_x is dont_care:"
    grep -E '^(x|undriven|full_case|parallel_case)\b' in/ref.findings | head -20
fi

# Write the job
# Two clocks need control_rule off, so glitches and crossings are left to
# the sign-off's crossing check.
{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: 'pmon'"
    echo "verilog_design2_top: 'pmon'"
    printf "liberty_files: ["
    separator=""
    for library in "${libraries[@]}"; do
        printf "%s'%s'" "$separator" "$library"
        separator=", "
    done
    echo "]"
    echo "mode: replace"
    echo "golden_x: $golden_x"
    echo "coarse_cells: true"
    echo "clock: ['clk_core', 'pclk']"
    echo "control_rule: off"
    echo "constants: {scan_en: 0}"
    echo "ignored_cells: ['TAPCELL_ASAP7_75t_L', 'TAPCELL_ASAP7_75t_R', 'TAPCELL_ASAP7_75t_SL']"
    if [[ -n $hint_line ]]; then
        echo "$hint_line"
    fi
    echo "threads: $threads"
    echo "budget_wall_s: $budget"
    echo "report_json: 'report.json'"
    echo "log_file: 'eqcheck.log'"
} > job.yaml

# Run the check, which passes on exit 0 alone
echo "eqcheck: running, at most $budget s"
status=0
eqcheck --config job.yaml || status=$?
case $status in
    0) echo "eqcheck: PASS, the netlist equals the RTL" ;;
    1) echo "eqcheck: FAIL, the netlist differs from the RTL (see $work_dir/eqcheck.log)" ;;
    2) echo "eqcheck: FAIL, no answer (see $work_dir/eqcheck.log)" ;;
    *) echo "eqcheck: FAIL, the check could not run (exit $status)" ;;
esac
# Keep the verdict apart: 0 equal, 1 differs, 2 no answer, 3 could not run
case $status in
    0|1|2) exit $status ;;
    *) exit 3 ;;
esac
