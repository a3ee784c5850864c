# Detailed routing settings, included by the top Makefile only, so that a
# change here reruns detailed routing and not the global route before it.
#
# Antennas are repaired on the stored global routes first
# (flow/drt_antennas.tcl), and what the detailed routes still break in at
# most two more rounds. A round after detailed routing reroutes much of the
# block: on grt-12's routes, 574 antenna nets took one such round past an
# hour, stalled on one thread (route-3).
export PRE_DETAIL_ROUTE_TCL = $(ROOT)/flow/drt_antennas.tcl
export VSE_DRT_ANTENNA_ITERATIONS = 3
export VSE_DRT_ANTENNA_MARGIN = 20
export MAX_REPAIR_ANTENNAS_ITER_DRT = 2
