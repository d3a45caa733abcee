# Two-instance chain of the compact outline: the limits of the chain, unchanged

kind = "block"
kit = "asap7"

# ceiling: twice the chain's own netlist, which holds the two stages and no logic of its own
cells = 4

[limits]
# chip grid share of the 2% per rail; each block takes 0.5% below it
ir_drop_pct = 1.5

# the chip's power grid lands on M8 and M9
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# crossing bound: one core clock period
[timing]
max_delay_ns = 0.9375

# functional clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.9375
uncertainty_ns = [0.008, 0.028125]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.15]

# scan shift at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# stream ports; the neighbour is an abutted twin
[[timing.port]]
name = ["s_axis_*", "m_axis_*", "rst_n"]
modes = ["func"]
input_ns = [0.0, 0.465]
output_ns = [0.0, 0.465]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# ring ports
[[timing.port]]
name = ["ring_in_*", "ring_out_*", "ring_rst_n"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# clock ports
[[timing.port]]
name = ["clk", "ring_clk"]
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"

# every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# throughput of a stage and pass-through across both
[[goal]]
figure = "bench_step_cycles"
max = 64

[[goal]]
figure = "bench_chain_passthrough_cycles"
max = 6
