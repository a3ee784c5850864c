# Antenna diodes on the global routes, before detailed routing. Diodes put in
# after detailed routing cost the router most of a new route of the block
# (route-3, route-4). Diodes only: a jumper moves a global route up a layer,
# which the detailed router need not follow, and route-4, repaired with 820
# jumpers and 391 diodes here, still had 278 antenna nets once routed.
repair_antennas -diode_only -iterations $::env(VSE_DRT_ANTENNA_ITERATIONS) \
  -ratio_margin $::env(VSE_DRT_ANTENNA_MARGIN)
check_placement -verbose
utl::info FLW 970 "Antenna violations on the global routes before detailed routing: [check_antennas]"
