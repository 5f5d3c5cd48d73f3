# ============================================================================
# flat_timing.tcl : both levels timed flat at one mode and corner
# ============================================================================

set results [open $::env(FLAT_RESULTS) w]
fconfigure $results -buffering line

proc record {args} {
    puts $::results [join $args \t]
}

proc ns {seconds} {
    format %.4f [expr {$seconds * 1e9}]
}

proc all_of {iterator} {
    set found {}
    while {[$iterator has_next]} {
        lappend found [$iterator next]
    }
    $iterator finish
    return $found
}

if {[catch {

# ----------------------------------------------------------------------------
# Views and netlists
# ----------------------------------------------------------------------------

foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
}
foreach netlist $::env(FLAT_NETLISTS) {
    read_verilog $netlist
}
link_design -no_black_boxes $::env(FLAT_TOP)

# Every copy of a hardened partition, found in the linked top
set partitions {}
foreach module $::env(FLAT_PARTITIONS) {
    set copies [lsort [lmap cell [get_cells -hierarchical -quiet -filter "ref_name == $module" *] { get_full_name $cell }]]
    if {![llength $copies]} {
        error "no instance of $module in $::env(FLAT_TOP)"
    }
    record instances $module [llength $copies] {*}$copies
    foreach copy $copies {
        lappend partitions $copy $module
    }
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

proc read_parasitics {partitions} {
    read_spef $::env(FLAT_TOP_SPEF)
    foreach {copy module} $partitions {
        read_spef -path $copy $::env(FLAT_SPEF_$module)
    }
}
read_parasitics $partitions

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Checks as at sign-off
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1

# The mode's SDC is read as sign-off reads it, from the project's root, with
# the tree built. The partitions' own SDC is not read, because the top's
# clocks and case analysis reach into them.
set ::clock_tree_built 1
foreach {name value} [list SIGNOFF_MODE $::env(FLAT_MODE) SIGNOFF_CORNER $::env(FLAT_CORNER) \
                          SIGNOFF_ROLE $::env(FLAT_ROLE) {*}$::env(FLAT_VARS)] {
    set ::$name $value
    set ::env($name) $value
}
cd $::env(FLAT_ROOT)
foreach sdc $::env(FLAT_SDC) {
    read_sdc $sdc
}

foreach sdc $::env(FLAT_EXTRA_SDC) {
    read_sdc $sdc
}

# Once the SDC has asked for an arrival, the timer keeps each net's reduced
# model, which a later load reaches only when the parasitics are read again.
read_parasitics $partitions

# ----------------------------------------------------------------------------
# Annotation
# ----------------------------------------------------------------------------

# Drivers whose net reaches no load (clock tree dummy loads, unused macro
# outputs) carry no parasitics and are not counted.
with_output_to_variable listing { report_parasitic_annotation -report_unannotated }
set missing {}
set idle 0
foreach line [split $listing \n] {
    if {![string match " *" $line]} continue
    set name [string trim $line]
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
        lappend missing $name
        continue
    }
    set loads 0
    set net [$pin net]
    if {$net ne "NULL" && $net ne ""} {
        foreach other [all_of [$net connected_pin_iterator]] {
            if {[$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} {
                incr loads
            }
        }
    }
    if {$loads} {
        lappend missing $name
    } else {
        incr idle
    }
}
record parasitics [llength $missing] $idle {*}[lrange $missing 0 9]

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

foreach {check side} {setup max hold min} {
    set ends [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
        record slack $check none
        continue
    }
    # Path ends are freed by the next search, so their pins are named first.
    set worst [lindex $ends 0]
    set endpoint [get_full_name [get_property $worst endpoint]]
    set startpoint [get_full_name [get_property $worst startpoint]]
    record slack $check [worst_slack -$side] [total_negative_slack -$side] \
        [sta::endpoint_violation_count $side] $endpoint $startpoint
}
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 > $::env(FLAT_PATHS)
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 >> $::env(FLAT_PATHS)

# ----------------------------------------------------------------------------
# Clock arrivals at the registers
# ----------------------------------------------------------------------------

# The active edge of a register clock pin, from its clock-to-output arcs
proc active_edge {vertex} {
    foreach edge [all_of [$vertex out_edge_iterator]] {
        if {[$edge role] in {"Reg Clk to Q" "Latch En to Q"}} {
            return [expr {[[lindex [$edge timing_arcs] 0] from_edge_name] eq "rise" ? "rise" : "fall"}]
        }
    }
    return ""
}

# Early and late latency of the clock at a pin: the arrival of its active
# edge, less the time of the source edge that launched it.
proc latency {pin clock edge} {
    set found {}
    foreach vertex [$pin vertices] {
        foreach side {min max} {
            foreach path [all_of [$vertex path_iterator $edge $side]] {
                if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop} [$path tag] -> name mark]} continue
                if {$name ne $clock} continue
                set source [expr {$mark eq "^" ? "rise" : "fall"}]
                set value [expr {[$path arrival] - [[sta::find_clock $name] time $source]}]
                if {![dict exists $found $side]} {
                    dict set found $side $value
                } else {
                    dict set found $side [tcl::mathfunc::$side [dict get $found $side] $value]
                }
            }
        }
    }
    if {[dict size $found] != 2} {
        return {}
    }
    return [list [dict get $found min] [dict get $found max]]
}

proc summary {clock kind rows} {
    if {![llength $rows]} {
        record clock $clock $kind 0
        return
    }
    set by_mid [lsort -real -index 2 $rows]
    set by_late [lsort -real -index 3 $rows]
    set by_early [lsort -real -index 1 $rows]
    set total 0.0
    foreach row $rows {
        set total [expr {$total + [lindex $row 2]}]
    }
    record clock $clock $kind [llength $rows] \
        [ns [lindex $by_early 0 1]] [ns [lindex $by_mid 0 2]] [ns [lindex $by_mid end 2]] \
        [ns [expr {$total / [llength $rows]}]] [ns [lindex $by_late end 3]] \
        [lindex $by_mid 0 0] [lindex $by_mid end 0]
    set shown [lrange $by_mid 0 4]
    if {[llength $by_mid] > 5} {
        lappend shown {*}[lrange $by_mid [expr {max(5, [llength $by_mid] - 5)}] end]
    }
    foreach row $shown {
        record clock_pin $clock $kind [lindex $row 0] [ns [lindex $row 2]] [ns [lindex $row 3]]
    }
}

set sinks {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    set flops {}
    set macros {}
    set unmeasured {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set instance [$pin instance]
        if {[get_property $instance is_clock_gate]} continue
        dict set sinks $pin 1
        set edge [active_edge [lindex [$pin vertices] 0]]
        set times [expr {$edge eq "" ? {} : [latency $pin $name $edge]}]
        if {![llength $times]} {
            lappend unmeasured [get_full_name $pin]
            continue
        }
        lassign $times early late
        set row [list [get_full_name $pin] $early [expr {($early + $late) / 2}] $late]
        if {$::env(FLAT_WATCH) ne "" && [string match $::env(FLAT_WATCH) [get_full_name $instance]]} {
            set hold ""
            set setup ""
            foreach data [get_pins -quiet [get_full_name $instance]/D] {
                foreach path [find_timing_paths -path_delay min -to $data] {
                    set hold [ns [$path slack]]
                }
                foreach path [find_timing_paths -path_delay max -to $data] {
                    set setup [ns [$path slack]]
                }
            }
            record watch $name [get_full_name $pin] [ns $early] [ns $late] $setup $hold
        }
        if {[get_property $instance is_memory] || [get_property $instance is_macro]} {
            lappend macros $row
        } else {
            lappend flops $row
        }
    }
    summary $name flops $flops
    summary $name macros $macros
    record unmeasured $name [llength $unmeasured] {*}[lrange $unmeasured 0 4]
}

# Registers that no clock reaches
set unclocked {}
foreach pin [all_registers -clock_pins] {
    if {![dict exists $sinks $pin] && ![get_property [$pin instance] is_clock_gate]} {
        lappend unclocked [get_full_name $pin]
    }
}
record unclocked [llength $unclocked] {*}[lrange $unclocked 0 9]

# ----------------------------------------------------------------------------
# Clock tree transitions
# ----------------------------------------------------------------------------

# Every pin that the clocks reach, from their sources through buffers, gates
# and muxes to the register and macro clock pins
set seen {}
set waiting {}
foreach clock [all_clocks] {
    foreach pin [$clock sources] {
        if {![dict exists $seen $pin]} {
            dict set seen $pin 1
            lappend waiting $pin
        }
    }
}
for {set at 0} {$at < [llength $waiting]} {incr at} {
    foreach vertex [[lindex $waiting $at] vertices] {
        foreach edge [all_of [$vertex out_edge_iterator]] {
            set next [$edge to_pin]
            if {[dict exists $seen $next] || ![sta::is_clock $next]} continue
            dict set seen $next 1
            lappend waiting $next
        }
    }
}
set slews {}
foreach pin $waiting {
    lappend slews [list [get_full_name $pin] [get_property $pin slew_max]]
}
set slews [lsort -real -decreasing -index 1 $slews]
set over 0
foreach row $slews {
    if {[lindex $row 1] > $::env(FLAT_CLOCK_SLEW_LIMIT)} {
        incr over
    }
}
record slew [llength $slews] [format %.4f [lindex $slews 0 1]] [lindex $slews 0 0] $over
foreach row [lrange $slews 0 9] {
    record slew_pin [lindex $row 0] [format %.4f [lindex $row 1]]
}

record done [format %.0f [elapsed_run_time]]

} message]} {
    record error [string map {\n " "} $message]
    puts "Error: $message"
    close $results
    exit 1
}
close $results
