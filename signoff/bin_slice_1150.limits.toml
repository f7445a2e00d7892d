# bin_slice_1150: the slice of the tile binner's 1.15 GHz grade, four instances at the top
kind = "block"
kit = "asap7"
cells = 42000                  # twice the planned 21,000: a ceiling, not a target

[limits]
ir_drop_pct = 0.5              # the slice's share of the 3% per rail; the top holds 2.5%

[routing]
top_layer = "M6"               # slices route M1 to M6
top_supply_layer = "M6"        # M7 and above belong to the top

[power]
macro_mw.fakeram_256x64 = 3.26 # each active 256x64: the specification's 3 mW at 1.06 GHz, scaled to 1.15 GHz

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.870              # 1.15 GHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.028]

[[goal]]
figure = "die_area_um2"        # the released grade's outline, 75.924 x 165.000 um at 53% utilization
max = 12528
