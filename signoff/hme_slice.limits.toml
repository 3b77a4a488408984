# hme_slice, the table slice partition, from the Massif-HME requirements
kind = "block"
kit = "asap7"
cells = 48000                      # twice the planned 24,000 cells of one slice

[timing]

[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[limits]
ir_drop_pct = 1.0                  # the slice's share of the 3% limit; the top has 2%

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x128 = 1.5
macro_mw.fakeram_256x64 = 0.8
