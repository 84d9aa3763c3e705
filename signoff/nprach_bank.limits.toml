# nprach_bank: the specification's limits

kind = "block"
kit = "ihp-sg13g2"

# planned about 32,000 placed cells; this is a ceiling at twice that
cells = 64000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
# link fifo gray pointers and reset inputs
max_delay_ns = 8.68

# functional clocks
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 8.680
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["clk_link"]
modes = ["func"]
period_ns = 16.276
uncertainty_ns = [0.49, 0.49]

# scan shift at 25 mhz
[[timing.clock]]
name = ["clk_core"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["clk_link"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.49, 0.49]

# clock ports
[[timing.port]]
name = ["clk_*"]
driver = "sg13g2_buf_8"

# link from the front end, across the die
[[timing.port]]
name = ["link_*"]
modes = ["func"]
input_ns = [0.0, 7.3]

# report stream, l1 processor adjacent
[[timing.port]]
name = ["rpt_*"]
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

# scan ports and any other port in functional mode
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

# every port in shift mode
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# scan capture at 25 mhz, where it is timed as a mode of its own
[[timing.clock]]
name = ["clk_core"]
modes = ["capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]
optional = true

[[timing.clock]]
name = ["clk_link"]
modes = ["capture"]
period_ns = 40.0
uncertainty_ns = [0.49, 0.49]
optional = true

[[timing.port]]
name = ["*"]
modes = ["capture"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
optional = true

# drivers and loads in every mode
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# eight aligned carriers, last symbol group to last end-of-period word
[[goal]]
figure = "bench_report_latency_cycles"
max = 460800

# outline at rtl freeze: 3:2 with the north-east keep-out, 53% starting utilization
[[goal]]
figure = "die_area_um2"
max = 4148300
