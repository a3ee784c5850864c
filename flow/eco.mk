# ECO round on the routed database (flow/eco.tcl), run by 'make eco' after
# detailed routing and fill, on the parasitics that the signoff command
# extracts from that database. Included by the top Makefile only, so that
# a change here reruns the ECO and the final stage, not the routing.
#
# Setup is repaired with a little margin, as the new buffers' wires are
# estimated until the next extraction; hold with the flow's margin (the
# flow's fast-corner parasitics are the signoff command's, min RC).
export VSE_ECO_SETUP_MARGIN = 0.05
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
