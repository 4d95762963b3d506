# BBRX baseband receiver: limits from the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 64000                      # ceiling: twice the planned 32,000 cells

[limits]
ir_drop_pct = 3.0                  # static drop per rail

[routing]
top_layer = "Metal5"               # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1"     # TopMetal2 belongs to the chip

[timing]
max_delay_ns = 7.52                # longest bound on a crossing or an asynchronous input

# Corners
[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

# Clocks, functional mode
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 7.52
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = "clk_mac"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.30]

# Clocks, scan shift
[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = "clk_mac"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.30]

# Sample bus, functional mode
[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 2.7]
driver = "sg13g2_buf_4"

# MAC streams, functional mode
[[timing.port]]
name = "dout_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "sg13g2_buf_4"
load_ff = 20

# Scan data pins, scan shift
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 12.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 12.0]
load_ff = 20

# Every other port and mode
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

# Throughput at spreading factor 4
[[goal]]
figure = "bench_symbols_per_kcycle"
min = 1000

[[goal]]
figure = "bench_decoded_bits_per_kcycle"
min = 500

[[goal]]
figure = "decoded_mbps"
value = "bench_decoded_bits_per_kcycle / period_ns"

# Outline frozen at RTL freeze: 1,848.00 x 1,319.22 um
[[goal]]
figure = "die_area_um2"
max = 2437919
