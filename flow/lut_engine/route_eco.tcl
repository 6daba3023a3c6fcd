source flow/setup.tcl
source flow/lut_engine/corners.tcl
source flow/lut_engine/bands.tcl

set clock_tree_built 1
open_stage detail_route
read_spef $build/detail_route.spef

set block [ord::get_db_block]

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
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffer_percent

# A slow net that crosses the tile row, where no repeater can stand, gets a
# receiving buffer among its loads, so that the long wire ends at one input.
# Sized up in place, a BUFx12f in the north band still gave 16 scan enable
# pins of a drain capture row 362 ps at sign-off once the net was routed
# again, after the ECO's own moves. Only nets with setup slack to spare get
# one, so that no critical path takes its delay, and the buffer is kept from
# later repairs, which would take it out again.
proc pin_place {pin} {
    set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [lmap value [$inst getLocation] {expr {double($value) / $dbu}}]
}
set tile_height [expr {[[[ord::get_db] findMaster $tile_master] getHeight] / double([$block getDbUnitsPerMicron])}]
set_max_transition $eco_crossing_slew_aim [current_design]
with_output_to_variable text {report_check_types -max_slew -violators}
set received {}
foreach line [split $text \n] {
    if {![regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> name]} {
        continue
    }
    set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
    if {$net eq "" || [lsearch -exact $received [get_full_name $net]] >= 0} {
        continue
    }
    set source [get_pins -quiet -of_objects $net -filter "direction == output"]
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    set db_net [$block findNet [get_full_name $net]]
    if {$source eq "" || [llength $loads] == 0 || $db_net eq "NULL" || [$db_net getSigType] eq "CLOCK"} {
        continue
    }
    set xs [lmap pin $loads {lindex [pin_place $pin] 0}]
    set ys [lmap pin $loads {lindex [pin_place $pin] 1}]
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    if {abs($y - [lindex [pin_place $source] 1]) < $tile_height / 2} {
        continue
    }
    set slack [get_property $source slack_max]
    if {![string is double -strict $slack] || $slack < $eco_receiver_slack} {
        continue
    }
    set receiver [insert_buffer -buffer_cell $eco_receiver_cell -load_pins $loads -location [list $x $y] \
        -buffer_name eco_receiver -net_name eco_receiver]
    set_dont_touch $receiver
    lappend received [get_full_name $net]

    # The long wire keeps its slow edge at the receiver's input unless its
    # driver is strong: one receiver behind a BUFx2 saw 334 ps.
    set driver [$block findInst [get_full_name [get_cells -of_objects $source]]]
    if {[regexp {^(BUF|INV)x[^_]+_ASAP7_75t_(\w+)$} [[$driver getMaster] getName] -> kind vt]} {
        $driver swapMaster [[ord::get_db] findMaster [expr {$kind eq "BUF" ? "BUFx12f_ASAP7_75t_$vt" : "INVx11_ASAP7_75t_$vt"}]]
    }
}
puts "route eco: [llength $received] nets across the tile row end at a receiving buffer"

# Repeaters that repair put over the tiles, where no rows are, end up at one
# end of their wire, so a BUFx2 in the north band drove the scan enable of a
# drain capture row 170 um away with a 400 ps edge. The driver of every other
# net whose slew comes within reach of the limit takes the largest buffer or
# inverter of its kind.
set_max_transition $eco_slew_aim [current_design]
with_output_to_variable text {report_check_types -max_slew -violators}
set upsized 0
set left {}
foreach line [split $text \n] {
    if {![regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> name]} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        continue
    }
    set source [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {$source eq ""} {
        continue
    }
    set inst [$block findInst [get_full_name [get_cells -of_objects $source]]]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV)x[^_]+_ASAP7_75t_(\w+)$} $master -> kind vt]} {
        lappend left $master
        continue
    }
    set bigger [expr {$kind eq "BUF" ? "BUFx12f_ASAP7_75t_$vt" : "INVx11_ASAP7_75t_$vt"}]
    if {$master ne $bigger} {
        $inst swapMaster [[ord::get_db] findMaster $bigger]
        incr upsized
    }
}
puts "route eco: $upsized drivers upsized for slew, [llength $left] other drivers left as they are: [lsort -unique $left]"

set_max_transition $library_slew_limit [current_design]

join_regions
detailed_placement
check_placement -verbose

# Every net at a cell that is new, resized or moved loses its wires, so
# that the router takes its pins as they are now.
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
write_stage_report route_eco [list router_violations $violations antenna_violations $antenna_violations \
    nets_routed_again [dict size $touched] \
    setup_ss_before [format %.1f [lindex $before 0]] hold_ff_before [format %.1f [lindex $before 1]]]
