# ECO round on the routed database (flow/eco.tcl), run by 'make eco' after
# detailed routing and fill, on the parasitics that the signoff command
# extracts from that database. Included by the top Makefile only, so that
# a change here reruns the ECO and the final stage, not the routing.
#
# Two rounds: one round on eco-3's extraction left setup -4.24 ns and 1,371
# slew misses (signoff-3), a second on its result halved them (eco-4).
export VSE_ECO_ROUNDS = 2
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
export VSE_ECO_DONT_USE = sg13g2_buf_1
# The kit's fanout limit, against which the ECO counts loads without diodes
export VSE_ECO_MAX_FANOUT = 8
export VSE_ECO_SIZING_PASS = 1
export VSE_ECO_SIZING_MARGIN = 0.2
export VSE_ECO_SETUP_ITERATIONS = 1000
export VSE_ECO_HOLD_MARGIN = 0.05
# Antenna diodes are put in before the ECO's route (VSE_ECO_ANTENNAS), so
# that they cost no route of their own, and no antenna round follows it:
# each antenna round after a detailed route rerouted much of the block in
# guide-tiles rounds that ran on one thread (route-3, route-4: an hour or
# more a round). Antenna nets left after the ECO's route are reported in
# 5_4_eco_antennas.log and judged by the signoff command's antenna check.
export VSE_ECO_ANTENNAS = 1
export MAX_REPAIR_ANTENNAS_ITER_DRT = 0
