# PSA interaction locator, top level: the specification's limits

kind  = "block"
kit   = "asap7"
cells = 40000                  # the size check allows 1.5 times this: twice the estimate of 30,000

[limits]
ir_drop_pct = 1.5              # the top's share of the 2.5% per rail; each partition holds 1.0

[routing]
top_layer = "M7"

[timing]

# Clocks: functional periods, then scan shift at 200 MHz
[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 0.714
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name           = ["reg_clk"]
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 5.0
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name           = ["*"]
uncertainty_ns = [0.008, 0.021]

# Port budgets: abutting neighbors on the event stream and basis channels
[[timing.port]]
name      = ["event_*", "basis_req_*", "fill*"]
modes     = ["func"]
input_ns  = [0.0, 0.285]
output_ns = [0.0, 0.285]

[[timing.port]]
name      = ["result_*"]
modes     = ["func"]
input_ns  = [0.0, 0.357]
output_ns = [0.0, 0.357]

[[timing.port]]
name      = ["reg_*"]
modes     = ["func"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name      = ["scan_*"]
modes     = ["func"]
input_ns  = [0.0, 0.285]
output_ns = [0.0, 0.285]

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name    = ["*"]
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Throughput: 120 crystals at 50 kHz, two hit segments an event, six locators
[[goal]]
figure = "bench_search_cycles"
max    = 700

# Outline: a 4:1 strip
[[goal]]
figure = "die_aspect"
value  = "die_width_um / die_height_um"
min    = 3.96
max    = 4.04

# Outline at RTL freeze: the strip around the partitions' frozen outlines
[[goal]]
figure = "die_area_um2"
max    = 288200
