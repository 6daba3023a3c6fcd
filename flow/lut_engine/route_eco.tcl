source flow/setup.tcl
source flow/lut_engine/corners.tcl
source flow/lut_engine/bands.tcl
source flow/lut_engine/clock_match.tcl

set clock_tree_built 1
open_stage detail_route
read_spef $build/detail_route.spef

set block [ord::get_db_block]

# CLOCK TRIM ON THE ROUTES

# The branches that face the tiles were trimmed on the global routes, and the
# routed clock wires moved them by up to 8 ps. They are trimmed once more on
# the extracted routes. Only cell flavours change, so no wire is routed again,
# and the port budgets' reference register is found again afterwards.
trim_clock_branches route_eco {}
read_sdc $sdc_file

# ECO ROUND

# On the extracted routes a few paths miss hold at FF by up to 20 ps, most
# between the clock gates' branches in the activation FIFO, and a few miss
# setup by up to 20 ps. Both are repaired here on the routed layout, and only
# the nets whose cells changed or moved are routed again. Electrical repair is left out: at this stage it drove
# the table bus to tile 7 through a BUFx2 with a 220 ps edge and cost it
# 100 ps of setup. Slew is mended by sizing drivers instead.
proc layout_state {} {
    set state [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $state
}

set before [list [sta::worst_slack -max -scene ss] [sta::worst_slack -min -scene ff]]
set state [layout_state]
global_route -start_incremental

# Weak buffers and inverters that repair left on long wires of nearly
# critical paths are sized up first: a BUFx2 on 28 fF of the drain
# collector's wiring gave its gate a 164 ps edge, and sign-off's extraction
# read that path 17 ps slower than the flow's did, one endpoint 1.7 ps
# short. Sized up wherever they stood, 300 such cells moved their neighbours
# and sent 9,461 nets to the router again.
set_max_capacitance $eco_weak_driver_cap [current_design]
with_output_to_variable text {report_check_types -max_capacitance -violators}
set_max_capacitance $eco_cap_released [current_design]
set strengthened 0
foreach line [split $text \n] {
    if {![regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> name]} {
        continue
    }
    set cell [get_cells -quiet -of_objects [get_pins -quiet $name]]
    if {$cell eq ""} {
        continue
    }
    set inst [$block findInst [get_full_name $cell]]
    set slack [get_property [get_pins $name] slack_max]
    if {$inst eq "NULL" || [$inst isDoNotTouch] || ![string is double -strict $slack] || $slack > $eco_weak_driver_slack} {
        continue
    }
    if {[regexp {^(BUF|INV)x([123])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> kind size vt]} {
        $inst swapMaster [[ord::get_db] findMaster [expr {$kind eq "BUF" ? "BUFx6f_ASAP7_75t_$vt" : "INVx5_ASAP7_75t_$vt"}]]
        incr strengthened
    }
}
puts "route eco: $strengthened weak drivers of long wires sized up"

# Timing next, on the extracted routes as they stand. The slew mends below
# touch only nets with time to spare.
repair_timing -setup -setup_margin $eco_setup_margin

# In shift the APB inputs reach their registers behind the APB tree's delay
# chain, some 60 ps after the mean arrival. Sign-off counts the port delays
# from a register about 10 ps earlier than the flow's reference, and one of
# these inputs missed hold there by 0.4 ps at SS, so their hold is repaired
# against an input that may change this much earlier. The setting lives in
# this session only.
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_pstrb* apb_pprot*}]
set_input_delay {*}[at_mean_arrival scan_clk] -min [expr {-$eco_port_hold_guard}] -add_delay $apb_inputs
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffer_percent

# SLEW ACROSS THE TILE ROW

# A tile's pins lie at its north and south edges, far from its origin.
proc pin_place {pin} {
    set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
    set iterm [$inst findITerm [lindex [split [get_full_name $pin] /] end]]
    set box [$iterm getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# A kept receiver of this ECO may be resized or moved, and stays kept
proc resize {inst master} {
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst swapMaster [[ord::get_db] findMaster $master]
    $inst setDoNotTouch $kept
}

proc slew_violators {aim} {
    set_max_transition $aim [current_design]
    with_output_to_variable text {report_check_types -max_slew -violators}
    set_max_transition $::library_slew_limit [current_design]
    set pins {}
    foreach line [split $text \n] {
        if {[regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> name]} {
            lappend pins $name
        }
    }
    return $pins
}

# A slow net that crosses the tile row, where no repeater can stand, gets a
# receiving buffer for its loads on the far side, so that the long wire ends
# at one input. The buffer stands right across the row from the driver, so
# that the strong driver takes only the crossing and the receiver the run
# along the band. A receiver at the middle of the far loads left 316 um of
# wire behind a BUFx16f and 453 ps at its input. Only nets with setup slack
# to spare get one, so that no critical path takes its delay, and the buffer
# is kept from later repairs, which would take it out again. On the second
# round, a load that is still slow and far along the band from its driver
# gets a receiver among its neighbours, and a receiver that is itself slow
# moves across from its driver.
proc add_receivers {pins min_slack late} {
    global eco_receiver_cell eco_cluster_reach eco_cluster_distance
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set tile_middle [expr {[lindex [band_edges] 0] / double($dbu)}]
    set received 0
    set seen {}
    foreach name $pins {
        set pin [get_pins -quiet $name]
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq "" || [dict exists $seen [get_full_name $net]]} {
            continue
        }
        dict set seen [get_full_name $net] 1
        set source [get_pins -quiet -of_objects $net -filter "direction == output"]
        set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
        set db_net [$block findNet [get_full_name $net]]
        if {$source eq "" || [llength $loads] == 0 || $db_net eq "NULL" || [$db_net getSigType] eq "CLOCK"
            || [$db_net isDoNotTouch]} {
            continue
        }
        set slack [get_property $source slack_max]
        if {![string is double -strict $slack] || $slack < $min_slack} {
            continue
        }
        lassign [pin_place $source] source_x source_y
        set source_north [expr {$source_y > $tile_middle}]
        set far [lmap load $loads {
            expr {([lindex [pin_place $load] 1] > $tile_middle) != $source_north ? $load : [continue]}
        }]
        if {[llength $far]} {
            set group $far
            set x $source_x
        } elseif {$late} {
            lassign [pin_place $pin] pin_x pin_y
            if {abs($pin_x - $source_x) < $eco_cluster_distance} {
                continue
            }
            set group [lmap load $loads {
                lassign [pin_place $load] load_x load_y
                expr {abs($load_x - $pin_x) + abs($load_y - $pin_y) < $eco_cluster_reach ? $load : [continue]}
            }]
            if {[llength $group] == [llength $loads]} {
                continue
            }
            set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex [pin_place $load] 0}]] / [llength $group]}]
        } else {
            continue
        }

        # Buffers cannot go in front of a kept cell, such as a clock gate
        set kept [lmap load $group {
            set inst [$block findInst [get_full_name [get_cells -of_objects $load]]]
            expr {[$inst isDoNotTouch] ? $inst : [continue]}
        }]
        if {[llength $kept] == 1 && [llength $group] == 1 && [string match eco_receiver* [[lindex $kept 0] getName]]} {
            set inst [lindex $kept 0]
            $inst setDoNotTouch 0
            $inst setLocation [expr {round($x * $dbu)}] [lindex [$inst getLocation] 1]
            $inst setDoNotTouch 1
            incr received
            continue
        }
        if {[llength $kept]} {
            continue
        }
        set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex [pin_place $load] 1}]] / [llength $group]}]
        set receiver [insert_buffer -buffer_cell $eco_receiver_cell -load_pins $group -location [list $x $y] \
            -buffer_name eco_receiver -net_name eco_receiver]
        set_dont_touch $receiver
        incr received

        # The long wire keeps its slow edge at the receiver's input unless its
        # driver is strong: one receiver behind a BUFx2 saw 334 ps.
        set driver [$block findInst [get_full_name [get_cells -of_objects $source]]]
        if {(![$driver isDoNotTouch] || [string match eco_receiver* [$driver getName]])
            && [regexp {^(BUF|INV)x[^_]+_ASAP7_75t_(\w+)$} [[$driver getMaster] getName] -> kind vt]} {
            resize $driver [expr {$kind eq "BUF" ? "BUFx16f_ASAP7_75t_$vt" : "INVx13_ASAP7_75t_$vt"}]
        }
    }
    return $received
}

# Repeaters that repair put over the tiles, where no rows are, end up at one
# end of their wire, so a BUFx2 in the north band drove the scan enable of a
# drain capture row 170 um away with a 400 ps edge. The driver of every other
# net whose slew comes within reach of the limit takes the largest buffer or
# inverter of its kind. Receivers are sized too, since this ECO owns them.
proc upsize_drivers {pins} {
    set block [ord::get_db_block]
    set upsized 0
    set left {}
    foreach name $pins {
        set source [get_pins -quiet -of_objects [get_nets -quiet -of_objects [get_pins -quiet $name]] -filter "direction == output"]
        if {$source eq ""} {
            continue
        }
        set inst [$block findInst [get_full_name [get_cells -of_objects $source]]]
        set master [[$inst getMaster] getName]
        set own [string match eco_receiver* [$inst getName]]
        if {([$inst isDoNotTouch] && !$own) || ![regexp {^(BUF|INV)x[^_]+_ASAP7_75t_(\w+)$} $master -> kind vt]} {
            lappend left $master
            continue
        }
        set bigger [expr {$kind eq "BUF" ? "BUFx16f_ASAP7_75t_$vt" : "INVx13_ASAP7_75t_$vt"}]
        if {$master ne $bigger} {
            resize $inst $bigger
            incr upsized
        }
    }
    puts "route eco: $upsized drivers upsized for slew, [llength $left] other drivers left as they are: [lsort -unique $left]"
}

# Every net at a cell that is new, resized or moved loses its wires, so that
# the router takes its pins as they are now.
proc route_again {state} {
    set block [ord::get_db_block]
    join_regions
    detailed_placement
    check_placement -verbose
    set touched [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $state $name] && [dict get $state $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
                dict set touched [$net getName] $net
            }
        }
    }
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "route eco: [dict size $touched] nets routed again"
    global_route -end_incremental

    set violations_file $::build/reports/route_eco_drc.rpt
    detailed_route -output_drc $violations_file -verbose 1
    set file [open $violations_file]
    set violations [regexp -all -line {^\s*violation type} [read $file]]
    close $file
    if {$violations > 0} {
        error "$violations routing violations remain, see $violations_file"
    }
    return [dict size $touched]
}

set received [add_receivers [slew_violators $eco_crossing_slew_aim] $eco_receiver_slack 0]
puts "route eco: $received nets across the tile row end at a receiving buffer"
upsize_drivers [slew_violators $eco_slew_aim]
set routed_again [route_again $state]

# The new routes can be longer than the estimate that the checks above read:
# in one run a scan enable net to a drain capture row came back at 490 ps.
# The slew is read again on the extracted routes, and a second round sizes
# the drivers and adds receivers where still needed.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set first_round_spef $build/reports/route_eco_first.spef
write_spef $first_round_spef
read_spef $first_round_spef
file delete $first_round_spef
set late_pins [slew_violators $eco_slew_aim]
puts "route eco: [llength $late_pins] pins over $eco_slew_aim ps after the first reroute"
if {[llength $late_pins]} {
    set state [layout_state]
    global_route -start_incremental
    set late_received [add_receivers $late_pins $eco_late_receiver_slack 1]
    puts "route eco: $late_received more nets end at a receiving buffer"
    upsize_drivers [slew_violators $eco_slew_aim]

    # A net that is still slow behind its largest driver gets wide wires. One
    # such net from the sequencer to the drain collector took 212 um of M6 to
    # reach a free M7 track across the tile row, with 508 ps at its receiver.
    # At three times the width and twice the spacing it came to 90 ps.
    create_ndr -name crossing_wide -width {M2:M7 *3} -spacing {M2:M7 *2}
    set widened 0
    foreach name [slew_violators $eco_slew_aim] {
        set net [$block findNet [get_full_name [get_nets -of_objects [get_pins $name]]]]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getNonDefaultRule] ne "NULL"} {
            continue
        }
        assign_ndr -ndr crossing_wide -net [$net getName]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr widened
    }
    puts "route eco: $widened nets routed again with wide wires"
    incr routed_again [route_again $state]
}
set antenna_violations [check_antennas -report_file $build/reports/route_eco_antenna.rpt]

save_stage route_eco
write_verilog $build/route_eco.v

# EXTRACTED TIMING

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/route_eco.spef
read_spef $build/route_eco.spef
set slew_over_aim [llength [slew_violators $eco_slew_aim]]
write_stage_report route_eco [list router_violations 0 antenna_violations $antenna_violations \
    nets_routed_again $routed_again pins_over_slew_aim $slew_over_aim \
    setup_ss_before [format %.1f [lindex $before 0]] hold_ff_before [format %.1f [lindex $before 1]]]
