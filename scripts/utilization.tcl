# Utilization of the placed design against the starting target, from the repository root:
#   ODB=PLACED.odb [SYNTH_ODB=1_synth.odb] openroad -no_init -exit scripts/utilization.tcl
set target 0.53
set aspect_target 1.5
# The core is a whole number of strap pitches, chosen nearest the target
# (flow/core_size.tcl), which moves the start by up to a point either side
set rounding 0.01
set aspect_tolerance 0.05

proc stop {message} {
  puts "FAIL $message"
  exit 1
}
if {![info exists ::env(ODB)] || ![file exists $::env(ODB)]} {
  stop "no placed database: set ODB"
}
set synth_odb [file join [file dirname $::env(ODB)] 1_synth.odb]
if {[info exists ::env(SYNTH_ODB)]} {
  set synth_odb $::env(SYNTH_ODB)
}
if {![file exists $synth_odb]} {
  stop "no synthesized database at $synth_odb: set SYNTH_ODB"
}

read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc area {master} {
  global dbu
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Placed design: every cell and macro
set cell_area 0.0
set macro_area 0.0
set cells 0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [area $master]}]
  } else {
    set cell_area [expr {$cell_area + [area $master]}]
    incr cells
  }
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$cells == 0 || $macro_area == 0} {
  stop "$::env(ODB) holds $cells cells and [format %.0f $macro_area] um2 of macros"
}
if {$unplaced} {
  stop "$unplaced instances are not placed in $::env(ODB)"
}
set core [$block getCoreArea]
set width [expr {double([$core dx]) / $dbu}]
set height [expr {double([$core dy]) / $dbu}]
set core_area [expr {$width * $height}]
set aspect [expr {$width / $height}]
set placed [expr {($cell_area + $macro_area) / $core_area}]

# Start: the synthesized cells without the mapper's buffers, which the flow removes
set synth [odb::dbDatabase_create]
odb::read_db $synth $synth_odb
set synth_area 0.0
foreach inst [[[$synth getChip] getBlock] getInsts] {
  set master [$inst getMaster]
  if {![string match sg13g2_buf_* [$master getName]]} {
    set synth_area [expr {$synth_area + [area $master]}]
  }
}
odb::dbDatabase_destroy $synth
set start [expr {$synth_area / $core_area}]

puts "placed database $::env(ODB)"
puts [format "FIGURE core_width_um %.2f" $width]
puts [format "FIGURE core_height_um %.2f" $height]
puts [format "FIGURE core_aspect %.3f" $aspect]
puts [format "FIGURE core_area_um2 %.0f" $core_area]
puts [format "FIGURE placed_cells %d" $cells]
puts [format "FIGURE cell_area_um2 %.0f" $cell_area]
puts [format "FIGURE macro_area_um2 %.0f" $macro_area]
puts [format "FIGURE placed_utilization_pct %.1f" [expr {100 * $placed}]]
puts [format "FIGURE start_utilization_pct %.1f" [expr {100 * $start}]]
puts [format "target %.0f%% at the start; placement added %.1f points (scan, repair and buffers)" \
  [expr {100 * $target}] [expr {100 * ($placed - $start)}]]

set failed 0
if {abs($start - $target) > $rounding} {
  puts [format "FAIL start utilization %.1f%% is outside %.0f%% to %.0f%%" \
    [expr {100 * $start}] [expr {100 * ($target - $rounding)}] [expr {100 * ($target + $rounding)}]]
  set failed 1
}
if {abs($aspect - $aspect_target) > $aspect_tolerance} {
  puts [format "FAIL aspect %.3f is not %.1f:1" $aspect $aspect_target]
  set failed 1
}
if {!$failed} {
  puts [format "PASS utilization %.1f%% at the start and %.1f%% placed, core %.1f x %.1f um (%.2f:1)" \
    [expr {100 * $start}] [expr {100 * $placed}] $width $height $aspect]
}
exit $failed
