# Detailed routing settings, included by the top Makefile only, so that a
# change here reruns detailed routing and not the global route before it.
#
# Antennas are repaired with diodes on the stored global routes only. A
# repair round after detailed routing reroutes much of the block, and its
# guide-tiles rounds run on one thread: route-3's first round was stopped
# after an hour, and route-4's took 90 minutes for 278 antenna nets.
export PRE_DETAIL_ROUTE_TCL = $(ROOT)/flow/drt_antennas.tcl
export VSE_DRT_ANTENNA_ITERATIONS = 5
export VSE_DRT_ANTENNA_MARGIN = 20
# Repair and full global route, twice: on grt-12 the violations on the new
# routes fell from 218 after the first to 124 after the second
export VSE_DRT_ANTENNA_CYCLES = 2
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
# A diode at every sink of a clock net longer than this (flow/drt_antennas.tcl)
export VSE_CLOCK_DIODE_SPAN = 200
