# Power grid: Metal1 rails, Metal5 straps east-west and TopMetal1 straps
# north-south. The chip taps TopMetal1 from TopMetal2 at the north and south
# edges, so the block has no ring.

# Supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell grid. The Metal5 straps lie between two cell rails (16 rows
# apart), so that every rail keeps its stacked vias up to TopMetal1; a
# strap wider than 1 um cuts them off.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5 -width 1.0 -pitch 60.48 -offset 16.51 -spacing 29.24
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 60.0 -offset 15.0 -spacing 26.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# Upright single-port macros: their supply pins run north-south on Metal4, so
# Metal5 straps cross them and join the TopMetal1 straps above
define_pdn_grid -macro -name upright -voltage_domains CORE -orient {R0 MX R180 MY} \
  -cells {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} \
  -halo 2.0 -grid_over_boundary
add_pdn_stripe -grid upright -layer Metal5 -width 2.0 -pitch 20.16 -offset 5.04 -spacing 8.08
add_pdn_connect -grid upright -layers {Metal4 Metal5}
add_pdn_connect -grid upright -layers {Metal5 TopMetal1}

# Turned macros (score buffers, word index): their Metal4 supply pins run
# east-west, parallel to Metal5, so the TopMetal1 straps of the core grid
# reach them through stacked vias
define_pdn_grid -macro -name turned -voltage_domains CORE -orient {R90 R270 MXR90 MYR90} \
  -cells {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} -halo 2.0
add_pdn_connect -grid turned -layers {Metal4 TopMetal1}
