# ECO round on the routed database: repair slew, capacitance, setup and
# hold on parasitics extracted from the routed layout, then route only what
# changed. Run by 'make eco' through the flow's 'run' target, so the flow's
# settings and libraries are loaded.
#
# In:  VSE_ECO_INPUT (5_3_fillcell.odb, the routed and filled database, or
#      the previous round's result), and the SPEF of each corner in
#      VSE_ECO_SPEF_DIR, extracted from that database
# Out: VSE_ECO_OUTPUT.odb, and the figures of each step in VSE_ECO_OUTPUT.rpt
#
# Two passes. The first repairs slew, capacitance, setup and hold on the
# extracted parasitics. With a SPEF loaded the resizer has no wire for the
# nets it makes and takes them at the library's wire-load model (EST-0027):
# eco-3's repair read +0.05 ns where the extraction of its result read
# -4.24 ns (signoff-3), behind a buf_1 that it had put on 630 fF. So the
# changed nets are then routed globally, every net is estimated from the
# global routes with the flow's layer RC (flow/layer_rc.tcl), and with
# VSE_ECO_SIZING_PASS = 1 a second pass sizes cells for setup on those
# estimates. It only sizes: a repair that adds a cell on the loaded routes
# stops with RSZ-0074 ("found route to 7 pins, expected 8") on the first
# new net (ecotest-1, ecotest-4), so buffers come from the first pass only.
#
# Cells that a pass neither adds nor resizes are locked while the new and
# resized cells are legalized, so only those move; every net with a pin on a
# new, resized or moved cell loses its wires and is routed again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(VSE_ECO_INPUT) 5_route.sdc
source [file join [file dirname [info script]] repair.tcl]
source [file join [file dirname [info script]] eco_lib.tcl]

eco_read_extraction "ECO"
report_checks -path_delay max -fields {slew cap} -digits 3 > $::env(REPORTS_DIR)/$::env(VSE_ECO_OUTPUT)_before.rpt
report_checks -path_delay min -fields {slew cap} -digits 3 >> $::env(REPORTS_DIR)/$::env(VSE_ECO_OUTPUT)_before.rpt

set before_cells [cell_states]
set before_nets [net_states]
remove_fillers
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
# The nets that pass 1 makes are timed at a wire-load model (the library's
# default, 1k, about 12 fF at a fanout of five, unless VSE_ECO_WIRE_LOAD
# names another), and its new cells are no weaker than VSE_ECO_DONT_USE
# allows: in the ecotest-5 trial the slew misses after the ECO sat behind
# its own sg13g2_buf_1 fanout buffers (895 at the slow corner, worst
# 2.76 ns against 1 ns)
if {[env_var_exists_and_non_empty VSE_ECO_DONT_USE]} {
  set_dont_use $::env(VSE_ECO_DONT_USE)
}
if {[env_var_exists_and_non_empty VSE_ECO_WIRE_LOAD]} {
  set_wire_load_model -name $::env(VSE_ECO_WIRE_LOAD)
}

# Antenna diodes count as fanout for the resizer, not for the signoff
# command. In eco-5's first round the kit's fanout limit of 8 made the
# repair put 246 buffers on 221 nets, mostly for the route stage's diodes
# (wire9760 drove 55 pins), and those buffers, timed at the wire-load model,
# held the worst paths after it (-1.266 ns). So a net whose loads without
# its diodes stay within the limit is held untouched (set_dont_touch) while
# slew and capacitance are repaired, so no buffer goes on it; whether the
# repair still sizes its driver was not checked. In ecotest-8 on route-8
# the repair then put 27 buffers on 97 nets, with 129 nets held.
# It did not: in eco-6 a held net kept its mux2_1 driver on 873 fF
# (_51808_/X, signoff-5's 167 slew misses). So a net with a slew or
# capacitance miss of its own is not held, and takes its buffers.
proc diode_nets {} {
  set missed [electrical_miss_nets]
  set ::diode_nets_missed 0
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
    set diodes 0
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
        incr diodes
      } else {
        incr loads
      }
    }
    if {$diodes > 0 && $loads + $diodes > $::env(VSE_ECO_MAX_FANOUT) && $loads <= $::env(VSE_ECO_MAX_FANOUT)} {
      if {[dict exists $missed [$net getName]]} {
        incr ::diode_nets_missed
        continue
      }
      lappend nets [$net getName]
    }
  }
  return $nets
}

# Pass 1, on the extraction
eco_hold_clock "ECO"
# The delay cells are buffers to repair_design and the setup repair too:
# with sg13g2_buf_1 and sg13g2_buf_2 barred, the first pass of eco-9 put
# sg13g2_dlygate4sd1_1 and sg13g2_dlygate4sd3_1 as wire and fanout buffers
# in front of the root clock gate u_gate_load.u_cell (wire19992, wire19993:
# 0.91 and 1.19 ns into 0.10 and 0.12 pF, setup -1.30 ns at its enable).
# They stay barred until the hold repair, which needs them.
set repair_dont_use {}
if {$::env(VSE_ECO_REPAIR_DONT_USE) ne ""} {
  set repair_dont_use [get_lib_cells -quiet $::env(VSE_ECO_REPAIR_DONT_USE)]
  if {![llength $repair_dont_use]} {
    utl::error FLW 964 "ECO: no library cell matches VSE_ECO_REPAIR_DONT_USE ($::env(VSE_ECO_REPAIR_DONT_USE))"
  }
  set_dont_use $repair_dont_use
  eco_line "ECO: [llength $repair_dont_use] library cells barred until the hold repair"
}
log_cmd global_route -start_incremental
set held [diode_nets]
eco_line "ECO: [llength $held] nets over the fanout limit only by their diodes, held during repair_design; $::diode_nets_missed such nets with a slew or capacitance miss not held"
foreach name $held {
  set_dont_touch [get_nets $name]
}
repair_design_helper
foreach name $held {
  unset_dont_touch [get_nets $name]
}
eco_figures "pass 1 after repair_design (extracted)"
if {$::env(VSE_ECO_DRIVE_BUFFER) ne ""} {
  eco_line "ECO: [buffer_slew_misses "ECO" eco_drive ""] drive buffers ($::env(VSE_ECO_DRIVE_BUFFER)) on nets that repair_design left with a slew or capacitance miss"
  eco_figures "pass 1 after the drive buffers (extracted; their nets at the wire-load model)"
}
log_cmd repair_timing -setup -verbose -setup_margin $::env(VSE_ECO_SETUP_MARGIN) \
  -repair_tns $::env(TNS_END_PERCENT) -max_iterations $::env(VSE_ECO_SETUP_ITERATIONS)
remove_rebuffer_runs
if {$repair_dont_use ne ""} {
  unset_dont_use $repair_dont_use
}
log_cmd repair_timing -hold -verbose -hold_margin $::env(VSE_ECO_HOLD_MARGIN)
eco_figures "pass 1 repaired (extracted; its new nets at the wire-load model)"
legalize_changed $before_cells
hold_clock_network 0

# Antenna diodes on the routed wires, before the route, so that the nets
# that get one are routed again with the repaired ones in this stage's one
# incremental route. A repair round after a detailed route costs most of a
# new route of the block (route-3, route-4). The nets that the timing repair
# changed are judged on their old wires, which they lose below.
if {$::env(VSE_ECO_ANTENNAS)} {
  set antenna_nets [check_antennas]
  set diode_cells [cell_states]
  repair_antennas -ratio_margin $::env(VSE_ECO_ANTENNA_MARGIN)
  eco_line "ECO: $antenna_nets antenna nets on the routed wires before the repair, [remove_clock_diodes $diode_cells] diodes on clock nets taken out"
}
check_placement
lassign [unroute_changed $before_cells $before_nets] added resized moved unrouted
eco_line "ECO pass 1: $added cells added, $resized resized, $moved moved; $unrouted nets to route again"
log_cmd global_route -end_incremental
estimate_parasitics -global_routing
eco_figures "pass 1 repaired (estimated from the global routes)"

# Pass 2, on the global-route estimates: sizing for setup only
if {$::env(VSE_ECO_SIZING_PASS)} {
  set pass1_cells [cell_states]
  set pass1_nets [net_states]
  log_cmd global_route -start_incremental
  hold_clock_network 1
  log_cmd repair_timing -setup -verbose \
    -repair_tns $::env(TNS_END_PERCENT) -max_iterations $::env(VSE_ECO_SETUP_ITERATIONS) \
    -setup_margin $::env(VSE_ECO_SIZING_MARGIN) -skip_buffering -skip_gate_cloning -skip_pin_swap -skip_buffer_removal
  hold_clock_network 0
  eco_figures "pass 2 sized (estimated)"
  legalize_changed $pass1_cells
  check_placement
  lassign [unroute_changed $pass1_cells $pass1_nets] added resized moved unrouted
  eco_line "ECO pass 2: $added cells added, $resized resized, $moved moved; $unrouted nets to route again"
  log_cmd global_route -end_incremental
  estimate_parasitics -global_routing
  eco_figures "pass 2 (estimated from the global routes)"
}
lassign [unroute_changed $before_cells $before_nets] added resized moved unrouted
eco_line "ECO: $added cells added, $resized resized, $moved moved since the input; $unrouted nets routed again"
set rerouted_clock {}
foreach net $::clock_nets {
  if {[$net getWire] eq "NULL"} {
    lappend rerouted_clock [$net getName]
  }
}
# repair_antennas takes the wires off every net that it gives a diode, and
# it has no way to leave a net out, so a clock net that breaks the rule
# after detailed routing is rerouted here after all (six on route-8, before
# the route stage put diodes on long clock nets: ecotest-10). They are
# counted, and the stage's gate judges the result's opens.
eco_line "ECO: [llength $rerouted_clock] clock nets routed again, such as [lrange $rerouted_clock 0 4]"

eco_route_changed "ECO"
