#!/usr/bin/env bash
# Simulation models of the standard cells, made from the kit's Liberty:
#   scripts/cell_models.sh OUT.v
set -euo pipefail

out=${1:?usage: cell_models.sh OUT.v}
root=$(cd "$(dirname "$0")/.." && pwd)
liberty=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
test -f "$liberty" || { echo "cell_models: no Liberty at $liberty"; exit 1; }

# read_liberty leaves out the clock gate, whose model comes from tb/cells
mkdir -p "$(dirname "$out")"
TMPDIR=/tmp yosys -q -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $out.tmp"
{
  echo '`timescale 1ns/1ps'
  cat "$out.tmp"
  cat "$root/tb/cells/sg13g2_slgcp_1.v"
} > "$out"
rm -f "$out.tmp"
grep -q '^module sg13g2_sdfrbpq_1' "$out" || { echo "cell_models: no scan flop model in $out"; exit 1; }
