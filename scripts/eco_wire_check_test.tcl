# Shows that flow/eco.tcl's check for nets without wire (FLW-0966) fails on
# a bad input. The check's lines are cut out of flow/eco.tcl as it stands
# and run on a routed database, as it is (must pass) and with the wire of
# one net taken off (must fail). From the repository root:
#   ODB=build/flow/results/ihp-sg13g2/vse/base/5_3_fillcell.odb BREAK=NET \
#     openroad -no_init -exit scripts/eco_wire_check_test.tcl
# BREAK=0 runs the check on the database as it is.
read_db $::env(ODB)
set block [ord::get_db_block]
set text [read [open flow/eco.tcl]]
if {![regexp {(set wireless \{\}.*?\n\}\nif \{\[llength \$wireless\]\} \{.*?\n\})} $text -> snippet]} {
  puts "FAIL the check was not found in flow/eco.tcl"
  exit 1
}
if {$::env(BREAK) ne "0"} {
  set net [$block findNet $::env(BREAK)]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    puts "FAIL no routed net $::env(BREAK)"
    exit 1
  }
  odb::dbWire_destroy [$net getWire]
  puts "wire taken off [$net getName]"
}
if {[catch {eval $snippet} err]} {
  puts "check failed: $err"
  exit 1
}
puts "check passed"
