# Outline, pin map and supply straps of a routed database as reStructuredText,
# from the repository root:
#   ODB=6_final.odb [DOC=doc/integration.rst] openroad -no_init -exit scripts/pin_table.tcl
# With DOC, the text between the lines '.. pin table begin' and
# '.. pin table end' of that file is replaced; otherwise it is printed.
proc fail {message} {
  puts "FAIL $message"
  exit 1
}
if {![info exists ::env(ODB)] || ![file exists $::env(ODB)]} { fail "no database: set ODB" }
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { format %.2f [expr {double($value) / $::dbu}] }

set die [$block getDieArea]
set core [$block getCoreArea]
set lines {}
lappend lines "The die is [um [$die dx]] x [um [$die dy]] um and the core [um [$core dx]] x [um [$core dy]] um,"
lappend lines "with its lower left corner at ([um [$core xMin]], [um [$core yMin]]) in the die. The LEF's origin is"
lappend lines "the die's lower left corner, and positions below are pin centres along their edge."
lappend lines ""

# Signal pins, by edge and position
set rows {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set pins [$bterm getBPins]
  if {[llength $pins] != 1 || [llength [[lindex $pins 0] getBoxes]] != 1} { fail "[$bterm getName] has other than one pin shape" }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box xMin] == [$die xMin]} {
    set edge west; set along $y; set order 0
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east; set along $y; set order 2
  } elseif {[$box yMax] == [$die yMax]} {
    set edge north; set along $x; set order 1
  } elseif {[$box yMin] == [$die yMin]} {
    set edge south; set along $x; set order 3
  } else {
    fail "[$bterm getName] is not on the die's edge"
  }
  set direction [string map {INPUT in OUTPUT out INOUT inout} [$bterm getIoType]]
  lappend rows [list $order $along [$bterm getName] $direction $edge [[$box getTechLayer] getName] [um $along] [um [$box getDX]] [um [$box getDY]]]
}
set rows [lsort -integer -index 1 $rows]
set rows [lsort -integer -index 0 $rows]

set rule "==================  ===  =====  =========  ========  ==========="
lappend lines $rule
lappend lines "port                dir  edge   layer      position  size (um)"
lappend lines $rule
foreach row $rows {
  lassign $row order along name direction edge layer position width height
  lappend lines [format "%-18s  %-3s  %-5s  %-9s  %8s  %s x %s" "``$name``" $direction $edge $layer $position $width $height]
}
lappend lines $rule
lappend lines ""

# Supply pins: the TopMetal1 straps of each net, which the LEF gives as its pins
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} { fail "no net $name" }
  set straps {}
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia] || [[$shape getTechLayer] getName] ne "TopMetal1" || [$shape getDX] > [$shape getDY]} continue
      lappend straps [list [$shape xMin] [$shape xMax] [$shape yMin] [$shape yMax]]
    }
  }
  if {![llength $straps]} { fail "$name has no TopMetal1 strap" }
  set straps [lsort -integer -index 0 $straps]
  lassign [lindex $straps 0] first_left first_right bottom top
  set last_left [lindex $straps end 0]
  set pitch [expr {[llength $straps] > 1 ? ($last_left - $first_left) / ([llength $straps] - 1) : 0}]
  lappend lines "``$name``: [llength $straps] TopMetal1 straps [um [expr {$first_right - $first_left}]] um wide,\
centred from x = [um [expr {($first_left + $first_right) / 2}]] to\
[um [expr {($last_left + [lindex $straps end 1]) / 2}]] um at a pitch of [um $pitch] um, from y = [um $bottom] to [um $top] um."
  lappend lines ""
}
set text [join [lrange $lines 0 end-1] \n]

if {![info exists ::env(DOC)]} {
  puts $text
  exit 0
}
set file [open $::env(DOC)]
set doc [read $file]
close $file
set begin [string first "\n.. pin table begin\n" $doc]
set end [string first "\n.. pin table end\n" $doc]
if {$begin < 0 || $end < $begin} { fail "$::env(DOC) has no pin table markers" }
set doc "[string range $doc 0 [expr {$begin + [string length "\n.. pin table begin\n"] - 1}]]\n$text\n[string range $doc $end end]"
set file [open $::env(DOC) w]
puts -nonewline $file $doc
close $file
puts "pin table: [llength $rows] signal pins written to $::env(DOC)"
