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
load_design $::env(VSE_ECO_INPUT) 5_route.sdc
source [file join [file dirname [info script]] repair.tcl]
source [file join [file dirname [info script]] eco_lib.tcl]

eco_read_extraction "ECO finish"
set before_cells [cell_states]
set before_nets [net_states]
remove_fillers
set repair_dont_use [eco_bar_cells]
eco_hold_clock "ECO finish"

log_cmd global_route -start_incremental
if {[env_var_exists_and_non_empty VSE_ECO_DRIVE_BUFFER]} {
  eco_line "ECO finish: [buffer_slew_misses "ECO finish" eco_finish_drive $::env(VSE_ECO_DRIVE_REACH)] drive buffers ($::env(VSE_ECO_DRIVE_BUFFER)) on nets with a slew or capacitance miss"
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
eco_check_clock_wires "ECO finish"
eco_route_changed "ECO finish"
