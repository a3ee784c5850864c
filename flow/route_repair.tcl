# Slew, capacitance and fanout repair on global-route parasitics. The flow's
# own repair at this step also repairs timing, which ran 834 rounds in 17
# minutes for 0.12 ns on the expander's paths (grt-5), so it is skipped and
# setup is left to the ECO on the routed database.
estimate_parasitics -global_routing
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
