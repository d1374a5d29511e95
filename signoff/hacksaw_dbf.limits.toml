# Hacksaw-DBF sign-off limits, from the specification

kind = "block"
kit = "asap7"

# planned size ceiling, twice the estimate of 50,000 cells
cells = 100000

[limits]
ir_drop_pct = 3.0

# core clock and register clock
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.030]

# scan shift at 100 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# drivers and loads at every port
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# parameter link
[[timing.port]]
name = ["par_*"]
modes = ["func"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

# register port, of reg_clk
[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# sample and side-information links
[[timing.port]]
name = ["rec_*", "org_*", "side_*", "dbk_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# test ports, and every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[power]
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeregfile_128x64 = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# throughput: cycles per region on the unthrottled run
[[goal]]
figure = "bench_region_cycles"
max = 256
