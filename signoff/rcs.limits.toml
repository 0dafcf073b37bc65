kind = "block"
kit = "asap7"
cells = 100000                  # a ceiling, twice the 50,000-cell estimate

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

[power.macro_mw]
fakeram_256x128 = 1.2
fakeregfile_128x64 = 0.8

[timing]
max_delay_ns = 1.0              # crossings and asynchronous inputs

# CLOCKS, FUNCTIONAL MODE
[[timing.clock]]
name = ["core_clk", "tx_clk"]
modes = ["func"]
period_ns = 1.06667
uncertainty_ns = [0.008, 0.032]

[[timing.clock]]
name = ["rxa_clk", "rxb_clk"]
modes = ["func"]
period_ns = 1.28
uncertainty_ns = [0.008, 0.0384]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 3.2
uncertainty_ns = [0.008, 0.096]

# CLOCKS, SCAN SHIFT
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# INGRESS, data changes 320 to 640 ps after the forwarded edge
[[timing.port]]
name = ["rxa_data*", "rxa_valid", "rxa_tag*", "rxb_data*", "rxb_valid", "rxb_tag*"]
modes = ["func"]
input_ns = [0.32, 0.64]
against = "pin"

# EGRESS, each pin within 40 ps of tx_clk at its pin
[[timing.port]]
name = ["tx_*"]
modes = ["func"]
output_ns = [0.04, -0.04]
against = "pin"
load_ff = 10

# REJECT REPORT
[[timing.port]]
name = ["rej_*"]
modes = ["func"]
input_pct = [45, 45]
output_pct = [45, 45]

# AHB-LITE
[[timing.port]]
name = ["h*"]
modes = ["func"]
input_pct = [50, 50]
output_pct = [50, 50]

# EVERY PORT
[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# THROUGHPUT AND LATENCY, from the bench's FIGURE lines
[[goal]]
figure = "bench_orders_per_kcycle"
min = 416

[[goal]]
figure = "bench_max_latency_cycles"
max = 24

# OUTLINE, fixed at RTL freeze: die 208.44 x 140.40 um around a 3:2 core of
# 204.12 x 136.08 um at 54% starting utilization
[[goal]]
figure = "die_area_um2"
min = 29250
max = 29280
