# Core size from the synthesized netlist: standard cells plus macros fill
# VSE_UTILIZATION of a VSE_ASPECT:1 east-west rectangle.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set buffer_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match sg13g2_buf_* [$master getName]]} {
    set buffer_area [expr {$buffer_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# The mapper's buffers are removed before sizing, so they are not counted
set utilization $::env(VSE_UTILIZATION)
set aspect $::env(VSE_ASPECT)
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set height [expr {sqrt($core_area / $aspect)}]
set width [expr {$aspect * $height}]

# Round up to whole strap pitches of the grid: 60 um across (TopMetal1) and
# 16 rows up (Metal5). The outline then moves only in steps of a few percent
# as the netlist changes, and the grid and its feed points with it.
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findSite $::env(PLACE_SITE)]
  if {$found ne "NULL"} {
    set site $found
  }
}
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]
set rows [expr {16 * int(ceil($height / (16 * $row_height)))}]
set sites [expr {125 * int(ceil($width / (125 * $site_width)))}]
set height [expr {$rows * $row_height}]
set width [expr {$sites * $site_width}]

# The margin leaves room for the pins
set margin [expr {4 * $row_height}]

puts "Core size"
puts [format "  standard cells  %10.0f um2 (%.0f um2 of buffers left out)" $cell_area $buffer_area]
puts [format "  macros          %10.0f um2" $macro_area]
puts [format "  core            %10.0f um2 = (%.0f + %.0f) / %.2f" $core_area $cell_area $macro_area $utilization]
puts [format "  outline         %10.2f x %.2f um (%d rows of %.2f um, %d sites of %.2f um), %.1f%% filled" \
  $width $height $rows $row_height $sites $site_width [expr {100 * ($cell_area + $macro_area) / $width / $height}]]

set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
set ::env(DIE_AREA) [format "0 0 %.2f %.2f" [expr {2 * $margin + $width}] [expr {2 * $margin + $height}]]
