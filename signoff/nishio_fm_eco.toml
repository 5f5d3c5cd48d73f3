# ============================================================================
# nishio_fm_eco.toml : sign-off configuration of the ECO of the top level
# ============================================================================

include  = "signoff/nishio_fm.limits.toml"
name     = "nishio_fm-eco"
design   = "eco/designs/nishio_fm.json"
patience = 4

[files]
synth = "build/eco/nishio_fm/1_synth.v"
odb   = "build/eco/nishio_fm/6_final.odb"
gds   = "build/eco/nishio_fm/6_final.gds"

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
# Macros: the partition's SRAMs and the hardened partition
# ----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
lib  = { slow    = "build/grade/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C_eol.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib", fast = "build/grade/RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lib  = { slow    = "build/grade/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C_eol.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "build/grade/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name   = "volume_matcher"
lef    = "build/eco/volume_matcher/abstract/volume_matcher.lef"
gds    = "build/eco/volume_matcher/6_final.gds"
lib    = { slow = "build/eco/volume_matcher/abstract/volume_matcher_slow.lib", typical = "build/eco/volume_matcher/abstract/volume_matcher_typ.lib", fast = "build/eco/volume_matcher/abstract/volume_matcher_fast.lib" }
report = "build/eco/signoff/volume_matcher/report.json"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/nishio_fm.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/nishio_fm.shift.sdc"]

# ----------------------------------------------------------------------------
# Crossings between reg_clk and clk
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_register_bridge.*request*", "u_register_bridge.*done*", "u_register_bridge.*idle*"]
reason = "request, done and idle levels of the four-phase bridge, each through bit_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_register_bridge.*"]
reason = "address, write data and read data held stable while the synchronized request or done level is high"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "reg_rst_n"]
modes  = ["func"]
reason = "both resets enter through reset_sync, whose stages alone see the raw input"

# ----------------------------------------------------------------------------
# Scan, added by the flow
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after placement, and the RTL ties the top's scan_out low"

# ----------------------------------------------------------------------------
# ECO of revision 2 against the final database of the base layout (revision 1)
# ----------------------------------------------------------------------------

[frozen]
start  = "build/nishio_fm/6_final.odb"
keep   = ["placement", "pins", "pin_order", "outline"]
reason = "revision 2 is an ECO on the signed-off base layout of revision 1"

# Targets from the patch's own synthesis before the ECO was run: the ID
# decode of the register bridge (10 cells), a tap buffer for each of its 20
# input bits at most, and 6 for the repair of long new nets and antenna
# diodes. The nets are the patch's own and the taps', the release's nets that
# it reads or takes pins from, and about 30 that the router moves.
[[goal]]
figure = "cells_added"
max    = 36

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
max    = 100
