# Horntail-SF slice partition, 1150 MHz grade: the specification's limits

kind = "block"
kit  = "asap7"

# Ceiling: twice the partition's estimate of 66,000 cells
cells = 132000

[limits]
# The partition's own share of 3% at 1.25 times the virus power: 0.625%, or 0.5% at the virus power
ir_drop_pct = 0.5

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

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

[power]
# Estimate for an active 256x128 macro: the 1.05 GHz estimate of 3.2 mW
# scaled with the clock, 3.2 x 1150 / 1050 rounded up
macro_mw = { fakeram_256x128 = 3.51 }

# Partition outline at a utilization of 62% (cells, taps and macros over
# the core), about 194 x 151 um
[[goal]]
figure = "die_area_um2"
max    = 29400
