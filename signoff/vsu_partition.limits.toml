kind = "block"
kit = "asap7"
cells = 76000                          # twice the planned 38,000

[limits]
ir_drop_pct = 1.5                      # the partition's share of the unit's 3%

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]                                # estimates at 1.35 GHz, for IR drop
macro_mw.fakeregfile_64x64 = 2.0
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeram7_64x256 = 5.0

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.741
uncertainty_ns = [0.008, 0.022]
