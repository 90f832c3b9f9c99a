#!/bin/sh
# tools/eqcheck.sh WORK NETLIST STAGES, with the flow's settings in the environment
set -e
work=$1
netlist=$2
stages=$3

# eqcheck refuses paths through links and inputs in its own folder
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in"
mkdir -p "$work/in"

libs=""
for lib in $FLOW_CELL_LIBS $FLOW_MACRO_LIBS; do
    libs="$libs --lib $lib"
done
# reference from the RTL, without the scan outputs
gatesyn ref --top "$TOP" $libs -G MISS_ENTRIES="$MISS_ENTRIES" --remove-port scan_out \
    --findings "$work/in/findings.txt" -o "$work/in/ref.v" $SYNTH_RTL > "$work/ref.log" 2>&1

# the copy of the netlist keeps scan_out as an inner wire
sed -e '/^module /,/);/{/^ *scan_out,$/d;s/^ *scan_out);$/);/}' -e 's/^ *output \[15:0\] scan_out;/ wire [15:0] scan_out;/' \
    "$netlist" > "$work/in/net.v"
cp -r "$stages" "$work/in/stages"

liberty=$(for lib in $FLOW_CELL_LIBS $FLOW_MACRO_LIBS; do printf "'%s', " "$lib"; done | sed 's/, $//')
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$TOP'
verilog_design2_top: '$TOP'
liberty_files: [$liberty]
mode: replace
golden_x: free
coarse_cells: true
clock: ['mc_clk', 'hclk']
control_rule: off
constants: {scan_en: 0}
reset: {mc_rst_n: 0, hresetn: 0}
reset_cycles: 8
hints: ['in/stages']
threads: $FLOW_THREADS
budget_wall_s: 1800
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

cd "$work"
eqcheck --config job.yaml > run.log 2>&1 || { status=$?; tail -20 run.log; echo "eqcheck: exit $status"; exit 1; }
tail -3 run.log
