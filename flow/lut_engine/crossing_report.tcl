source flow/setup.tcl
source flow/lut_engine/corners.tcl
source flow/lut_engine/bands.tcl
source flow/lut_engine/clock_match.tcl
source flow/lut_engine/crossings.tcl

set stage $::env(STAGE)
set clock_tree_built 1
open_stage $stage
# Extracted routes or the placement estimate, and the tree as built once
# there is one
if {[file exists $build/$stage.spef]} {
    read_spef $build/$stage.spef
} else {
    estimate_parasitics -placement
}
if {[llength [get_cells -quiet clock_trunk*]]} {
    set_propagated_clock [all_clocks]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Routed length where the net has wires, else the half perimeter of its pins
proc net_length {net} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        return [expr {[$wire getLength] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lappend xs [pin_x $iterm]
        lappend ys [pin_height $iterm]
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                   + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
}

# Worst path through a net in one scene: slack, start and end
proc worst_through {net kind scene} {
    set paths [find_timing_paths -through [get_nets $net] -path_delay $kind -scenes $scene -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
        return [list none - -]
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    return [list [format %.1f $slack] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# CROSSINGS

set report [open $build/reports/crossings_$stage.txt w]
puts $report [format "%-60s %-5s %4s %4s %7s %7s %7s %7s %s" net from near far length_um \
    setup_ss hold_ff slew_ps "start -> end (setup at SS)"]
set count 0
foreach crossing [crossing_nets] {
    lassign $crossing net driver near far driver_north
    set name [$net getName]
    set slew 0.0
    foreach iterm $far {
        set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        if {$pin ne ""} {
            set slew [expr {max($slew, [get_property $pin slew_max])}]
        }
    }
    lassign [worst_through $name max ss] setup start end
    lassign [worst_through $name min ff] hold
    puts $report [format "%-60s %-5s %4d %4d %7.1f %7s %7s %7.3f %s -> %s" $name \
        [expr {$driver_north ? "north" : "south"}] [llength $near] [llength $far] [net_length $net] \
        $setup $hold $slew $start $end]
    incr count
}
puts $report "crossing_nets $count"
close $report
puts "crossings: $count nets, see $build/reports/crossings_$stage.txt"
