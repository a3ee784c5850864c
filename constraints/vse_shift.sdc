# vse, scan shift mode (every clock at 25 MHz)
source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 1.2 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

create_clock -name am_clk -period 40.0 [get_ports am_clk]
set_clock_uncertainty -setup 1.2 [get_clocks am_clk]
set_clock_uncertainty -hold 0.05 [get_clocks am_clk]

create_clock -name cfg_clk -period 40.0 [get_ports cfg_clk]
set_clock_uncertainty -setup 1.2 [get_clocks cfg_clk]
set_clock_uncertainty -hold 0.05 [get_clocks cfg_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test pins held for shifting
# test_mode high: resets straight from their pins, every clock gate open
set_case_analysis 1 [get_ports test_mode]
# scan_en high: every scan flop takes its scan input
set_case_analysis 1 [get_ports scan_en]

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

# Scan chains, each on its own clock: 0 to 5 on clk, 6 on am_clk, 7 on cfg_clk
set chains {core 0 core 1 core 2 core 3 core 4 core 5 am 6 ring 7}
foreach {clock chain} $chains {
  set_input_delay {*}[set $clock] -max 16.0 [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}[set $clock] -min 0.0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}[set $clock] -max 16.0 [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}[set $clock] -min 0.0 [get_ports "scan_out\[$chain\]"]
}

# Functional ports on their own clocks, held by the tester while shifting
set_input_delay {*}$am 0.0 [get_ports {am_tdata[*] am_tvalid am_tlast am_tuser[*]}]
set_output_delay {*}$am 0.0 [get_ports am_tready]
set_input_delay {*}$core 0.0 [get_ports {ml_tdata[*] ml_tvalid ml_tlast word_ready}]
set_output_delay {*}$core 0.0 [get_ports {ml_tready word_data[*] word_valid}]
set_input_delay {*}$ring 0.0 [get_ports {cfg_din cfg_shift cfg_update}]
set_output_delay {*}$ring 0.0 [get_ports cfg_dout]
# functional ports carry nothing while shifting: a bound of one shift period, no budget
set_max_delay 40.0 -from [get_ports {am_tdata[*] am_tvalid am_tlast am_tuser[*] ml_tdata[*] ml_tvalid ml_tlast word_ready cfg_din cfg_shift cfg_update}]
# functional ports carry nothing while shifting: a bound of one shift period, no budget
set_max_delay 40.0 -to [get_ports {am_tready ml_tready word_data[*] word_valid cfg_dout}]

# Resets, each on its own domain's clock
set_input_delay {*}$core 0.0 [get_ports rst_n]
set_input_delay {*}$am 0.0 [get_ports am_rst_n]
set_input_delay {*}$ring 0.0 [get_ports cfg_rst_n]

# Resets are asserted asynchronously. In shift they reach every flop through
# the test bypass and are held high, so their delay is bounded by one shift
# period rather than timed against an edge.
set_max_delay 40.0 -ignore_clock_latency -from [get_ports {rst_n am_rst_n cfg_rst_n}]
# resets: asynchronous pins have no hold relation to any edge
set_false_path -hold -from [get_ports {rst_n am_rst_n cfg_rst_n}]

# Crossings between the three asynchronous clocks. Each one enters a two-flop
# synchronizer or is held data qualified by a synchronized toggle, so only its
# delay matters. It is bounded by the shift period, and the hold check, which
# compares unrelated edges, is dropped.

# clk to am_clk: half-free toggle, BIST request, in-reset level
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks am_clk]
# clk to am_clk: no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks am_clk]

# am_clk to clk: frame-ready toggle with its held half and flags, BIST acknowledge, in-reset level
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks am_clk] -to [get_clocks clk]
# am_clk to clk: no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks am_clk] -to [get_clocks clk]

# clk to cfg_clk: status capture toggle with the held status word, in-reset level
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
# clk to cfg_clk: no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]

# cfg_clk to clk: update toggle with the held shadow registers, in-reset level
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
# cfg_clk to clk: no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
