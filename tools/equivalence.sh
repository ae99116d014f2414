#!/usr/bin/env bash
# usage: tools/equivalence.sh NETLIST WORK_FOLDER
# EQUIVALENCE_DESIGN names the design description whose RTL is the reference (design.json).
set -euo pipefail

netlist=$(realpath "$1")
work=$(realpath -m "$2")
kit=$FLOW_HOME/platforms/ihp-sg13g2/lib
cells=$kit/sg13g2_stdcell_slow_1p08V_125C.lib
sram=$kit/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
stages=$(realpath "$(dirname "$netlist")")/1_synth_stages
mapfile -t sources < <(python3 -c 'import json, os; print("\n".join(json.load(open(os.environ.get("EQUIVALENCE_DESIGN", "design.json")))["files"]))')

# the checker refuses links and inputs beside its job, so the inputs go one folder down
rm -rf "$work"
mkdir -p "$work/in"
cp -r "$stages" "$work/in/stages"

gatesyn ref --top colusa_c2c --lib "$cells" --lib "$sram" --remove-port scan_out \
    --findings "$work/in/ref.findings" -o "$work/in/ref.v" "${sources[@]}"

# scan_out becomes an inner wire of the netlist's copy
python3 - "$netlist" "$work/in/net.v" <<'EOF'
import re, sys
text = open(sys.argv[1]).read()
header = re.search(r"\bmodule\s+colusa_c2c\s*\((.*?)\);", text, re.S)
ports = [port.strip() for port in header.group(1).split(",")]
kept = ", ".join(port for port in ports if port != "scan_out")
text = text[:header.start(1)] + kept + text[header.end(1):]
text = re.sub(r"\boutput\s+(\[8:0\]\s+)?scan_out\s*;", r"wire \1scan_out;", text, count=1)
open(sys.argv[2], "w").write(text)
EOF

cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'colusa_c2c'
verilog_design2_top: 'colusa_c2c'
liberty_files: ['$cells', '$sram']
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk', 'hclk']
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
report_json: 'report.json'
log_file: 'eqcheck.log'
threads: ${THREADS:-8}
budget_wall_s: ${EQUIVALENCE_BUDGET:-1800}
EOF

cd "$work"
eqcheck --config job.yaml
