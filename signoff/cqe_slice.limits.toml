# Tracker slice, hardened and placed four times.
kind = "block"
kit = "asap7"

# Twice the slice's planned size. Trial synthesis corrected the estimate of
# 20,000 cells to about 60,000, because the 256 slot records and running heads are registers.
cells = 120000

[limits]
ir_drop_pct = 1.0

[power]
macro_mw = { fakeram_256x64 = 2.0, fakeram7_256x32 = 2.0 }

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[timing]
max_delay_ns = 1.176

# Scan shift binds first, so the functional periods below never apply to it.
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.035]
