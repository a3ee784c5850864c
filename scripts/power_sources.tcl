# Feed points for signoff/vse.toml: on each supply, the TopMetal1 straps
# nearest to five evenly spaced points along the north and the south edge,
# 1 um inside the straps' ends. Run from the repository root:
#   RESULTS=build/flow/results/ihp-sg13g2/vse/base openroad -no_init -exit scripts/power_sources.tcl
read_db $::env(RESULTS)/2_floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
foreach name {VDD VSS} {
  set straps {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia] || [[$shape getTechLayer] getName] ne "TopMetal1" || [$shape getDX] > [$shape getDY]} continue
      lappend straps [list [expr {([$shape xMin] + [$shape xMax]) / 2}] [$shape yMin] [$shape yMax]]
    }
  }
  set points {}
  foreach edge {north south} {
    for {set i 0} {$i < 5} {incr i} {
      set want [expr {[$core xMin] + (2 * $i + 1) * [$core dx] / 10.0}]
      set best ""
      foreach strap $straps {
        lassign $strap x bottom top
        if {$edge eq "north" && $top < [$core yMax] - 2 * $dbu} continue
        if {$edge eq "south" && $bottom > [$core yMin] + 2 * $dbu} continue
        if {$best eq "" || abs($x - $want) < abs([lindex $best 0] - $want)} {
          set best $strap
        }
      }
      lassign $best x bottom top
      set y [expr {$edge eq "north" ? $top - $dbu : $bottom + $dbu}]
      lappend points [format {["TopMetal1", %.2f, %.2f]} [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
  }
  puts "sources.$name = \[[join $points {, }]\]"
}
