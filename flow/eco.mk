# ECO round on the routed database (flow/eco.tcl), run by 'make eco' after
# detailed routing and fill, on the parasitics that the signoff command
# extracts from that database. Included by the top Makefile only, so that
# a change here reruns the ECO and the final stage, not the routing.
#
# One round: on route-8 one round left setup -0.064 ns on one endpoint and
# no open net (ecotest-8), where a second round took it to -0.588 ns and
# left two clock nets open (eco-5, signoff-4).
export VSE_ECO_ROUNDS = 1
# The first pass repairs on the extraction with a little margin for setup.
# The second sizes cells for setup on global-route estimates with the
# flow's layer RC; on route-7's routed database the estimate read setup
# -0.93 ns and 1,987 slew misses where the extraction read -1.20 ns and
# 2,205 (ecotest-1), so that pass keeps 0.2 ns of margin. Slew and
# capacitance are repaired with the flow's margins (SLEW_MARGIN,
# CAP_MARGIN), hold with the flow's.
export VSE_ECO_SETUP_MARGIN = 0.05
# No new sg13g2_buf_1 in the first pass, whose fanout buffers of that
# size held the worst slew misses after ecotest-5. Its new nets stay at the
# library's default wire-load model: with the 30k model (about 56 fF and
# 1.7 kOhm at a fanout of eight) the first pass read setup -2.89 ns (TNS
# -561 ns) on the global-route estimate after it, against -2.00 ns (TNS
# -69 ns) with the default, and the sizing pass left -2.39 ns (ecotest-6)
export VSE_ECO_WIRE_LOAD =
# and none of sg13g2_buf_2 either: in the ecotest-11 trial, a second round
# on eco-8's result, its repair put fanout20401 (sg13g2_buf_2) on a net
# that routed to 0.39 pF, with 1.24 ns of slew on the worst setup path
export VSE_ECO_DONT_USE = sg13g2_buf_1 sg13g2_buf_2
# Barred from repair_design, the drive buffers and the setup repair, and
# free for the hold repair (flow/eco.tcl): the delay cells
export VSE_ECO_REPAIR_DONT_USE = */sg13g2_dlygate*
# The kit's fanout limit, against which the ECO counts loads without diodes
export VSE_ECO_MAX_FANOUT = 8
export VSE_ECO_SIZING_PASS = 1
export VSE_ECO_SIZING_MARGIN = 0.2
export VSE_ECO_SETUP_ITERATIONS = 1000
export VSE_ECO_HOLD_MARGIN = 0.05
# Antenna diodes are put in before the ECO's route (VSE_ECO_ANTENNAS), so
# that most cost no route of their own, and up to VSE_ECO_ANTENNA_ROUNDS
# repair rounds follow its route, each an incremental detailed route of the
# nets that get a diode. No diode goes on a clock net.
# Each repair takes the route stage's ratio margin (VSE_DRT_ANTENNA_MARGIN,
# flow/drt.mk): without one, eco-8 left score_wr_data[24] at a ratio of 207
# against 200 after its two rounds, and one more SRAM pin net at 336
# (signoff-6). A round after the route is an incremental route of about two
# minutes (eco-8's log), so up to four run.
export VSE_ECO_ANTENNAS = 1
export VSE_ECO_ANTENNA_ROUNDS = 4
export VSE_ECO_ANTENNA_MARGIN = 20
# The driver of a net that repair_design leaves with a slew or capacitance
# miss on the extraction gets this buffer beside it (flow/eco_lib.tcl,
# buffer_slew_misses); empty for none
export VSE_ECO_DRIVE_BUFFER = sg13g2_buf_8
export MAX_REPAIR_ANTENNAS_ITER_DRT = 0
# Rounds of 'make eco-opens' (in the top Makefile): the signoff command's
# extraction of the ECO's result, a route of the nets that it finds open,
# again up to this many times. Set here, in the ECO stage's inputs, so that a
# change reruns the stage; the recipe itself stands in the Makefile, which is
# no stage's input.
export VSE_ECO_OPENS_ROUNDS = 3
