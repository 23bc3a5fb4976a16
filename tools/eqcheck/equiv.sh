#!/bin/bash
# Proves a netlist of the flow equal to the RTL with eqcheck; exits 0 only on its pass.
set -euo pipefail

if [ $# -ne 5 ]; then
  echo "usage: $0 NETLIST STAGES_FOLDER WORK_FOLDER THREADS WALL_SECONDS" >&2
  exit 2
fi
netlist=$1
stages=$2
threads=$4
wall=$5

# eqcheck refuses paths through links and inputs in its own folder, so it runs in the real folder with the
# inputs one level below.
work=$(realpath -m "$3")
rm -rf "$work"
mkdir -p "$work/in"

kit=$PDK_ROOT/sky130A/libs.ref
libs=(
  "$kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib"
  "$kit/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib"
  "$kit/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib"
)
lib_args=()
for lib in "${libs[@]}"; do
  lib_args+=(--lib "$lib")
done

# scan
# Once the flops are scan flops, scan_out carries the chains and scan_en = 0 gives the functional mode. The RTL ties
# scan_out to 0, so it is taken off both designs.
ref_args=()
constants=""
if grep -q 'sky130_fd_sc_hd__sdf' "$netlist"; then
  ref_args+=(--remove-port scan_out)
  constants="constants: {scan_en: 0}"
  tclsh tools/eqcheck/remove_port.tcl "$netlist" scan_out > "$work/in/netlist.v"
else
  cp "$netlist" "$work/in/netlist.v"
fi
cp -r "$stages" "$work/in/stages"

# reference
gatesyn ref --top honfleur_cte "${lib_args[@]}" "${ref_args[@]}" --findings "$work/in/reference.findings" \
  -o "$work/in/reference.v" rtl/*.sv 2> "$work/reference.log" || { tail -n 20 "$work/reference.log"; exit 1; }

# An x, an undriven net or a case pragma of the RTL lets the netlist take either value there.
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case) ' "$work/in/reference.findings"; then
  golden_x=dont_care
  echo "golden_x: dont_care, for these findings of the reference:"
  grep -E '^(x|undriven|full_case|parallel_case) ' "$work/in/reference.findings"
fi

# job
# Every clock is listed. With three clocks, glitches and crossings are not judged (control_rule: off); sign-off's
# crossing check covers them.
# The clock tree copies each clock gate, and the copies agree with the RTL's one gate only from a reset, so the proof
# starts from all three resets held together, for 20 ticks as in the specification's minimum reset length.
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: honfleur_cte
verilog_design2_top: honfleur_cte
liberty_files: ['${libs[0]}', '${libs[1]}', '${libs[2]}']
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: [fclk, core_clk, apb_clk]
control_rule: off
hints: ['in/stages']
threads: $threads
budget_wall_s: $wall
report_json: report.json
log_file: eqcheck.log
reset: {apb_rst_n: 0, core_rst_n: 0, fclk_rst_n: 0}
reset_cycles: 20
$constants
EOF

cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep 'Verdict:' run.log || tail -n 5 run.log
exit $status
