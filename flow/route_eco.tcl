source flow/setup.tcl
source flow/corners.tcl

set clock_tree_built 1
open_stage detail_route
read_spef $build/detail_route.spef

set block [ord::get_db_block]

# PORT CHAINS

# Buffers between an input port and the first cell that is not a buffer, in
# order from the port
proc port_chain {port} {
    set chain {}
    set net [get_nets -quiet -of_objects $port]
    while {$net ne ""} {
        set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
        if {[llength $loads] != 1} {
            break
        }
        set cell [get_cells -of_objects $loads]
        if {![get_property [get_lib_cells -of_objects $cell] is_buffer]} {
            break
        }
        lappend chain $cell
        set net [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
    }
    return $chain
}

proc hold_buffers {port} {
    lmap cell [port_chain $port] {
        expr {[string match hold* [get_property $cell name]] ? $cell : [continue]}
    }
}

proc port_hold_slack {port scene} {
    with_output_to_variable text {
        report_checks -path_delay min -scenes $scene -from $port -format end -group_path_count 1
    }
    if {![regexp {([-\d.]+) \((?:MET|VIOLATED)\)} $text -> slack]} {
        error "no hold path from [get_full_name $port] at $scene"
    }
    return $slack
}

proc chain_histogram {ports} {
    set histogram [dict create]
    foreach port $ports {
        dict incr histogram [llength [hold_buffers $port]]
    }
    return [join [lmap count [lsort -integer [dict keys $histogram]] {string cat $count : [dict get $histogram $count]}]]
}

set inputs [lmap port [all_inputs] {
    expr {[regexp {^(clk|scan_)} [get_property $port name]] ? [continue] : $port}
}]
set histogram_before [chain_histogram $inputs]
puts "route eco: hold buffers on input chains before, $histogram_before"

proc layout_state {} {
    set state [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $state
}
set state [layout_state]
global_route -start_incremental

# HOLD CHAINS OVER BUDGET

# Hold repair on the global routes strings up to three BUFx2 of about 12 ps
# at FF on an index input, where the extracted routes then show 20 to 24 ps
# of hold, while its other inputs take two BUFx4 of about 17 ps. A chain over
# the budget keeps its first buffers, each sized to the trim cell, and loses
# the rest, so its delay stays within a few ps of what repair gave.
set trimmed {}
set touched_nets [dict create]
foreach port $inputs {
    set buffers [hold_buffers $port]
    if {[llength $buffers] <= $hold_buffer_budget} {
        continue
    }
    set before [lmap scene {ss ff} {port_hold_slack $port $scene}]
    set removed [lrange $buffers $hold_buffer_budget end]
    foreach cell $removed {
        foreach pin [get_pins -of_objects $cell] {
            dict set touched_nets [get_full_name [get_nets -of_objects $pin]] 1
        }
    }
    foreach cell [lrange $buffers 0 [expr {$hold_buffer_budget - 1}]] {
        set inst [$block findInst [get_full_name $cell]]
        regexp {_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> vt
        $inst swapMaster [[ord::get_db] findMaster ${hold_trim_cell}_ASAP7_75t_$vt]
    }
    set names [lmap cell $removed {get_full_name $cell}]
    if {[llength $names] != [llength $buffers] - $hold_buffer_budget} {
        error "hold chain of [get_full_name $port] lost track of its buffers"
    }
    remove_buffers [get_cells $names]
    lappend trimmed [list $port $before $names]
}
puts "route eco: [llength $trimmed] input chains trimmed to $hold_buffer_budget hold buffers"

# ROUTE AGAIN

# Every net at a cell that is new, resized or moved, and every net that a
# removed buffer stood on, loses its wires, so that the router takes its pins
# as they are now.
set routed_again 0
if {[llength $trimmed]} {
    detailed_placement
    check_placement -verbose
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $state $name] && [dict get $state $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
                dict set touched_nets [$net getName] 1
            }
        }
    }
    foreach name [dict keys $touched_nets] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr routed_again
        }
    }
    puts "route eco: $routed_again nets routed again"
}
global_route -end_incremental

set violations_file $build/reports/route_eco_drc.rpt
detailed_route -output_drc $violations_file -verbose 1
set file [open $violations_file]
set violations [regexp -all -line {^\s*violation type} [read $file]]
close $file
if {$violations > 0} {
    error "$violations routing violations remain, see $violations_file"
}
set antenna_violations [check_antennas -report_file $build/reports/route_eco_antenna.rpt]

save_stage route_eco
write_verilog $build/route_eco.v

# EXTRACTED TIMING

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/route_eco.spef
read_spef $build/route_eco.spef

# A trimmed chain must still hold its margin at both corners on the new routes.
set short {}
set text {}
foreach row $trimmed {
    lassign $row port before names
    set after [lmap scene {ss ff} {port_hold_slack $port $scene}]
    append text [format "%-16s ss %6.1f -> %6.1f  ff %6.1f -> %6.1f  removed %s\n" [get_full_name $port] \
        [lindex $before 0] [lindex $after 0] [lindex $before 1] [lindex $after 1] $names]
    if {[tcl::mathfunc::min {*}$after] < $hold_margin} {
        lappend short [get_full_name $port]
    }
}
set histogram_after [chain_histogram $inputs]
write_stage_report route_eco [list router_violations $violations antenna_violations $antenna_violations \
    nets_routed_again $routed_again chains_trimmed [llength $trimmed] \
    hold_buffers_before [list $histogram_before] hold_buffers_after [list $histogram_after]]
set report [open $build/reports/route_eco_chains.txt w]
puts -nonewline $report $text
close $report
if {[llength $short]} {
    error "trimmed hold chains under $hold_margin ps of hold: $short"
}
