#!/usr/bin/env bash
# Four-state reset simulation in Icarus: no control output is unknown after reset.
#   scripts/reset_x_check.sh              the RTL
#   scripts/reset_x_check.sh NETLIST.v    a gate-level netlist of vse
#   scripts/reset_x_check.sh DATABASE.odb the netlist of a layout database
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
netlist=${1:-}
work=${VSE_CHECK_WORK:-/var/cache/vse-work/checks}/reset_x
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
start=$SECONDS

for tool in iverilog vvp yosys python3 openroad; do
  command -v $tool >/dev/null || { echo "reset_x_check: $tool not found"; exit 1; }
done

# SRAM models as the kit ships them
models=()
for name in RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist \
            RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist \
            RM_IHPSG13_1P_core_behavioral_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal; do
  test -f "$sram/$name.v" || { echo "reset_x_check: missing SRAM model $sram/$name.v"; exit 1; }
  models+=("$sram/$name.v")
done

# Design: the RTL of design.json, or the netlist with cells from Liberty
if [ -z "$netlist" ]; then
  run=$work/rtl
  mkdir -p "$run"
  mapfile -t design < <(cd "$root" && python3 -c '
import glob, json
for pattern in json.load(open("design.json"))["files"]:
    for path in sorted(glob.glob(pattern)):
        print(path)')
  design=("${design[@]/#/$root/}" "$root/tb/cells/sg13g2_slgcp_1.v")
  echo "design: RTL, ${#design[@]} files"
else
  test -s "$netlist" || { echo "reset_x_check: no netlist at $netlist"; exit 1; }
  run=$work/$(basename "${netlist%.*}")
  mkdir -p "$run"
  if [[ $netlist == *.odb ]]; then
    ODB=$(realpath "$netlist") OUT=$run openroad -no_init -exit "$root/scripts/write_netlist.tcl" > "$run/netlist.log" 2>&1 ||
      { echo "reset_x_check: cannot write the netlist of $netlist"; exit 1; }
    netlist=$run/vse.v
  fi
  "$root/scripts/cell_models.sh" "$run/cells.v"
  design=("$(realpath "$netlist")" "$run/cells.v")
  echo "design: netlist $netlist"
fi

cd "$run"
iverilog -g2012 -o reset.vvp -s vse_reset_tb "$root/tb/checks/vse_reset_tb.sv" "${design[@]}" "${models[@]}" \
  > compile.log 2>&1 || { grep -v "sorry: constant selects" compile.log | head -20; echo "reset_x_check: compile failed"; exit 1; }
vvp -n reset.vvp > sim.log 2>&1 || true

grep -E "^(unknown|FIGURE|resets released|RESET CHECK)" sim.log || true
echo "run time $((SECONDS - start)) s, log $run/sim.log"
if grep -q "^RESET CHECK PASS" sim.log && ! grep -q "^RESET CHECK FAIL" sim.log; then
  echo "PASS no control output unknown after reset"
  exit 0
fi
echo "FAIL control outputs unknown, or the simulation did not finish"
exit 1
