# Finishing round on the ECO's result: drive buffers on the slew misses that
# the extraction still shows, sizing for setup and hold buffers, on the
# signoff command's extraction of that result; then only what changed is
# routed again. Run by 'make eco-finish' after the ECO stage, through the flow's
# 'run' target.
#
# In:  VSE_ECO_INPUT (the ECO stage's result), the SPEF of each corner in
#      VSE_ECO_SPEF_DIR, extracted from that database
# Out: VSE_ECO_OUTPUT.odb, and the figures of each step in VSE_ECO_OUTPUT.rpt
#
# Why a round of its own: a second full round of flow/eco.tcl on eco-8's
# result traded slew and antenna misses for setup (ecotest-11a and b), since
# its repair_design and hold repair add cells whose new nets are timed at
# the wire-load model until they are routed. This round adds no cell but a
# drive buffer on a net that misses its slew limit on the extraction and a
# hold buffer in front of an input that misses the hold margin, and
# otherwise only changes the size of cells. The buffer stands beside the
# driver, or, where loads lie beyond VSE_ECO_DRIVE_REACH of a driver that
# is at least as strong as the buffer, beside the nearest of those loads and
# drives them alone (flow/eco_lib.tcl). A trial of the
# sizing alone on eco-10's result resized 5 cells and routed 10 nets again,
# and the extraction of its result read setup +0.091 ns where its input
# read -0.018 ns, with hold at +0.008 ns both times, no antenna net and the
# one slew miss of its input left (ecotest-12); the drive buffers are there
# for that miss.
source $::env(SCRIPTS_DIR)/load.tcl
set eco_output $::env(VSE_ECO_OUTPUT)
load_design $::env(VSE_ECO_INPUT) 5_route.sdc
source [file join [file dirname [info script]] repair.tcl]
source [file join [file dirname [info script]] eco_lib.tcl]

# Constraints as after the tree, and as the ECO stage takes them
set ::clock_tree_built 1
read_sdc $::env(VSE_SDC)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk] 0.0 [get_ports scan_en]

set spef_dir $::env(VSE_ECO_SPEF_DIR)
foreach {corner file} [list slow slow_1p08V_125C.spef fast fast_1p32V_m40C.spef] {
  if {![file exists $spef_dir/$file]} {
    utl::error FLW 977 "ECO finish: no parasitics for corner $corner ($spef_dir/$file)"
  }
  log_cmd read_spef -corner $corner $spef_dir/$file
}
set ::report [open $::env(RESULTS_DIR)/$eco_output.rpt w]
eco_figures "before (extracted)"

set block [ord::get_db_block]
set before_cells [cell_states]
set before_nets [net_states]
remove_fillers
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
if {[env_var_exists_and_non_empty VSE_ECO_DONT_USE]} {
  set_dont_use $::env(VSE_ECO_DONT_USE)
}
set repair_dont_use {}
if {[env_var_exists_and_non_empty VSE_ECO_REPAIR_DONT_USE]} {
  set repair_dont_use [get_lib_cells $::env(VSE_ECO_REPAIR_DONT_USE)]
  set_dont_use $repair_dont_use
}

# The clock network stays as built (flow/eco.tcl): clock nets dont-touch,
# sequential masters and clock gates barred from resizing
set ::clock_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    lappend ::clock_nets $net
  }
}
set sequential {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isSequential] || [string match *gcp* [$master getName]]} {
      lappend sequential [$master getName]
    }
  }
}
set_dont_use $sequential
hold_clock_network 1
eco_line "ECO finish: [llength $::clock_nets] clock nets held, [llength $sequential] sequential masters barred from resizing"

log_cmd global_route -start_incremental
if {[env_var_exists_and_non_empty VSE_ECO_DRIVE_BUFFER]} {
  eco_line "ECO finish: [buffer_slew_misses] drive buffers ($::env(VSE_ECO_DRIVE_BUFFER)) on nets with a slew or capacitance miss"
}
log_cmd repair_timing -setup -verbose -setup_margin $::env(VSE_ECO_FINISH_SETUP_MARGIN) \
  -repair_tns $::env(TNS_END_PERCENT) -max_iterations $::env(VSE_ECO_SETUP_ITERATIONS) \
  -skip_buffering -skip_gate_cloning -skip_pin_swap -skip_buffer_removal
eco_figures "sized (extracted; the drive buffers' nets at the wire-load model)"

# Hold. The ECO repairs hold with its new nets at the wire-load model, and
# their route moved a few inputs by some tens of picoseconds: in diodes-1,
# u_word_end.s2_start's scan input went from +0.051 ns to -0.020 ns at the
# fast corner. The delay cells, barred above, are free for this repair.
if {[llength $repair_dont_use]} {
  unset_dont_use $repair_dont_use
}
log_cmd repair_timing -hold -verbose -hold_margin $::env(VSE_ECO_FINISH_HOLD_MARGIN)
eco_figures "hold repaired (extracted; the new nets at the wire-load model)"
legalize_changed $before_cells
hold_clock_network 0
check_placement
lassign [unroute_changed $before_cells $before_nets] added resized moved unrouted
eco_line "ECO finish: $added cells added, $resized resized, $moved moved; $unrouted nets to route again"
log_cmd global_route -end_incremental
set rerouted_clock {}
foreach net $::clock_nets {
  if {[$net getWire] eq "NULL"} {
    lappend rerouted_clock [$net getName]
  }
}
if {[llength $rerouted_clock]} {
  utl::error FLW 974 "ECO finish: [llength $rerouted_clock] clock nets lost their wires, such as [lrange $rerouted_clock 0 4]"
}

set route_args [list -output_drc $::env(REPORTS_DIR)/${eco_output}_drc.rpt -verbose 1 -drc_report_iter_step 5]
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
log_cmd detailed_route {*}$route_args
set rounds 0
while {$rounds < $::env(VSE_ECO_ANTENNA_ROUNDS) && [check_antennas]} {
  set diode_cells [cell_states]
  repair_antennas -ratio_margin $::env(VSE_ECO_ANTENNA_MARGIN)
  eco_line "ECO finish: antenna round [incr rounds], [remove_clock_diodes $diode_cells] diodes on clock nets taken out"
  log_cmd detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/${eco_output}_antennas.log
if {![design_is_routed]} {
  utl::error FLW 975 "ECO finish: nets left unrouted"
}
set wireless {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    lappend wireless [$net getName]
  }
}
if {[llength $wireless]} {
  utl::error FLW 976 "ECO finish: [llength $wireless] nets with two or more pins have no wire, such as [lrange $wireless 0 4]"
}

log_cmd filler_placement $::env(FILL_CELLS)
global_connect
check_placement
close $::report
write_db $::env(RESULTS_DIR)/$eco_output.odb
