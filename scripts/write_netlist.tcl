# Verilog netlist of a database, for simulation:
#   ODB=DATABASE.odb OUT=DIR openroad -no_init -exit scripts/write_netlist.tcl
# writes DIR/vse.v.
if {![info exists ::env(ODB)] || ![file exists $::env(ODB)]} {
  puts "FAIL no database: set ODB"
  exit 1
}
read_db $::env(ODB)
set block [ord::get_db_block]

# An instance may not share its name with a net in Verilog, and Verilator
# refuses it. Such nets are renamed in this session only, so that instance
# names, which activity files follow, stay as they are.
set renamed 0
foreach inst [$block getInsts] {
  set net [$block findNet [$inst getName]]
  if {$net eq "NULL"} continue
  if {[llength [$net getBTerms]]} {
    $inst rename "[$inst getName]_cell"
  } else {
    $net rename "[$net getName]_net"
  }
  incr renamed
}
if {$renamed} {
  puts "note: $renamed instances share their names with nets, renamed in the netlist"
}
file mkdir $::env(OUT)
write_verilog $::env(OUT)/vse.v
