source flow/setup.tcl

open_stage detail_place
estimate_parasitics -placement

set block [ord::get_db_block]
set report $build/reports/top_timing.txt
set summary [open $report w]

# SUMMARY

puts $summary [format "wns %.1f" [expr {min(0, [sta::worst_slack -max])}]]
puts $summary [format "tns %.1f" [sta::total_negative_slack -max]]
puts $summary [format "worst_setup %.1f" [sta::worst_slack -max]]
puts $summary [format "worst_hold %.1f" [sta::worst_slack -min]]

set cells 0
set area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE" && ![string match TAPCELL* [$master getName]]} {
        incr cells
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
}
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}
puts $summary "cells $cells"
puts $summary [format "cell_area_um2 %.1f" $area]
puts $summary [format "band_utilization_pct %.1f" [expr {100.0 * $area / $row_area}]]

# The tile is timed by its Liberty view where one was read; otherwise its
# pins end and start no path, and every path through it is left out.
puts $summary "tile_view [expr {$block_libs eq {} ? {none} : $block_libs}]"
with_output_to_variable unconstrained {check_setup -unconstrained_endpoints -verbose}
set endpoints [lsearch -all -inline -regexp [split $unconstrained \n] {^\s+\S}]
puts $summary "unconstrained_endpoints [llength $endpoints]"
puts $summary ""
foreach endpoint $endpoints {
    puts $summary "untimed [string trim $endpoint]"
}

set placement_wns [sta::worst_slack -max]

# PLACEMENT GATE

# Ideal clocks leave out how far apart the bands' clocks will come, so a
# path across the tile row must keep the skew that the hierarchy may have,
# and a span the slew that routing leaves of the estimate. The placement
# estimate prices every wire at the average layer's resistance, some 2.6
# times that of M7, on which the spans cross the tiles, so the crossings are
# read on a global route, in the function mode that sign-off times them in.
# Every crossing must be a planned span.
global_route -allow_congestion
estimate_parasitics -global_routing
set_case_analysis 0 [get_ports {scan_en test_mode}]
source flow/lut_engine/bands.tcl
source flow/lut_engine/clock_match.tcl
source flow/lut_engine/crossings.tcl
# A path from or to a data port counts from the mean clock of the port's
# registers, and sign-off holds every register of such a path within the
# port skew of 5% of the period of that mean.
set port_skew [expr {0.05 * [get_property [get_clocks clk] period]}]
set crossing_setup {}
set crossing_slew 0.0
set unplanned {}
foreach crossing [crossing_nets] {
    lassign $crossing net driver near far driver_north
    set name [$net getName]
    if {![string match crossing_span* $name]} {
        lappend unplanned $name
    }
    set paths [find_timing_paths -through [get_nets $name] -path_delay max -group_path_count 1000 -endpoint_path_count 1]
    foreach path $paths {
        set ends [list [get_property $path startpoint] [get_property $path endpoint]]
        set skew [expr {[llength [get_ports -quiet [lmap end $ends {get_full_name $end}]]] ? $port_skew : $crossing_skew}]
        lappend crossing_setup [list [expr {[get_property $path slack] - $skew}] $name [get_property $path slack] $skew]
    }
    foreach iterm $far {
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set crossing_slew [expr {max($crossing_slew, [get_property $pin slew_max])}]
    }
}
set crossing_setup [lsort -real -index 0 $crossing_setup]
set worst_crossing [expr {[llength $crossing_setup] ? [lindex $crossing_setup 0 0] : "none"}]
set gate_misses {}
if {$placement_wns < -35} {
    lappend gate_misses wns
}
if {$worst_crossing eq "none" || $worst_crossing < 0} {
    lappend gate_misses crossing_setup
}
# The global route read slews some 20% faster than sign-off's extraction
set crossing_slew_limit [expr {$library_slew_limit / 1.2}]
if {$crossing_slew > $crossing_slew_limit} {
    lappend gate_misses crossing_slew
}
if {[llength $unplanned]} {
    lappend gate_misses unplanned_crossings
}
puts $summary "crossing_nets [llength [crossing_nets]]"
puts $summary "crossings_unplanned [llength $unplanned] $unplanned"
if {$worst_crossing eq "none"} {
    puts $summary "crossing_worst_setup none"
} else {
    lassign [lindex $crossing_setup 0] margin span slack skew
    puts $summary [format "crossing_worst_setup %.1f (at least %.1f) %s" $slack $skew $span]
}
puts $summary [format "crossing_worst_slew %.1f (at most %.1f)" $crossing_slew $crossing_slew_limit]
puts $summary "gate [expr {[llength $gate_misses] ? "fail $gate_misses" : "pass"}]"

close $summary

# WORST PATHS BY CLOCK

foreach clock {clk apb_clk scan_clk} {
    report_checks -path_delay max -path_group $clock -group_path_count 5 -format end >> $report
    report_checks -path_delay min -path_group $clock -group_path_count 5 -format end >> $report
}
report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -fields {slew cap fanout} -digits 1 >> $report

# TILE BOUNDARY

# Index and table bits enter the tiles from the top's slice and builder
# registers, and drain bits leave them for the capture registers.
set tiles [get_cells -filter "ref_name == $tile_master" *]
set tile_inputs [get_pins -of_objects $tiles -filter "direction == input"]
set tile_outputs [get_pins -of_objects $tiles -filter "direction == output"]
report_checks -path_delay max -through $tile_inputs -group_path_count 5 -format end >> $report
report_checks -path_delay max -through $tile_outputs -group_path_count 5 -format end >> $report
report_checks -path_delay min -through $tile_inputs -group_path_count 5 -format end >> $report
report_checks -path_delay min -through $tile_outputs -group_path_count 5 -format end >> $report

report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
