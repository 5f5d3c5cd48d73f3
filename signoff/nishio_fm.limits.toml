# nishio_fm: top level of Nishio-FM, with four volume_matcher partitions.
# The specification's limits at the long-life grade.

kind = "block"
kit  = "ihp-sg13g2"

# Ceiling of twice the planned 12,000 cells of the top's own logic
cells = 24000

# Slow corner is the kit's slow Liberty aged for end of life; hold is also
# checked at the unaged fast corner.
[[corner]]
name = "slow_1p08V_125C_eol"
role = "slow"
rc   = "max"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc   = "min"

[timing]
max_slew_ns = 1.0

# Clocks
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 8.695
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name           = "reg_clk"
modes          = ["func"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 50.0
uncertainty_ns = [0.05, 0.26]

# Interfaces in functional mode
[[timing.port]]
name      = ["pt_*"]
modes     = ["func"]
input_ns  = [0.0, 3.9]
output_ns = [0.0, 3.9]

[[timing.port]]
name      = ["fl_*"]
modes     = ["func"]
input_ns  = [0.0, 3.5]
output_ns = [0.0, 3.5]

[[timing.port]]
name      = ["mr_*"]
modes     = ["func"]
input_ns  = [0.0, 4.7]
output_ns = [0.0, 4.7]

[[timing.port]]
name      = ["reg_*"]
modes     = ["func"]
input_ns  = [0.0, 16.0]
output_ns = [0.0, 16.0]

# Test ports and any other port in functional mode: half the core period
[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.0, 4.35]
output_ns = [0.0, 4.35]

# Scan shift: a quarter of the 50 ns shift period each way
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 12.5]
output_ns = [0.0, 12.5]

# Drive and load of every port
[[timing.port]]
name    = ["*"]
driver  = "sg13g2_buf_2"
load_ff = 30.0

[limits]
ir_drop_pct = 1.0

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal2"

# Sustained workload: mean core-clock cycles per event, 18.0 us at 115 MHz
[[goal]]
figure = "bench_event_cycles"
max    = 2070

# Outline fixed at RTL freeze: the L of 3w + 2c by 2h + 5c around four
# partitions of 1,804.80 by 1,126.44 um with 40 um channels, its north-east
# quarter notched. The figure is the die's bounding box, 5,494.40 by
# 2,452.88 um (13,477,104 um2); the L itself is 10,107,828 um2.
[[goal]]
figure = "die_area_um2"
min    = 13470000
max    = 13484000
