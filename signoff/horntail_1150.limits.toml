# Horntail-SF top level, 1150 MHz grade: the specification's limits

kind = "block"
kit  = "asap7"

# Ceiling: twice the top's own estimate of 35,000 cells
cells = 70000

[limits]
# The top's share of 3% at 1.25 times the virus power: 2.375%, or 1.9% at the virus power
ir_drop_pct = 1.9

[timing]
# No crossing or asynchronous input is bounded looser than one core period
max_delay_ns = 0.869

# Core clock, 1.15 GHz at SS
[[timing.clock]]
name           = ["core_clk"]
modes          = ["func", "mbist"]
period_ns      = 0.869
uncertainty_ns = [0.008, 0.029]

[[timing.clock]]
name           = ["core_clk"]
modes          = ["scan_shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.029]

# Fabric clock, 400 MHz, asynchronous to the core clock
[[timing.clock]]
name           = ["ahb_clk"]
modes          = ["func", "mbist"]
period_ns      = 2.5
uncertainty_ns = [0.008, 0.075]

[[timing.clock]]
name           = ["ahb_clk"]
modes          = ["scan_shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.075]

# Lookup and result ports, 65% of the core period
[[timing.port]]
name      = ["lookup_*", "result_*"]
modes     = ["func", "mbist"]
input_ns  = [0.0, 0.565]
output_ns = [0.0, 0.565]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

# Back-invalidation channels, 50% of the core period
[[timing.port]]
name      = ["invalidate_*"]
modes     = ["func", "mbist"]
input_ns  = [0.0, 0.435]
output_ns = [0.0, 0.435]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

# AHB-Lite, 45% of the fabric period
[[timing.port]]
name      = ["ahb_*"]
modes     = ["func", "mbist"]
input_ns  = [0.0, 1.13]
output_ns = [0.0, 1.13]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

# Every port in scan shift, and test ports in every mode
[[timing.port]]
name       = ["*"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver     = "BUFx4_ASAP7_75t_L"
load_ff    = 10

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[power]
# Estimate for an active 256x128 macro is in the partition's limits; the
# 1.05 GHz estimate of 1.8 mW scaled with the clock, 1.8 x 1150 / 1050 rounded up
macro_mw = { fakeram_256x64 = 1.98 }

# Uncontended lookup, way groups awake
[[goal]]
figure = "bench_lookup_latency_cycles"
max    = 9

# Uncontended lookup that wakes a way group
[[goal]]
figure = "bench_wake_latency_cycles"
max    = 13

# Every bank reads or writes its macros in every cycle of the virus's steady window
[[goal]]
figure = "bench_bank_accesses_per_cycle"
min    = 8.0

# Outline at the partition utilization of 62% (cells, taps and macros over
# the core): four partitions of about 194 x 151 um beside the spine and the
# south strip as floorplanned, a die of about 458 x 352 um
[[goal]]
figure = "die_area_um2"
max    = 161500
