# CORE PERIOD
# The core period in ps is the speed grade's: 833 for the 1.2 GHz grade and 1000 for the base grade. It
# comes from the variable LDC_CLK_PERIOD, a Tcl variable or else the environment, and the constraints stop
# without it. The core clock, the crossing bounds and the rst_n bound below take it; every other figure is
# absolute and is the same at both grades.
if {[info exists ::LDC_CLK_PERIOD]} {
  set clk_period $::LDC_CLK_PERIOD
} elseif {[info exists ::env(LDC_CLK_PERIOD)]} {
  set clk_period $::env(LDC_CLK_PERIOD)
} else {
  error "the functional constraints need LDC_CLK_PERIOD, the core period in ps"
}
if {![string is double -strict $clk_period] || $clk_period < 500 || $clk_period > 1000} {
  error "LDC_CLK_PERIOD is $clk_period: the core period must lie between 500 and 1000 ps"
}

# CLOCKS
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period 4000 [get_ports ring_clk]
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
# Scan shift is off in functional operation. The place-and-route run sets SCAN_EN_FREE in its
# environment, so that shift paths get hold repair and the enable gets its buffer tree.
if {![info exists ::env(SCAN_EN_FREE)] || !$::env(SCAN_EN_FREE)} {
  set_case_analysis 0 [get_ports scan_en]
}

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 3 [all_outputs]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# RAW INPUT
set raw_inputs [get_ports {raw_valid raw_data[*] raw_sos raw_eol}]
set_input_delay {*}$core_clock -max 450 $raw_inputs
set_input_delay {*}$core_clock -min 0 $raw_inputs
set_output_delay {*}$core_clock -max 450 [get_ports raw_ready]
set_output_delay {*}$core_clock -min 0 [get_ports raw_ready]

# RGB OUTPUT
set rgb_outputs [get_ports {rgb_valid rgb_data[*] rgb_sos rgb_eol}]
set_input_delay {*}$core_clock -max 400 [get_ports rgb_ready]
set_input_delay {*}$core_clock -min 0 [get_ports rgb_ready]
set_output_delay {*}$core_clock -max 400 $rgb_outputs
set_output_delay {*}$core_clock -min 0 $rgb_outputs

# CONFIGURATION RING
set ring_inputs [get_ports {ring_in_data[*] ring_in_valid ring_in_sof}]
set ring_outputs [get_ports {ring_out_data[*] ring_out_valid ring_out_sof}]
set_input_delay {*}$ring_clock -max 2000 $ring_inputs
set_input_delay {*}$ring_clock -min 0 $ring_inputs
set_output_delay {*}$ring_clock -max 2000 $ring_outputs
set_output_delay {*}$ring_clock -min 0 $ring_outputs

# SCAN PORTS
# Chain 0 holds the ring clock domain, so its pins are timed on ring_clk.
set scan_core_inputs [get_ports {scan_en scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
  scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set scan_core_outputs [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
  scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay {*}$core_clock -max 500 $scan_core_inputs
set_input_delay {*}$core_clock -min 0 $scan_core_inputs
set_output_delay {*}$core_clock -max 500 $scan_core_outputs
set_output_delay {*}$core_clock -min 0 $scan_core_outputs
set_input_delay {*}$ring_clock -max 500 [get_ports {scan_in[0]}]
set_input_delay {*}$ring_clock -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$ring_clock -max 500 [get_ports {scan_out[0]}]
set_output_delay {*}$ring_clock -min 0 [get_ports {scan_out[0]}]

# SCAN ENABLE IN THE LAYOUT RUN
# The enable moves only in test, where the shift clocks run at 10 ns and the port has 2 ns of it
# outside the block. The layout run times the enable's tree to that shift-mode requirement, to every
# scan flop and clock gate in both domains, so that repair sees it. The shift constraints carry the
# same two lines for the scan enable report.
if {[info exists ::env(SCAN_EN_FREE)] && $::env(SCAN_EN_FREE)} {
  set_input_delay {*}$core_clock -max 2000 [get_ports scan_en]
  set_max_delay 10000 -from [get_ports scan_en]
}

# CLOCK CROSSINGS
# Ring and core exchange held data behind a request and acknowledge that pass two-flop synchronizers.
# One core period bounds every crossing path, so the held data settles before the synchronized request
# lets the other side sample it.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# The receiving side samples only after synchronization, so a hold check between the clocks means nothing.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# RESETS
# The port resets are asynchronous and reach only the first stage of their reset synchronizer. Each
# is launched by its synchronizer's clock, and one period of that clock bounds the path.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock ring_clk 0 [get_ports ring_rst_n]
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
set_max_delay 4000 -ignore_clock_latency -from [get_ports ring_rst_n]
# The synchronizer takes the reset at any time, so it has no hold requirement.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
