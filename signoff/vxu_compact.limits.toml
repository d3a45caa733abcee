# Neston-VXU compact outline: the limits of the hard macro after the halt-on-overflow change, in a narrower outline

kind = "block"
kit = "asap7"

# ceiling: twice the planned 50,000 placed cells
cells = 100000

[limits]
size_ratio = 1.0
# block share of the 2% per rail; the chip grid above takes 1.5%
ir_drop_pct = 0.5

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# SRAM power for the drop analysis
[power]
macro_mw = { fakeram_256x128 = 6.0, fakeram7_64x256 = 5.0, fakeram7_128x64 = 2.0 }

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

# throughput and the compiler's fixed latencies
[[goal]]
figure = "bench_step_cycles"
max = 64

[[goal]]
figure = "bench_shared_pair_step_cycles"
max = 128

[[goal]]
figure = "bench_passthrough_cycles"
max = 3

[[goal]]
figure = "bench_issue_to_write_cycles"
max = 9

# compact outline: 207.36 um west to east (twelve units of 17.28 um, three of the chip's M9
# pitches and 320 sites; the base is fourteen) by 142.56 um, the row pitch
[[goal]]
figure = "die_area_um2"
max = 29600
