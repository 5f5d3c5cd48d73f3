# ==============================================================================
# handoff_spef.tcl : parasitics of a routed level, one RC corner
# ==============================================================================

read_db $::env(STAGE_INPUT)

# Sign-off extracts with the technology LEF's cut resistance, so it is set
# here from the LEF before extraction, whatever the database holds.
set lef_file [open $::env(TECH_LEF)]
set lef_text [read $lef_file]
close $lef_file
regsub -all {#[^\n]*} $lef_text {} lef_text
foreach layer [[ord::get_db_tech] getLayers] {
  if { [$layer getType] != "CUT" } {
    continue
  }
  set name [$layer getName]
  if { [regexp "\\nLAYER $name\\s*\\n(.*?)\\nEND $name" $lef_text -> body] &&
       [regexp {RESISTANCE\s+([0-9.eE+-]+)} $body -> ohms] } {
    $layer setResistance $ohms
    utl::report "cut $name $ohms ohm"
  }
}

# Extraction
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)

# The kit's rules are nominal. The maximum and minimum corners scale the
# capacitance alone, by the spread of the kit's other rule sets, as sign-off
# does. Resistance stays nominal.
set capacitance_scale [dict get {max 1.12 min 0.88 nominal 1.0} $::env(RC_CORNER)]
adjust_rc -res_factor 1.0 -cc_factor $capacitance_scale -gndc_factor $capacitance_scale
utl::report "RC corner $::env(RC_CORNER), capacitance scaled by $capacitance_scale"

write_spef $::env(SPEF_OUTPUT)
