# ==============================================================================
# handoff_netlist.tcl : Verilog of a routed level, with and without supplies
# ==============================================================================

read_db $::env(STAGE_INPUT)

# Fill has no logic, so both netlists leave it out, as the final stage does.
set fill_cells {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if { [$master getType] == "CORE_SPACER" } {
      lappend fill_cells [$master getName]
    }
  }
}

write_verilog -remove_cells $fill_cells $::env(NETLIST_OUTPUT)
write_verilog -include_pwr_gnd -remove_cells $fill_cells $::env(POWER_NETLIST_OUTPUT)
