# Ilsan-WGC, width and gap checker: the specification's limits for "wgc8k", the derivative for an 8,192-pixel line at 115 MHz
kind = "block"
kit = "ihp-sg13g2"
cells = 66000                       # ceiling: twice the planned 33,000 instances, the 30,991 of "wgc_lp" and about 5% for the wider line

[limits]
ir_drop_pct = 3                     # static drop on each rail

[routing]
top_layer = "Metal5"                # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1"      # grid on Metal5 and TopMetal1; TopMetal2 is the chip's

[timing]
max_slew_ns = 0.8                   # data nets; clock nets 0.35 ns, set in the SDC by the grade

# Clocks: functional mode
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 8.695                   # 115 MHz, four pixels a cycle at 460 Mpixel/s
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "clk_reg"
modes = ["func"]
period_ns = 17.39                   # 57.5 MHz, the core clock divided by two
uncertainty_ns = [0.05, 0.52]

# Clocks: scan shift mode
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0                    # 25 MHz
uncertainty_ns = [0.05, 0.26]

# Port budgets: functional mode, counted from the mean clock arrival at the port registers
[[timing.port]]
name = ["pt_*"]                     # edge points, from the adjacent front end
modes = ["func"]
input_ns = [0.0, 3.1]
output_ns = [0.0, 3.1]

[[timing.port]]
name = ["rpt_*"]                    # reports, to the DMA across the die
modes = ["func"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]

[[timing.port]]
name = ["s_axi_*"]                  # AXI4-Lite on the register clock
modes = ["func"]
input_ns = [0.0, 7.8]
output_ns = [0.0, 7.8]

[[timing.port]]
name = ["*"]                        # every other port: the across-the-die budget
modes = ["func"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]
driver = "sg13g2_buf_4"
load_ff = 25

# Port budgets: scan shift mode, a quarter of the shift period each way
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 25

# Sustained rate: core cycles per segment over the workload run, at the candidate count that the lane count gives
[[goal]]
figure = "bench_cycles_per_segment"
max = 10.0
