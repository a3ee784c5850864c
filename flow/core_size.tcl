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

# Whole strap pitches of the grid: 60 um across (TopMetal1, 125 sites) and
# 16 rows up (Metal5), so that the grid and its feed points follow the
# outline. Of the pitch combinations whose aspect stays within 5% of
# VSE_ASPECT, the one whose fill is nearest VSE_UTILIZATION is taken (first
# the fill, then the aspect); rounding every side up instead started the
# block 2.4 points under its target in an outline 3% too large.
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findSite $::env(PLACE_SITE)]
  if {$found ne "NULL"} {
    set site $found
  }
}
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]
set band [expr {16 * $row_height}]
set pitch [expr {125 * $site_width}]
set best {}
for {set bands [expr {max(1, int($height / $band) - 3)}]} {$bands <= int($height / $band) + 3} {incr bands} {
  for {set pitches [expr {max(1, int($width / $pitch) - 3)}]} {$pitches <= int($width / $pitch) + 3} {incr pitches} {
    set w [expr {$pitches * $pitch}]
    set h [expr {$bands * $band}]
    if {abs($w / $h / $aspect - 1) > 0.05} continue
    set fill [expr {($cell_area + $macro_area) / $w / $h}]
    set key [list [format %.4f [expr {abs($fill - $utilization)}]] [expr {abs($w / $h - $aspect)}]]
    if {$best eq "" || [lindex $key 0] < [lindex $best 0 0] ||
        ([lindex $key 0] == [lindex $best 0 0] && [lindex $key 1] < [lindex $best 0 1])} {
      set best [list $key $bands $pitches]
    }
  }
}
if {$best eq ""} {
  utl::error FLW 907 "No strap-pitch outline within 5% of aspect $aspect"
}
lassign $best key bands pitches
set rows [expr {16 * $bands}]
set sites [expr {125 * $pitches}]
set height [expr {$rows * $row_height}]
set width [expr {$sites * $site_width}]

# The margin leaves room for the pins: four rows up and 32 sites across, so
# that the core stays on the site grid and keeps its whole strap pitches
set margin_x [expr {32 * $site_width}]
set margin_y [expr {4 * $row_height}]

puts "Core size"
puts [format "  standard cells  %10.0f um2 (%.0f um2 of buffers left out)" $cell_area $buffer_area]
puts [format "  macros          %10.0f um2" $macro_area]
puts [format "  core            %10.0f um2 = (%.0f + %.0f) / %.2f" $core_area $cell_area $macro_area $utilization]
puts [format "  outline         %10.2f x %.2f um (%d rows of %.2f um, %d sites of %.2f um), %.1f%% filled" \
  $width $height $rows $row_height $sites $site_width [expr {100 * ($cell_area + $macro_area) / $width / $height}]]

set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $margin_x $margin_y [expr {$margin_x + $width}] [expr {$margin_y + $height}]]
set ::env(DIE_AREA) [format "0 0 %.2f %.2f" [expr {2 * $margin_x + $width}] [expr {2 * $margin_y + $height}]]
