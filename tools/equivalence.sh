#!/usr/bin/env bash
# Equivalence of a level's routed netlist with its RTL: equivalence.sh LEVEL NETLIST STAGES RTL...
# Environment: LIB_FILES (slow corner), BLACKBOXES, the macros' libraries
# (BOX_LIB_FILES), SCAN_ENTRY (the instance whose scan inputs the RTL takes
# from the ports), THREADS, OUT_DIR.
set -euo pipefail

level=$1
netlist=$2
stages=$3
shift 3
rtl=("$@")

# eqcheck refuses paths through a symbolic link and inputs in its working
# folder, so it runs in the real output folder with its inputs one below.
mkdir -p "$OUT_DIR/inputs"
work=$(realpath "$OUT_DIR")
stages=$(realpath "$stages")

boxes=()
for box in $BLACKBOXES; do
  boxes+=(--blackbox "$box")
done
libs=()
for lib in $LIB_FILES ${BOX_LIB_FILES:-}; do
  libs+=(--lib "$lib")
done

# Reference from the RTL, without the scan outputs, which the RTL ties low
# and the netlist drives from the chains stitched in layout
gatesyn ref --top "$level" "${libs[@]}" "${boxes[@]}" --remove-port scan_out \
  --findings "$work/inputs/findings.txt" -o "$work/inputs/reference.v" "${rtl[@]}" \
  > "$work/reference.log" 2>&1

# The netlist with the scan outputs taken off likewise. At the top, layout
# puts the south-strip flops ahead of the first partition's scan inputs,
# which the check compares as a black box's pins: they get the ports back,
# as in the RTL. The chains' order is the scan shift simulation's to check.
entry=()
if [ -n "${SCAN_ENTRY:-}" ]; then
  entry=(--connect "$SCAN_ENTRY" scan_in scan_in)
fi
python3 "$(dirname "$0")/netlist_copy.py" "$netlist" "$work/inputs/netlist.v" --remove-port scan_out "${entry[@]}"

lib_list=$(printf "'%s', " $LIB_FILES ${BOX_LIB_FILES:-})
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['inputs/reference.v', 'inputs/reference.v.boxes']
  - ['inputs/netlist.v', 'inputs/reference.v.boxes']
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: [core_clk, ring_clk]
control_rule: off
constants: {scan_en: 0}
hints: ['$stages']
threads: $THREADS
budget_wall_s: 1800
report_json: report.json
log_file: eqcheck.log
EOF

cd "$work"
eqcheck --config job.yaml
