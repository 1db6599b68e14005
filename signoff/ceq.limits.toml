# ceq.limits.toml: the chip equalizer's sign-off limits
#
# Requirements: IHP SG13G2, core 155 MHz, AHB 104 MHz and TCK 20 MHz
# asynchronous, scan shift 25 MHz, uncertainty 190 ps setup and 50 ps hold,
# about 108,000 cells. The kit's corners stand (slow_1p08V_125C,
# typ_1p20V_25C, fast_1p32V_m40C).

kind = "block"
kit  = "ihp-sg13g2"

# Planned size is about 108,000 cells. This is the ceiling, twice that.
cells = 216000

[limits]
# Static drop at most 2% of 1.2 V at 1.25 times the peak workload. The drop
# scales with the current, so the bar at the peak workload is 2 / 1.25.
ir_drop_pct = 1.6

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal1"

[decks]
density = true

# ---------------------------------------------------------------- clocks
[[timing.clock]]
name      = "clk"
modes     = ["func", "mbist"]
period_ns = 6.4516

[[timing.clock]]
name      = "hclk"
modes     = ["func", "mbist"]
period_ns = 9.6154

[[timing.clock]]
name      = ["clk", "hclk"]
modes     = ["shift"]
period_ns = 40.0

[[timing.clock]]
name      = "tck"
modes     = ["func", "shift", "mbist"]
period_ns = 50.0

[[timing.clock]]
name           = "*"
uncertainty_ns = [0.05, 0.19]

# ---------------------------------------------------------------- ports
# Samples from the receive front end, on clk
[[timing.port]]
name     = "smp_*"
modes    = ["func", "mbist"]
input_ns = [0.0, 2.9]

# Chips to the abutting despreader, on clk
[[timing.port]]
name      = ["chp0_*", "chp1_*"]
modes     = ["func", "mbist"]
input_ns  = [0.0, 2.3]
output_ns = [0.0, 2.3]
load_ff   = 10.0

# AHB-Lite registers, on hclk
[[timing.port]]
name      = "h*"
modes     = ["func", "mbist"]
input_ns  = [0.0, 4.8]
output_ns = [0.0, 4.8]

# TAP user data register, on tck
[[timing.port]]
name      = "tap_*"
modes     = ["func", "shift", "mbist"]
input_ns  = [0.0, 25.0]
output_ns = [0.0, 25.0]

# Scan ports in shift, a quarter of the 40 ns shift period
[[timing.port]]
name      = ["scan_*", "test_mode"]
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Scan ports outside shift, if they are timed at all
[[timing.port]]
name       = ["scan_*", "test_mode"]
modes      = ["func", "mbist"]
input_pct  = [0.0, 25.0]
output_pct = [0.0, 25.0]

# Other ports in shift, a quarter of the 40 ns shift period
[[timing.port]]
name       = "*"
modes      = ["shift"]
input_pct  = [0.0, 25.0]
output_pct = [0.0, 25.0]

# Every port, clocks and resets too
[[timing.port]]
name    = "*"
driver  = "sg13g2_buf_4"
load_ff = 20.0

# ---------------------------------------------------------------- throughput
# Chips per microsecond on each carrier at the highest input rate: 3.84 Mcps
[[goal]]
figure = "bench_mcps"
min    = 3.84

# Last sample of a span in to its chip out, at 14 lanes
[[goal]]
figure = "bench_latency_cycles"
max    = 21

# ---------------------------------------------------------------- test
# Memories that passed BIST through the TAP user register
[[goal]]
figure = "bench_mbist_memories"
min    = 21
