# binner_1150: the top level of the tile binner's 1.15 GHz grade, with four bin_slice_1150 instances
kind = "block"
kit = "asap7"
cells = 32000                  # twice the planned 16,000 of the top's own: a ceiling, not a target

[limits]
ir_drop_pct = 2.5              # the top's share of the 3% per rail; each slice holds 0.5%

[routing]
top_layer = "M7"               # the top routes to M7
top_supply_layer = "M9"        # M8 and M9 are power

[power]
macro_mw.fakeram7_64x256 = 4.34    # state table: the specification's 4 mW at 1.06 GHz, scaled to 1.15 GHz
macro_mw.fakeram7_2048x39 = 6.51   # tail table: 6 mW, scaled the same way

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.870              # 1.15 GHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0               # APB at 100 MHz, asynchronous to clk
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.028]

[[timing.port]]
name = ["geom_*"]
modes = ["func"]
input_ns = [0.0, 0.380]        # geometry stream, south edge
output_ns = [0.0, 0.380]

[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 0.470]        # AXI4 write port, north edge; the L2 is far
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["ret_*"]
modes = ["func"]
input_ns = [0.0, 0.425]        # return bus, in on the west edge, out on the east
output_ns = [0.0, 0.425]

[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 5.0]          # APB on pclk, south edge
output_ns = [0.0, 5.0]

[[goal]]
figure = "bench_prim_rate_mps" # FIGURE prim_rate_mps from the sustained small-triangle workload, at 870 ps
min = 575

[[goal]]
figure = "die_area_um2"        # the released grade's outline, 439.020 x 219.510 um, 2:1
max = 96370
