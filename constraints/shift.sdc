# CLOCKS
# Scan shift runs both clock ports at 100 MHz.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -setup 100 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks {clk ring_clk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM macros ship one typical view only, so they take twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]

# SCAN
# Shift mode holds the enable high, which also opens every clock gate. The scan enable report sets
# SCAN_EN_FREE to time the enable itself.
if {![info exists ::env(SCAN_EN_FREE)] || !$::env(SCAN_EN_FREE)} {
  set_case_analysis 1 [get_ports scan_en]
}

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 3 [all_outputs]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# CORE PORTS
# Chain 0 holds the ring clock domain, so its pins are timed with the ring ports.
set core_inputs [get_ports {raw_valid raw_data[*] raw_sos raw_eol rgb_ready scan_en scan_in[1] scan_in[2]
  scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11]
  scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set core_outputs [get_ports {raw_ready rgb_valid rgb_data[*] rgb_sos rgb_eol scan_out[1] scan_out[2]
  scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]
  scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay {*}$core_clock -max 2000 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max 2000 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# SCAN ENABLE
# Free, the enable has one shift period from its port to every scan flop and clock gate. The bound
# from the port also covers the ring domain's flops, which the crossing bound below would otherwise
# hold to one core period.
if {[info exists ::env(SCAN_EN_FREE)] && $::env(SCAN_EN_FREE)} {
  set_max_delay 10000 -from [get_ports scan_en]
}

# RING PORTS
set ring_inputs [get_ports {ring_in_data[*] ring_in_valid ring_in_sof scan_in[0]}]
set ring_outputs [get_ports {ring_out_data[*] ring_out_valid ring_out_sof scan_out[0]}]
set_input_delay {*}$ring_clock -max 2000 $ring_inputs
set_input_delay {*}$ring_clock -min 0 $ring_inputs
set_output_delay {*}$ring_clock -max 2000 $ring_outputs
set_output_delay {*}$ring_clock -min 0 $ring_outputs

# CLOCK CROSSINGS
# The two shift clocks come from separate ports with no fixed phase. scan_en, timed on clk, reaches
# the ring domain's flops; one core period bounds that path, as it does every crossing in operation.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# The ring flops take the enable several cycles before the first shift edge, so no hold check applies.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# No chain crosses between the domains, so the ring-to-core paths are the functional crossings, whose
# data pins shift leaves unselected. They keep the functional bound and, with no fixed phase between
# the clocks, no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# RESETS
# The port resets are asynchronous and reach only the first stage of their reset synchronizer. Each
# is launched by its synchronizer's clock, and 2000 ps bound the path, as for every port in shift.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock ring_clk 0 [get_ports ring_rst_n]
set_max_delay 2000 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# The synchronizer takes the reset at any time, so it has no hold requirement.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
