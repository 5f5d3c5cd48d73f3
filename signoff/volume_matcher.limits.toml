# volume_matcher: one partition for each drift volume of Nishio-FM.
# The specification's limits at the long-life grade. Port budgets of the
# partition are derived by the design and kept in its own configuration.

kind = "block"
kit  = "ihp-sg13g2"

# Ceiling of twice the planned 16,500 cells
cells = 33000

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

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 8.695
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 50.0
uncertainty_ns = [0.05, 0.26]

[limits]
ir_drop_pct = 1.0

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal1"

# Outline fixed at RTL freeze: 1,804.80 by 1,126.44 um, a 1.6:1 rectangle at
# 52% starting utilization of the frozen RTL (2,032,999 um2).
[[goal]]
figure = "die_area_um2"
min    = 2032000
max    = 2034000
