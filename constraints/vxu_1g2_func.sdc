# Neston-VXU block, 1.2 GHz grade, functional mode (ps, fF)

# Core clock
create_clock -name clk -period 833.3333 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Ring clock
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 150 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# Mode
# Functional use holds scan_en low, which closes the scan muxes and leaves the clock gates to their own enables.
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM macros have only a typical view, so they take 10% instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk ring_clk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 4 [all_outputs]
# Each stream and ring output drives its abutted twin's input, which in the
# routed block carries up to about 17 fF of wire before its first cell, so
# those outputs are sized for 20 fF instead of 4.
set_load 20 [get_ports -filter "direction == output" {s_axis_* m_axis_* ring_out_*}]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# Stream interface and core reset
set stream_inputs [get_ports -filter "direction == input" {s_axis_* m_axis_* rst_n}]
set stream_outputs [get_ports -filter "direction == output" {s_axis_* m_axis_*}]
set_input_delay {*}$core -max 413.3 $stream_inputs
set_input_delay {*}$core -min 0 $stream_inputs
set_output_delay {*}$core -max 413.3 $stream_outputs
set_output_delay {*}$core -min 0 $stream_outputs

# Ring interface and ring reset
set ring_inputs [get_ports {ring_in_* ring_rst_n}]
set ring_outputs [get_ports {ring_out_*}]
set_input_delay {*}$ring -max 2000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 2000 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# Scan pins
# They carry nothing in this mode. We give each the budget of its chain's clock so that no pin is left untimed.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max 413.3 $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max 413.3 $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set_input_delay {*}$ring -max 2000 [get_ports {scan_in[7]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring -max 2000 [get_ports {scan_out[7]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[7]}]

# Crossings between clk and ring_clk
# Held data and handshakes cross through two-flop synchronizers. We bound each path to one core period so that a word settles before the synchronizer can pass its request.
set_max_delay -ignore_clock_latency 833.3333 -from [get_clocks ring_clk] -to [get_clocks clk]
# The clocks are asynchronous, so no edge pair defines a hold check across them.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# Status snapshots and acknowledges take the same one-period bound on their way back.
set_max_delay -ignore_clock_latency 833.3333 -from [get_clocks clk] -to [get_clocks ring_clk]
# The clocks are asynchronous, so no edge pair defines a hold check across them.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
