# Long nets of the worst setup paths routed again on the routed database
# after the finishing rounds, with TopMetal1 allowed, then hold repair and a
# route of only what changed. Run by 'make eco-paths' through the flow's
# 'run' target. It is not a stage of the flow: on signoff-16 the nets took
# Metal4 and Metal5 round the tree column again and setup read worse
# (runs/signoff-16.rst), so its gate refused the result.
#
# In:  VSE_ECO_INPUT (the finishing rounds' result), the SPEF of each corner
#      in VSE_ECO_SPEF_DIR, extracted from that database
# Out: VSE_ECO_OUTPUT.odb, and the figures of each step in VSE_ECO_OUTPUT.rpt
#
# Why: the finishing rounds only resize cells and buffer slew misses. On
# signoff-16's finishing result three clock-gate enables missed setup by up
# to 0.107 ns, all on one path whose delay lay in wires, not in cells: it
# crosses the column of u_tree0 and u_tree1 (784 um wide) north-south three
# times, and the macros block Metal2 and Metal4, the vertical layers up to
# Metal5, so each crossing went round the column: a buf_16 drove 0.49 pF to
# 15 loads up to 1,010 um away (0.368 ns of wire to the worst gate's enable)
# and another 0.30 pF (1,383 ohm) to its one load 478 um away (0.230 ns).
# Buffers on those nets, tried first, made it worse (-0.352 ns on the
# extraction of the routed result), since the wire to each buffer still went
# round. This script routes such a net again with TopMetal1, whose vertical
# tracks pass over the macros between the supply straps. The rule, along the
# worst path to each endpoint under VSE_ECO_PATH_MARGIN: a net whose wire
# delay to the path's load exceeds VSE_ECO_PATH_ARC, or whose capacitance
# exceeds VSE_ECO_PATH_CAP, with that load beyond VSE_ECO_DRIVE_REACH of the
# driver.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(VSE_ECO_INPUT) 5_route.sdc
source [file join [file dirname [info script]] repair.tcl]
source [file join [file dirname [info script]] eco_lib.tcl]

eco_read_extraction "ECO paths"
set before_cells [cell_states]
set before_nets [net_states]
remove_fillers
set repair_dont_use [eco_bar_cells]
eco_hold_clock "ECO paths"

# Data-path steps of the worst path to an endpoint: a list of
# {kind pin cap delay} with kind out (a driver, its net's cap in pF and its
# cell's delay) or in (a load, the wire delay to it), read from the report.
proc path_steps {endpoint} {
  sta::redirect_string_begin
  report_checks -path_delay max -to $endpoint -fields {input_pins cap} -digits 4
  set text [sta::redirect_string_end]
  set steps {}
  set data 0
  foreach line [split $text \n] {
    if {[string match "*clock network delay*" $line]} {
      set data 1
      continue
    }
    if {[string match "*data arrival time*" $line]} break
    if {!$data} continue
    if {[regexp {^\s*([0-9.]+)\s+([0-9.]+)\s+([0-9.]+)\s+[v^]\s+(\S+)\s+\(} $line -> cap delay time pin]} {
      lappend steps [list out $pin $cap $delay]
    } elseif {[regexp {^\s*([0-9.]+)\s+([0-9.]+)\s+[v^]\s+(\S+)\s+\(} $line -> delay time pin]} {
      lappend steps [list in $pin 0 $delay]
    }
  }
  if {![llength $steps]} {
    utl::error FLW 981 "ECO paths: no data path read from the report to [get_full_name $endpoint]"
  }
  return $steps
}

# A pin by its timing name, brackets taken literally, and its place
proc sta_pin {name} {
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {[llength $pin] != 1} {
    utl::error FLW 982 "ECO paths: pin $name not found once in the timing graph"
  }
  return $pin
}

proc sta_pin_xy {pin} {
  return [iterm_xy [sta::sta_to_db_pin $pin]]
}

proc path_nets {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {$::env(VSE_ECO_DRIVE_REACH) * $dbu}]
  set ends [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $::env(VSE_ECO_PATH_MARGIN) -sort_by_slack]
  eco_line "ECO paths: [llength $ends] endpoints under $::env(VSE_ECO_PATH_MARGIN) ns of setup slack"
  # Endpoint names first: a later report frees the path ends
  set endpoints {}
  foreach end $ends {
    lappend endpoints [get_full_name [get_property $end endpoint]]
  }
  set nets [dict create]
  foreach endpoint $endpoints {
    eco_line "ECO paths: endpoint $endpoint"
    set steps [path_steps [sta_pin $endpoint]]
    for {set i 0} {$i < [llength $steps] - 1} {incr i} {
      lassign [lindex $steps $i] kind driver_name cap cell_delay
      lassign [lindex $steps [expr {$i + 1}]] next load_name - wire_delay
      if {$kind ne "out" || $next ne "in"} continue
      set driver [sta_pin $driver_name]
      set db_net [[sta::sta_to_db_pin $driver] getNet]
      if {$db_net eq "NULL"} continue
      set net [$db_net getName]
      if {[dict exists $nets $net] || [$db_net isDoNotTouch] || [$db_net getSigType] ne "SIGNAL"} continue
      if {[llength [$db_net getBTerms]]} continue
      lassign [sta_pin_xy $driver] dx dy
      lassign [sta_pin_xy [sta_pin $load_name]] lx ly
      set distance [expr {abs($lx - $dx) + abs($ly - $dy)}]
      if {$distance <= $reach} continue
      if {$wire_delay <= $::env(VSE_ECO_PATH_ARC) && $cap <= $::env(VSE_ECO_PATH_CAP)} continue
      eco_line [format "ECO paths: net %s, %.3f pF, %.3f ns of wire to %s %.0f um away: routed again with %s" \
        $net $cap $wire_delay $load_name [expr {double($distance) / $dbu}] $::env(VSE_ECO_PATH_TOP_LAYER)]
      dict set nets $net $db_net
    }
  }
  foreach net [dict keys $nets] {
    set wire [[dict get $nets $net] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  return [dict size $nets]
}

log_cmd set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(VSE_ECO_PATH_TOP_LAYER)
source [file join [file dirname [info script]] route_layers.tcl]
log_cmd global_route -start_incremental
set rerouted [path_nets]
eco_line "ECO paths: $rerouted nets to route again up to $::env(VSE_ECO_PATH_TOP_LAYER)"
if {[llength $repair_dont_use]} {
  unset_dont_use $repair_dont_use
}
log_cmd repair_timing -hold -verbose -hold_margin $::env(VSE_ECO_FINISH_HOLD_MARGIN)
eco_figures "hold repaired (extracted; the new nets at the wire-load model)"
legalize_changed $before_cells
hold_clock_network 0
check_placement
lassign [unroute_changed $before_cells $before_nets] added resized moved unrouted
eco_line "ECO paths: $added cells added, $resized resized, $moved moved; $unrouted nets to route again"
log_cmd global_route -end_incremental
eco_check_clock_wires "ECO paths"
eco_route_changed "ECO paths"
