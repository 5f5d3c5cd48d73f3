# ============================================================================
# volume_matcher_eco.toml : sign-off configuration of the ECO of the partition
# ============================================================================

include = "signoff/volume_matcher.limits.toml"
name    = "volume_matcher-eco"
design  = "eco/designs/volume_matcher.json"

[files]
synth = "build/eco/volume_matcher/1_synth.v"
odb   = "build/eco/volume_matcher/6_final.odb"
gds   = "build/eco/volume_matcher/6_final.gds"

# ----------------------------------------------------------------------------
# Corners: the aged slow view comes from the grade set-up
# ----------------------------------------------------------------------------

[[corner]]
name = "slow_1p08V_125C_eol"
lib  = ["build/grade/sg13g2_stdcell_slow_1p08V_125C_eol.lib"]

# The typical and fast views are the kit's own, as the flow reads them.
[[corner]]
name = "typ_1p20V_25C"
lib  = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
lib  = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
lib  = { slow    = "build/grade/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C_eol.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib", fast = "build/grade/RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lib  = { slow    = "build/grade/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C_eol.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "build/grade/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib" }

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/volume_matcher.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/volume_matcher.shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets of the partition, derived from the top floorplan
# ----------------------------------------------------------------------------

[[timing.port]]
name      = ["dist_*", "result_*", "rst_n"]
modes     = ["func"]
input_ns  = [0.0, 3.913]
output_ns = [0.0, 6.521]

[[timing.port]]
name      = ["scan_*", "test_mode"]
modes     = ["func"]
input_ns  = [0.2, 7.2]
output_ns = [0.0, 7.2]

[[timing.port]]
name      = ["dist_*", "result_*", "rst_n"]
modes     = ["shift"]
input_ns  = [0.0, 12.5]
output_ns = [0.0, 12.5]

[[timing.port]]
name      = ["scan_*", "test_mode"]
modes     = ["shift"]
input_ns  = [0.2, 15.35]
output_ns = [0.0, 15.35]

[[timing.port]]
name    = ["*"]
driver  = "sg13g2_buf_2"
load_ff = 30.0

# Outputs that carry the top's wire of the worst copy
[[timing.port]]
name    = ["result_data*", "result_kind", "result_valid", "scan_out*"]
load_ff = 150.0

[[timing.port]]
name    = ["dist_flash_ready", "dist_point_ready"]
load_ff = 230.0

[[timing.port]]
name    = ["dist_register_ready"]
load_ff = 100.0

# ----------------------------------------------------------------------------
# Scan, added by the flow
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after placement, and the RTL ties scan_out low"

# ----------------------------------------------------------------------------
# ECO of revision 2 against the final database of the base layout (revision 1)
# ----------------------------------------------------------------------------

[frozen]
start  = "build/volume_matcher/6_final.odb"
keep   = ["placement", "pins", "pin_order", "outline"]
reason = "revision 2 is an ECO on the signed-off base layout of revision 1"

# Targets from the patch's own synthesis before the ECO was run: 44 cells,
# the table flag, a tap buffer for each of the 24 input bits at most, and 11
# for the repair of long new nets and antenna diodes. The nets are the
# patch's own and the taps', the release's nets that it reads or takes pins
# from, the scan link, clock leaf and reset, and about 50 that the router
# moves.
[[goal]]
figure = "cells_added"
max    = 80

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 250
