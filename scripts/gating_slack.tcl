# Clock-gate enable checks under a slack bar, by gate and by the unit that
# drives the enable, on a database with an extraction at one corner:
#   ODB=build/flow/results/ihp-sg13g2/vse/base/6_final.odb \
#   SPEF=build/signoff/vse/parasitics/slow_1p08V_125C.spef CORNER=slow_1p08V_125C \
#   openroad -no_init -exit scripts/gating_slack.tcl
# BAR (ns, 0.2 unless set) is the slack under which a check is listed. The
# clock gates are the cells whose master matches *gcp*; each one's GATE pin
# is timed against its CLK, as the flow and the signoff command time it, with
# the functional constraints (constraints/vse_func.sdc). Stops with an error
# when the database has no clock gate or no timed gate enable.
foreach name {ODB SPEF CORNER} {
  if {![info exists ::env($name)]} {
    puts "gating_slack: $name is not set"
    exit 1
  }
}
set bar [expr {[info exists ::env(BAR)] ? $::env(BAR) : 0.2}]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
# Standard cells: the flow platform's Liberty, as the flow and the signoff
# command read it (scripts/clock_insertion.tcl says why)
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$::env(CORNER).lib
foreach macro {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist
               RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  set corner [string map {m40C m55C} $::env(CORNER)]
  read_liberty $kit/sg13g2_sram/lib/${macro}_$corner.lib
}
read_db $::env(ODB)
read_sdc [file join [file dirname [info script]] .. constraints vse_func.sdc]
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

proc unit_of {name} {
  if {[regexp {^(u_[a-z0-9_]+)\.(u_[a-z0-9_]+)[./]} $name -> outer inner]} {
    return "$outer.$inner"
  }
  if {[regexp {^(u_[a-z0-9_]+)[./]} $name -> unit]} {
    return $unit
  }
  return top
}

set gates {}
foreach inst [get_cells *] {
  if {[string match *gcp* [get_property $inst ref_name]]} {
    lappend gates [get_full_name $inst]
  }
}
if {![llength $gates]} {
  puts "gating_slack: no clock gate in $::env(ODB)"
  exit 1
}
set timed 0
set listed {}
foreach gate $gates {
  set pin [get_pins -quiet $gate/GATE]
  if {$pin eq ""} continue
  set paths [find_timing_paths -path_delay max -to $pin -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} continue
  incr timed
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  if {$slack < $bar} {
    set start [get_full_name [get_property $path startpoint]]
    lappend listed [list $slack $gate [unit_of $start] $start]
  }
}
if {!$timed} {
  puts "gating_slack: no timed gate enable among [llength $gates] clock gates"
  exit 1
}
puts "gating_slack: [llength $gates] clock gates, $timed enables timed, [llength $listed] under $bar ns ($::env(CORNER))"
puts [format "%8s  %-28s  %-24s  %s" slack gate "enable from" startpoint]
foreach row [lsort -real -index 0 $listed] {
  lassign $row slack gate unit start
  puts [format "%8.3f  %-28s  %-24s  %s" $slack $gate $unit $start]
}
set units [dict create]
foreach row $listed {
  dict lappend units [lindex $row 2] [lindex $row 0]
}
puts "By the unit that drives the enable:"
foreach unit [lsort [dict keys $units]] {
  set slacks [dict get $units $unit]
  puts [format "  %-24s  %3d gates, worst %.3f ns" $unit [llength $slacks] [tcl::mathfunc::min {*}$slacks]]
}
