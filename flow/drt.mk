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
# Repair and full global route, once. A second cycle took the violations on
# the new routes from 218 to 124 on grt-12, but its incremental route can run
# for hours on one thread after the diodes and then stop with GRT-0232
# (portbuf-2, and signoff-13's first pass after 196 violations and 108
# edges of overflow); the ECO repairs what one cycle leaves
export VSE_DRT_ANTENNA_CYCLES = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
# A diode at every sink of a clock net longer than this (flow/drt_antennas.tcl)
export VSE_CLOCK_DIODE_SPAN = 200
