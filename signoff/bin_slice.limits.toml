# bin_slice: one hardened slice of the tile binner, four instances at the top
kind = "block"
kit = "asap7"
cells = 42000                  # twice the planned 21,000: a ceiling, not a target

[limits]
ir_drop_pct = 0.5              # the slice's share of the 3% per rail; the top holds 2.5%

[routing]
top_layer = "M6"               # slices route M1 to M6
top_supply_layer = "M6"        # M7 and above belong to the top

[power]
macro_mw.fakeram_256x64 = 3.0  # each active 256x64, as the specification assumes

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.943              # 1.06 GHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.028]

[[goal]]
figure = "die_area_um2"        # outline at RTL freeze, 75.924 x 165.000 um at 53% utilization
max = 12528
