# Latchkey-FDE top level: limits from the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 64000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 6.516
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 25.0
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.2]

[[timing.port]]
name = "adc_*"
modes = ["func"]
input_ns = [0.0, 2.3]

[[timing.port]]
name = "cor_*"
modes = ["func"]
output_ns = [0.0, 2.9]

[[timing.port]]
name = ["ring_in*", "ring_shift", "ring_update"]
modes = ["func"]
input_ns = [0.0, 10.0]
against = "pin"

[[timing.port]]
name = "ring_out*"
modes = ["func"]
output_ns = [0.0, 10.0]
against = "pin"

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
against = "pin"

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

# Whole outline, SRAMs included. The 62% outline of the RTL at freeze
# (3,466.08 x 2,475.90 um, 8.58 mm2) is over this limit.
[[goal]]
figure = "die_area_um2"
max = 7000000

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.39
max = 1.41

[[goal]]
figure = "bench_cycles_per_sample"
max = 2.0

[[goal]]
figure = "bench_latency_cycles"
max = 4096
