# Shows that the ECO scripts' check for nets without wire (eco_check_wires
# in flow/eco_lib.tcl, FLW-0966, run by eco_route_changed in every ECO
# script) fails on a bad input: run on a routed database as it is (must
# pass) and with the wire of one net taken off (must fail). From the
# repository root:
#   ODB=build/flow/results/ihp-sg13g2/vse/base/5_3_fillcell.odb BREAK=NET \
#     openroad -no_init -exit scripts/eco_wire_check_test.tcl
# BREAK=0 runs the check on the database as it is.
read_db $::env(ODB)
set block [ord::get_db_block]
source flow/eco_lib.tcl
if {$::env(BREAK) ne "0"} {
  set net [$block findNet $::env(BREAK)]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    puts "FAIL no routed net $::env(BREAK)"
    exit 1
  }
  odb::dbWire_destroy [$net getWire]
  puts "wire taken off [$net getName]"
}
if {[catch {eco_check_wires "ECO"} err]} {
  puts "check failed: $err"
  exit 1
}
puts "check passed"
