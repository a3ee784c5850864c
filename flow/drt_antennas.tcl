# Antenna diodes on the global routes, before detailed routing. Diodes put in
# after detailed routing cost the router a whole new route of the block
# (route-3: 574 nets, over an hour); here the global routes are repaired with
# a margin on the ratio, so that the detailed routes seldom break the rule.
repair_antennas -iterations $::env(VSE_DRT_ANTENNA_ITERATIONS) \
  -ratio_margin $::env(VSE_DRT_ANTENNA_MARGIN)
check_placement -verbose
utl::info FLW 970 "Antenna violations on the global routes before detailed routing: [check_antennas]"
