# PSA interaction locator, engine partition: the specification's limits

kind  = "block"
kit   = "asap7"
cells = 73340                  # the size check allows 1.5 times this: twice the estimate of 55,000

[limits]
ir_drop_pct = 1.0              # the partition's share of the 2.5% per rail; the top holds 1.5

[routing]
top_layer = "M6"

[timing]

# Clocks: functional period, then scan shift at 200 MHz
[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 0.714
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 5.0
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name           = ["*"]
uncertainty_ns = [0.008, 0.021]

# Outline at RTL freeze: macros, cells and taps of the frozen design at 62% utilization
[[goal]]
figure = "die_area_um2"
max    = 53570
