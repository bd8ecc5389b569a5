#!/bin/sh
set -eu
netlist=$(realpath "$1")
work=$(realpath -m "$2")
root=$(pwd)

# INPUTS
# eqcheck refuses paths through links and inputs in its working folder, so the inputs are real copies one
# folder below it.
rm -rf "$work"
mkdir -p "$work/in"
cp -rl "$(realpath "$EQUIV_STAGES")" "$work/in/stages" 2>/dev/null || cp -r "$(realpath "$EQUIV_STAGES")" "$work/in/stages"
"$root/scripts/drop_output_port" "$netlist" scan_out "$work/in/net.v"

# REFERENCE
libs=""
for lib in $EQUIV_LIBS; do libs="$libs --lib $lib"; done
parameters=""
for assignment in $EQUIV_PARAMETERS; do parameters="$parameters -G $assignment"; done
gatesyn ref --top "$EQUIV_TOP" $libs $parameters --remove-port scan_out --ignore-assertions \
    --threads "$EQUIV_THREADS" --findings "$work/in/findings.txt" -o "$work/in/ref.v" $EQUIV_RTL

# An x or an open input of the RTL lets the netlist take any value there, as synthesis did.
golden_x=free
if grep -Eq '^(x|z|undriven|full_case|parallel_case) ' "$work/in/findings.txt"; then
    golden_x=dont_care
    grep -E '^(x|z|undriven|full_case|parallel_case) ' "$work/in/findings.txt" | sed 's/^/finding: /'
fi

# JOB
quoted=""
for lib in $EQUIV_LIBS; do quoted="$quoted${quoted:+, }'$lib'"; done
clocks=$(echo $EQUIV_CLOCKS | sed 's/ /, /g')
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: $EQUIV_TOP
verilog_design2_top: $EQUIV_TOP
liberty_files: [$quoted]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: [$clocks]
control_rule: off
constants: {scan_en: 0}
reset: {rst_n: 0, timer_rst_n: 0}
reset_cycles: 4
hints: ['in/stages']
budget_wall_s: 600
threads: $EQUIV_THREADS
report_json: report.json
log_file: eqcheck.log
EOF

# PROOF
# Only exit 0 is a proof. A good netlist is proved in about a minute, but a planted fault ran into a 30-minute
# budget with exit 2 (no answer), so the budget is kept to 10 minutes and any exit but 0 fails.
cd "$work"
status=0
eqcheck --config job.yaml || status=$?
echo "equivalence of $1: exit $status"
exit $status
