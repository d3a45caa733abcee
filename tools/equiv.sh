#!/bin/bash
# Equivalence of a netlist with the RTL
set -euo pipefail

top=$1
file_list=$2
netlist=$3
stages=$4
work=$5
threads=$6
wall_s=$7
shift 7
parameters=()
for parameter in "$@"; do
    parameters+=(-G "$parameter")
done

# eqcheck refuses paths through links and inputs in its own folder
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"
libs=()
for lib in $SS_LIBS $SRAM_LIBS; do
    libs+=(--lib "$(realpath "$lib")")
done

# Reference without the scan outputs
gatesyn ref --top "$top" "${libs[@]}" "${parameters[@]}" \
    --remove-port scan_out \
    --findings "$work/in/ref.findings" \
    -o "$work/in/ref.v" \
    -f "$file_list"

# Netlist copy without the scan outputs
# The stages of a synthesis guide the search. A netlist that no synthesis of this RTL made, such as
# a layout patched by hand, goes without them (stages "none"), since another synthesis's stages
# lead the search astray.
python3 scripts/drop_ports.py scan_out < "$netlist" > "$work/in/netlist.v"
hints="['in/stages']"
if [ "$stages" = none ]; then
    hints="[]"
else
    cp -r "$stages" "$work/in/stages"
fi

# RTL x is a free choice of the design, so the netlist may take any value there.
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case)\b' "$work/in/ref.findings"; then
    golden_x=dont_care
fi

liberty=$(for lib in $SS_LIBS $SRAM_LIBS; do printf "'%s', " "$(realpath "$lib")"; done)
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/netlist.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${liberty%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['clk', 'ring_clk']
control_rule: off
constants: {scan_en: 0}
hints: $hints
threads: $threads
budget_wall_s: $wall_s
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF

cd "$work"
eqcheck --config job.yaml
