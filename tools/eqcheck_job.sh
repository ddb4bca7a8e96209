#!/bin/sh
# Job file for eqcheck: the netlist of the layout against the RTL's reference
folder=$1
top=$2
stages=$(realpath -e "$3") || exit 1
libraries=$(printf "'%s', " $4 | sed 's/, $//')

cat <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$libraries]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk', 'ring_clk']
control_rule: off
constants: {scan_en: 0}
reset: {rst_n: 0, ring_rst_n: 0}
reset_cycles: 4
unset_registers: chosen_after_reset
hints: ['$stages']
budget_wall_s: 1200
threads: 4
report_json: 'report.json'
JOB
