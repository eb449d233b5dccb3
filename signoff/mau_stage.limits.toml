# Stage partition: limits from the specification
kind = "block"
kit = "asap7"
# planned cells: the size check allows 1.5 times this, twice the estimate of 28,000
cells = 37500

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x64 = 2.5

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.028]

# outline at RTL freeze: the rows at 53% utilization beside the two bank columns
[[goal]]
figure = "die_area_um2"
max = 15000
