# ==============================================================================
# load.tcl : kit views, corners and the stage's input database
# ==============================================================================

# ------------------------------------------------------------------------------
# Liberty by corner
# ------------------------------------------------------------------------------

define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

if { [file extension $::env(STAGE_INPUT)] == ".v" } {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  read_verilog $::env(STAGE_INPUT)
  link_design $::env(DESIGN_NAME)
} else {
  read_db $::env(STAGE_INPUT)
}

read_sdc $::env(SDC_FILE)
source $::env(FLOW_SCRIPTS)/wire_rc.tcl

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDefUnits]

source $::env(LEVEL_SETTINGS)
