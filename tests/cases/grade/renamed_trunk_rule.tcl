# ============================================================================
# renamed_trunk_rule.tcl : grade creating a rule the flow does not assign
# ============================================================================

# Transition limits
set grade_max_transition_data  1.0
set grade_max_transition_clock 0.5

# Clock trunk rule
set grade_clock_trunk_rule clock_trunk
if {[[ord::get_db_block] findNonDefaultRule clock_trunk] eq "NULL"} {
    create_ndr -name clock_trunk_wide \
        -width   {Metal1 0.160 Metal2 0.200 Metal3 0.200 Metal4 0.400 Metal5 0.400 TopMetal1 1.640 TopMetal2 2.000} \
        -spacing {Metal4 0.420 Metal5 0.420}
}
