# Two abutted Neston-VXU stages of the 1.2 GHz grade, scan shift mode (ps, fF)

# Core clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 300 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Ring clock
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# Mode
# Shift holds scan_en high, which selects the scan inputs of every flop and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# Core clock pins
# Chains 0 to 6 hold the clk flops, so their scan pins go with the stream pins and the resets.
set core_inputs [get_ports -filter "direction == input" {s_axis_* m_axis_* rst_n scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports -filter "direction == output" {s_axis_* m_axis_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max 3000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 3000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# Ring clock pins
# Chain 7 holds the ring_clk flops.
set ring_inputs [get_ports {ring_in_* ring_rst_n scan_in[7]}]
set ring_outputs [get_ports {ring_out_* scan_out[7]}]
set_input_delay {*}$ring -max 3000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 3000 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# Crossings between clk and ring_clk
# The two clocks meet only inside the stages, whose timing views hold no path from one clock to the other, so the chain needs no bound of its own.
