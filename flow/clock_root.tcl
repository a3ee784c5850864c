# Root clock gates, the vse_clock_gate instances of the top, in a row just
# north of the clock pin. They are placed once the rows are cut, since the macro
# placer stops at fixed cells, and they stay where they are for the tree.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set x0 [expr {double([$core xMin]) / $dbu}]
set y0 [expr {double([$core yMin]) / $dbu}]
set clock_pin [lindex [[$block findBTerm clk] getBPins] 0]
set clock_x [expr {double([[$clock_pin getBBox] xMin]) / $dbu}]
set site [[lindex [$block getRows] 0] getSite]
set site_width [expr {double([$site getWidth]) / $dbu}]
set cell_row [expr {double([$site getHeight]) / $dbu}]
set gate_y [expr {$y0 + 6 * $cell_row}]
set clock_net [$block findNet clk]
set gates {}
set total 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
  if {![regexp {^[^./]+[./][^./]+$} [$inst getName]]} continue
  if {[[$inst findITerm CLK] getNet] ne $clock_net} continue
  lappend gates $inst
  set total [expr {$total + double([[$inst getMaster] getWidth]) / $dbu + 2 * $site_width}]
}
if {![llength $gates]} {
  utl::error FLW 906 "No root clock gate on clk"
}

# The pocket between the macros west and east of the pin, less their halos
set west_edge $x0
set east_edge [expr {double([$core xMax]) / $dbu}]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {![[$inst getMaster] isBlock] || [$box yMin] != [$core yMin]} continue
  set left [expr {double([$box xMin]) / $dbu}]
  set right [expr {double([$box xMax]) / $dbu}]
  if {$right <= $clock_x} {
    set west_edge [expr {max($west_edge, $right)}]
  } elseif {$left >= $clock_x} {
    set east_edge [expr {min($east_edge, $left)}]
  }
}
set low [expr {$west_edge + 2 * $::env(VSE_HALO)}]
set high [expr {$east_edge - 2 * $::env(VSE_HALO) - $total}]
if {$high < $low} {
  utl::error FLW 905 "The root clock gates do not fit beside the clock pin"
}
set gate_x [expr {min(max($clock_x - $total / 2, $low), $high)}]
set gate_x [expr {$x0 + ceil(($gate_x - $x0) / $site_width) * $site_width}]
foreach inst $gates {
  $inst setOrient R0
  $inst setLocation [expr {round($gate_x * $dbu)}] [expr {round($gate_y * $dbu)}]
  $inst setPlacementStatus FIRM
  puts "Floorplan: root clock gate [$inst getName] at [format "%.2f %.2f" $gate_x $gate_y]"
  set gate_x [expr {$gate_x + double([[$inst getMaster] getWidth]) / $dbu + 2 * $site_width}]
}
