#!/usr/bin/env bash
# Port arcs of each Liberty view against flat timing of the routed database
# at the same corner, from the repository root:
#   scripts/views_check.sh [VIEWS_DIR [ODB [SPEF_DIR]]]
# SPEF_DIR holds the sign-off extraction, one CORNER.spef a corner. A corner
# can be checked against another's view with VIEWS_LIB_CORNER=CORNER.
set -eo pipefail
views=${1:-build/views}
odb=${2:-build/flow/results/ihp-sg13g2/vse/base/6_final.odb}
spefs=${3:-build/signoff/views-parasitics/parasitics}
corners=${VIEWS_CORNERS:-slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C}

# How far a model figure may lie from flat timing. The setup and hold
# checks are scalars at the specified driver's slew. A clock-to-output
# comes out late by up to about 0.11 ns, since the chip's timing drives
# the clock pin and loads the output pin each as one lumped capacitance,
# the whole net's, where flat timing sees the wires' resistance
# (runs/views-1.rst)
check_ns=0.030
output_ns=0.120

log=$(mktemp -d)
trap 'rm -rf "$log"' EXIT
status=0
for corner in $corners; do
  lib=$views/vse_${VIEWS_LIB_CORNER:-$corner}.lib
  for side in model flat; do
    VIEWS_SIDE=$side VIEWS_CORNER=$corner VIEWS_LEF=$views/vse.lef VIEWS_LIB=$lib VIEWS_WORK=$log \
      VIEWS_ODB=$odb VIEWS_SPEF=$spefs/$corner.spef \
      openroad -no_init -exit scripts/views_check.tcl >"$log/$side.log" 2>&1 || true
    if ! grep -q '^ARCS DONE' "$log/$side.log"; then
      grep -E '^(FAIL|Error)' "$log/$side.log" || tail -5 "$log/$side.log"
      echo "FAIL $corner: the $side session did not finish"
      status=1
      continue 2
    fi
  done
  echo "$corner: $(basename "$lib") against flat timing of $odb"
  if [ "$(grep -c '^ARC ' "$log/model.log")" != "$(grep -c '^ARC ' "$log/flat.log")" ]; then
    echo "FAIL $corner: the two sides give different arcs"
    status=1
    continue
  fi
  join <(awk '/^ARC /{print $3"/"$4, $5}' "$log/model.log" | sort) \
       <(awk '/^ARC /{print $3"/"$4, $5}' "$log/flat.log" | sort) \
    | awk -v check=$check_ns -v output=$output_ns '
        { diff = $2 - $3; limit = ($1 ~ /clock_to_output/) ? output : check
          bad = (diff > limit || -diff > limit)
          printf "  %-36s model %8.4f  flat %8.4f  diff %+7.4f%s\n", $1, $2, $3, diff, bad ? "  FAIL" : ""
          failed += bad; count++ }
        END { if (count == 0) { print "  FAIL no arcs compared"; exit 1 }
              printf "  %d figures, %d beyond %.0f ps (checks) or %.0f ps (clock to output)\n", count, failed, check * 1000, output * 1000
              exit failed > 0 }' || status=1
  awk '/^EARLY /{printf "  early %s/%s %.4f (flat only, not in the model)\n", $3, $4, $5}' "$log/flat.log"
done
if [ $status = 0 ]; then echo "PASS views against flat timing"; else echo "FAIL views against flat timing"; fi
exit $status
