# vse, functional mode
source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk -period 8.5 [get_ports clk]
set_clock_uncertainty -setup 0.255 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

create_clock -name am_clk -period 10.0 [get_ports am_clk]
set_clock_uncertainty -setup 0.3 [get_clocks am_clk]
set_clock_uncertainty -hold 0.05 [get_clocks am_clk]

create_clock -name cfg_clk -period 40.0 [get_ports cfg_clk]
set_clock_uncertainty -setup 1.2 [get_clocks cfg_clk]
set_clock_uncertainty -hold 0.05 [get_clocks cfg_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test pins held for functional use
# test_mode low: resets through their synchronizers, clock gates on their enables
set_case_analysis 0 [get_ports test_mode]
# scan_en low: every scan flop takes its functional input
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk am_clk cfg_clk}]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]
set_max_transition 1.0 [current_design]

# Port budgets count from each clock's mean arrival at its registers
set core [at_mean_arrival clk]
set am [at_mean_arrival am_clk]
set ring [at_mean_arrival cfg_clk]

# Scores, am_clk, west edge
set_input_delay {*}$am -max 4.5 [get_ports {am_tdata[*] am_tvalid am_tlast am_tuser[*]}]
set_input_delay {*}$am -min 0.0 [get_ports {am_tdata[*] am_tvalid am_tlast am_tuser[*]}]
set_output_delay {*}$am -max 4.5 [get_ports am_tready]
set_output_delay {*}$am -min 0.0 [get_ports am_tready]

# Model load and word results, clk, north edge
set_input_delay {*}$core -max 4.25 [get_ports {ml_tdata[*] ml_tvalid ml_tlast word_ready}]
set_input_delay {*}$core -min 0.0 [get_ports {ml_tdata[*] ml_tvalid ml_tlast word_ready}]
set_output_delay {*}$core -max 4.25 [get_ports {ml_tready word_data[*] word_valid}]
set_output_delay {*}$core -min 0.0 [get_ports {ml_tready word_data[*] word_valid}]

# Configuration ring, cfg_clk, south in and east out
set_input_delay {*}$ring -max 16.0 [get_ports {cfg_din cfg_shift cfg_update}]
set_input_delay {*}$ring -min 0.0 [get_ports {cfg_din cfg_shift cfg_update}]
set_output_delay {*}$ring -max 16.0 [get_ports cfg_dout]
set_output_delay {*}$ring -min 0.0 [get_ports cfg_dout]

# Scan ports, each on its chain's clock: 0 to 5 on clk, 6 on am_clk, 7 on cfg_clk
set chains {core 0 core 1 core 2 core 3 core 4 core 5 am 6 ring 7}
foreach {clock chain} $chains {
  set_input_delay {*}[set $clock] 0.0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}[set $clock] 0.0 [get_ports "scan_out\[$chain\]"]
}
# scan ports carry nothing in functional use: a bound of one core period, no budget
set_max_delay 8.5 -from [get_ports {scan_in[*]}]
# scan ports carry nothing in functional use: a bound of one core period, no budget
set_max_delay 8.5 -to [get_ports {scan_out[*]}]

# Resets, each on its own domain's clock
set_input_delay {*}$core 0.0 [get_ports rst_n]
set_input_delay {*}$am 0.0 [get_ports am_rst_n]
set_input_delay {*}$ring 0.0 [get_ports cfg_rst_n]

# Resets are asserted asynchronously and released through a synchronizer in
# their own domain, so their delay to the synchronizers is bounded by one
# period of the fastest clock rather than timed against an edge.
set_max_delay 8.5 -ignore_clock_latency -from [get_ports {rst_n am_rst_n cfg_rst_n}]
# resets: asynchronous pins have no hold relation to any edge
set_false_path -hold -from [get_ports {rst_n am_rst_n cfg_rst_n}]

# Crossings between the three asynchronous clocks. Each one enters a two-flop
# synchronizer or is held data qualified by a synchronized toggle, so only its
# delay matters. It is bounded by the shorter period of the pair, and the hold
# check, which compares unrelated edges, is dropped.

# clk to am_clk: half-free toggle, BIST request, in-reset level
set_max_delay 8.5 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks am_clk]
# clk to am_clk: no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks am_clk]

# am_clk to clk: frame-ready toggle with its held half and flags, BIST acknowledge, in-reset level
set_max_delay 8.5 -ignore_clock_latency -from [get_clocks am_clk] -to [get_clocks clk]
# am_clk to clk: no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks am_clk] -to [get_clocks clk]

# clk to cfg_clk: status capture toggle with the held status word, in-reset level
set_max_delay 8.5 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
# clk to cfg_clk: no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]

# cfg_clk to clk: update toggle with the held shadow registers, in-reset level
set_max_delay 8.5 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
# cfg_clk to clk: no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
