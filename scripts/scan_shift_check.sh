#!/usr/bin/env bash
# Scan shift simulation through every chain of a stitched database:
#   scripts/scan_shift_check.sh [DATABASE.odb]
# The default is the latest of the flow's final, routed, clock-tree and placed databases.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
results=$root/build/flow/results/ihp-sg13g2/vse/base
odb=${1:-}
if [ -z "$odb" ]; then
  for stage in 6_final 5_route 4_cts 3_place 3_3_place_gp; do
    if [ -f "$results/$stage.odb" ]; then
      odb=$results/$stage.odb
      break
    fi
  done
fi
test -n "$odb" && test -f "$odb" || { echo "FAIL no stitched database (${odb:-none found in $results})"; exit 1; }
odb=$(realpath "$odb")
work=${VSE_CHECK_WORK:-/var/cache/vse-work/checks}/scan_shift/$(basename "$odb" .odb)
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
start=$SECONDS
for tool in openroad verilator yosys; do
  command -v $tool >/dev/null || { echo "FAIL $tool not found"; exit 1; }
done
mkdir -p "$work"
echo "database $odb"

# Netlist and chains from the database
ODB=$odb OUT=$work openroad -no_init -exit "$root/scripts/scan_netlist.tcl" > "$work/netlist.log" 2>&1 || {
  grep -E "FAIL|Error" "$work/netlist.log"
  echo "FAIL cannot trace the chains of $odb"
  exit 1
}
grep -E "^chain|on the chains" "$work/netlist.log"
test "$(wc -l < "$work/chains.txt")" = 8 || { echo "FAIL $work/chains.txt does not list eight chains"; exit 1; }
plusargs=()
while read -r chain clock length; do
  plusargs+=("+length$chain=$length")
done < "$work/chains.txt"

# Cells from Liberty; the SRAMs only need to elaborate
"$root/scripts/cell_models.sh" "$work/cells.v"
models=()
for name in RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist \
            RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist \
            RM_IHPSG13_1P_core_behavioral_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal; do
  models+=("$sram/$name.v")
done
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module vse_scan_tb \
  -Mdir "$work/obj" -o vse_scan_tb --build-jobs 4 \
  "$root/tb/checks/vse_scan_tb.sv" "$work/vse.v" "$work/cells.v" "${models[@]}" > "$work/build.log" 2>&1 || {
  tail -20 "$work/build.log"
  echo "FAIL Verilator build"
  exit 1
}
echo "build $((SECONDS - start)) s"

"$work/obj/vse_scan_tb" "${plusargs[@]}" > "$work/sim.log" 2>&1 || true
grep -E "^(CHAIN|FIGURE|SCAN CHECK)" "$work/sim.log" || true
echo "run time $((SECONDS - start)) s, logs in $work"
if grep -q "^SCAN CHECK PASS" "$work/sim.log" && [ "$(grep -c '^CHAIN' "$work/sim.log")" = 8 ]; then
  echo "PASS every chain shifts its pattern through in exactly its length"
  exit 0
fi
echo "FAIL scan shift"
exit 1
