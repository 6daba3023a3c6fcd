source flow/setup.tcl
source flow/lut_engine/corners.tcl
source flow/lut_engine/bands.tcl
source flow/lut_engine/clock_match.tcl

open_stage detail_place

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CORE CLOCK ROOT

# The core clock mux heads the tree that reaches the eight tiles and the
# top's own registers. It goes to the centre of the north band, so that the
# trunk runs along the band to tile 0 and tile 7 alike. The way from the clk
# pin on the west edge is buffered with the tree.
set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tile_master} {
        lappend tiles [list [[$inst getBBox] xMin] $inst]
    }
}
set tiles [lmap entry [lsort -integer -index 0 $tiles] {lindex $entry 1}]
set core_net [[[lindex $tiles 0] findITerm clk] getNet]
foreach iterm [$core_net getITerms] {
    if {[$iterm isOutputSignal]} {
        set root [$iterm getInst]
    }
}
set die [$block getDieArea]
set row_ys {}
foreach row [$block getRows] {
    lappend row_ys [[$row getBBox] yMin]
}
set row_ys [lsort -integer -unique $row_ys]
set top_row [lindex $row_ys end]
set middle_row [lindex $row_ys end-[expr {[llength $row_ys] / 4}]]
$root setLocation [expr {([$die xMin] + [$die xMax]) / 2}] $top_row
puts "core clock root [$root getName] ([[$root getMaster] getName]) at the centre of the north band"

# TRUNK

# Every index, table and drain bit crosses the tile edge from register to
# register, so the top's registers must see the clock when the tile's port
# registers do. The trunk is therefore built here and not by the tree
# builder: a buffer tree of equal branches along the north band, from the
# mux at the centre to one tap above each tile's clock pin. Each tap drives
# its tile's pin directly, and the top's registers above and below that tile
# through a delay that matches the tile's own insertion delay.
proc clock_cell {master name x y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
    $inst setPlacementStatus PLACED
    return $inst
}

proc clock_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType CLOCK
    return $net
}

set pin_x [lmap tile $tiles {
    set box [[$tile findITerm clk] getBBox]
    expr {([$box xMin] + [$box xMax]) / 2}
}]
set tile_box [[lindex $tiles 0] getBBox]
set tile_top [$tile_box yMax]
set tap_row [lindex [lsort -integer [lmap y $row_ys {if {$y > $tile_top} {set y} else continue}]] 0]

# Driver of the mux output, then one level for each halving of the row
set trunk_cells {}
set trunk_nets {}
set root_net [clock_net clock_trunk]
set centre [expr {([lindex $pin_x 0] + [lindex $pin_x end]) / 2}]
set driver [clock_cell $trunk_root_buffer clock_trunk_root $centre $middle_row]
[$driver findITerm A] connect $core_net
[$driver findITerm Y] connect $root_net
lappend trunk_cells $driver
lappend trunk_nets $root_net

# Branch k of a level covers the tiles from its first to its last; its cell
# stands at the middle of their clock pins. Each column keeps its trunk nets
# from the root down to its tap.
set level_nets [list [list 0 [expr {[llength $tiles] - 1}] $root_net]]
set feeds [lrepeat [llength $tiles] [list $core_net $root_net]]
set level 1
while {[lindex $level_nets 0 0] != [lindex $level_nets 0 1]} {
    set next {}
    foreach branch $level_nets {
        lassign $branch first last net
        set half [expr {($first + $last + 1) / 2}]
        foreach {from to} [list $first [expr {$half - 1}] $half $last] {
            set x [expr {([lindex $pin_x $from] + [lindex $pin_x $to]) / 2}]
            set name clock_trunk_${level}_$from
            set y [expr {$from == $to ? $tap_row : $middle_row}]
            set master [expr {$from == $to ? $tap_buffer : $trunk_buffer}]
            set cell [clock_cell $master $name $x $y]
            set out [clock_net ${name}_net]
            [$cell findITerm A] connect $net
            [$cell findITerm Y] connect $out
            lappend trunk_cells $cell
            lappend trunk_nets $out
            lappend next [list $from $to $out]
            for {set column $from} {$column <= $to} {incr column} {
                lset feeds $column [concat [lindex $feeds $column] [list $out]]
            }
        }
    }
    set level_nets $next
    incr level
}

set tap_nets [lmap branch $level_nets {lindex $branch 2}]

# South taps. A tap that drove the south band's gates itself, down some
# 170 um of wire, gave them a 90 ps edge and a clock gate 250 ps of delay.
# Each column's tap therefore feeds a second tap in the south band, at the
# same x, which drives the registers and clock gates below the tile.
set south_row [lindex [lsort -integer [lmap y $row_ys {if {$y < [$tile_box yMin]} {set y} else continue}]] end-[expr {$south_tap_rows_down}]]
set south_tap_nets {}
set south_taps {}
foreach x $pin_x tap_net $tap_nets column [lsearch -all $tap_nets *] {
    set cell [clock_cell $tap_buffer clock_trunk_south_$column $x $south_row]
    set out [clock_net clock_trunk_south_${column}_net]
    [$cell findITerm A] connect $tap_net
    [$cell findITerm Y] connect $out
    lappend trunk_cells $cell
    lappend trunk_nets $out
    lappend south_tap_nets $out
    lappend south_taps $cell
}
# Tile clock pins on their taps
foreach tile $tiles tap_net $tap_nets {
    set pin [$tile findITerm clk]
    $pin disconnect
    $pin connect $tap_net
}

# BRANCHES OF THE TOP'S REGISTERS

# Each register and latch of the core clock joins the group of its band
# region and of the tile column that it stands in, and the group is driven
# from that column's tap by a buffer at the middle of its sinks. The index
# slice and the drain capture registers that face a tile thus form groups of
# their own; in one group with the result FIFO, the capture registers of
# tile 3 came 30 to 39 ps before the tile's drain registers. Each
# clock gate is a branch of its own on its column's tap, because the tree
# builder left the registers behind the gates up to 60 ps from the rest of a
# group, and a branch of its own can be delayed alone.
set column_edges {}
foreach tile [lrange $tiles 1 end] previous [lrange $tiles 0 end-1] {
    lappend column_edges [expr {([[$previous getBBox] xMax] + [[$tile getBBox] xMin]) / 2}]
}
set middle_y [expr {([$tile_box yMin] + [$tile_box yMax]) / 2}]

# Registers on the paths from the data ports or to them, whose clock sign-off
# holds within 5% of the period of their mean. In the groups of their band
# regions the result port's registers came 37 ps early, so they form groups
# of their own.
set port_registers [dict create]
set data_inputs [lsearch -all -inline -not -regexp [lmap port [all_inputs] {get_full_name $port}] $clock_free_ports]
set data_outputs [lsearch -all -inline -not -regexp [lmap port [all_outputs] {get_full_name $port}] $clock_free_ports]
foreach pin [concat [get_fanout -from [get_ports $data_inputs] -endpoints_only -flat] \
                    [get_fanin -to [get_ports $data_outputs] -startpoints_only -flat]] {
    if {![catch {get_cells -of_objects $pin} cell] && $cell ne ""} {
        dict set port_registers [get_full_name $cell] 1
    }
}
puts "port registers: [dict size $port_registers]"

# Registers that drive a broadcast trunk face all eight tiles. In the groups
# of their columns the table builder's registers spread over 30 ps, and
# each group was matched to one tile, so they form groups of their own,
# matched to the mean of the tiles (flow/lut_engine/clock_match.tcl).
proc drives_broadcast {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                set load [$iterm getInst]
                if {[$iterm isOutputSignal] || $load eq $inst} {
                    continue
                }
                if {[string match broadcast_* [$load getName]]} {
                    return 1
                }
                if {[regexp {^(BUF|INV)} [[$load getMaster] getName]]} {
                    lappend next [[$load findITerm Y] getNet]
                }
            }
        }
        set nets $next
    }
    return 0
}
set sinks [dict create]
set gates {}
set broadcast_sinks {}
foreach iterm [$core_net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || $inst eq $driver} {
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set column 0
    foreach edge $column_edges {
        if {$x >= $edge} {
            incr column
        }
    }
    set side [expr {[$box yMin] > $middle_y ? "north" : "south"}]
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gates [list $iterm $column $side]
        continue
    }
    set region [$inst getGroup]
    if {[string match $clock_lead_cells [$inst getName]]} {
        dict lappend sinks lead_$column $iterm
    } elseif {[drives_broadcast $inst]} {
        lappend broadcast_sinks $iterm
    } elseif {[dict exists $port_registers [string map {\\ {}} [$inst getName]]]} {
        dict lappend sinks ${side}_ports_$column $iterm
    } elseif {$region ne "NULL"} {
        dict lappend sinks ${side}_[$region getName]_$column $iterm
    } else {
        dict lappend sinks ${side}_$column $iterm
    }
}

# The broadcast registers stand at the centre, on both sides of a column
# edge, and form one group on the column of their middle.
if {[llength $broadcast_sinks]} {
    set xs [lmap iterm $broadcast_sinks {expr {([[[$iterm getInst] getBBox] xMin] + [[[$iterm getInst] getBBox] xMax]) / 2}}]
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set column 0
    foreach edge $column_edges {
        if {$x >= $edge} {
            incr column
        }
    }
    dict set sinks north_broadcast_$column $broadcast_sinks
}

# Each branch: its name, column, the pin that its delay goes in front of,
# the net whose registers it clocks and its band.
set branches {}
set group_nets [dict create]
set group_drivers {}
dict for {group iterms} $sinks {
    regexp {_(\d+)$} $group -> column
    set xs [lmap iterm $iterms {expr {([[[$iterm getInst] getBBox] xMin] + [[[$iterm getInst] getBBox] xMax]) / 2}}]
    set ys [lmap iterm $iterms {[[$iterm getInst] getBBox] yMin}]
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set row [lindex $row_ys 0]
    foreach candidate $row_ys {
        if {abs($candidate - $y) < abs($row - $y)} {
            set row $candidate
        }
    }
    set cell [clock_cell $group_buffer clock_group_$group $x $row]
    set net [clock_net clock_group_${group}_net]
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
    }
    [$cell findITerm A] connect [lindex [expr {[string match south* $group] ? $south_tap_nets : $tap_nets}] $column]
    [$cell findITerm Y] connect $net
    dict set group_nets $group $net
    lappend group_drivers $cell
    lappend branches [list $group $column [$cell findITerm A] $net [expr {[string match south* $group] ? "south" : "north"}]]
    puts [format "clock group %-8s %5d sinks, driver at (%.1f, %.1f)" $group [llength $iterms] [expr {$x / double($dbu)}] [expr {$row / double($dbu)}]]
}
foreach gate $gates {
    lassign $gate iterm column side
    $iterm disconnect
    $iterm connect [lindex [expr {$side eq "north" ? $tap_nets : $south_tap_nets}] $column]
    set inst [$iterm getInst]
    lappend branches [list [$inst getName] $column $iterm [[$inst findITerm GCLK] getNet] $side]
}
puts "clock gates on the taps: [llength $gates]"
global_connect
join_regions
detailed_placement
foreach cell [concat $trunk_cells $group_drivers] {
    $cell setPlacementStatus FIRM
}

# GATED BRANCHES AND LEAVES

# The tree builder builds the trees behind the clock gates first, then the
# leaves of every group, the way from each clock port to its mux and the APB
# tree, and leaves the trunk as it stands.

# The clock gates come from synthesis at the smallest size, whose edge into
# a tree over a wide bus was 140 to 210 ps. They drive their trees at a
# larger size of the same cell.
set_wire_rc -clock -layer $clock_wire_layer
set gated_nets {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        $inst swapMaster [[ord::get_db] findMaster $clock_gate_cell]
        lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -clk_nets $gated_nets \
    -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter

set leaf_nets [lmap net [dict values $group_nets] {$net getName}]
set port_nets {}
set todo [lmap port {apb_clk clk scan_clk} {$block findNet $port}]
while {[llength $todo] > 0} {
    set todo [lassign $todo net]
    if {[lsearch -exact $port_nets [$net getName]] >= 0 || $net eq $core_net} {
        continue
    }
    lappend port_nets [$net getName]
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {![$iterm isInputSignal] || [$master isSequential] || [regexp {^(ICG|DLL)} [$master getName]]} {
            continue
        }
        foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [$output getNet] ne $core_net} {
                lappend todo [$output getNet]
            }
        }
    }
}

# The APB clock mux is the one load of apb_clk until its tree is built. Its
# gate may take scan_clk on more than one pin.
set apb_mux [[lindex [[$block findNet apb_clk] getITerms] 0] getInst]
set apb_scan_pins {}
foreach iterm [$apb_mux getITerms] {
    if {[$iterm getNet] eq [$block findNet scan_clk]} {
        lappend apb_scan_pins [get_pins [$apb_mux getName]/[[$iterm getMTerm] getName]]
    }
}
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -clk_nets [concat $leaf_nets $port_nets] \
    -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter
report_cts -out_file $build/reports/cts_tree.txt

# CLOCK BUFFERS AMONG THEIR LOADS

# The tree builder keeps its cells out of the band regions, whose rows the
# legalizer holds for their members, so the leaf buffers of the sequencer
# and the result FIFO stood in piles of 40 or so at the regions' edges, and
# those piles set both drop hot spots of the top. Each buffer of the trees
# below the trunk goes to the middle of its loads, leaves first, and joins
# the region it then stands in. The buffers from the clock ports to the
# muxes stay on their way across the band.
proc load_centre {inst} {
    set xs {}
    set ys {}
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {![$iterm isOutputSignal]} {
            lassign [[$iterm getInst] getLocation] x y
            lappend xs $x
            lappend ys $y
        }
    }
    return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}
set tree_cells [lsearch -all -inline -not -glob [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] clkbuf_*] *_clk]
foreach pass {1 2 3} {
    foreach name $tree_cells {
        set inst [$block findInst $name]
        $inst setLocation {*}[load_centre $inst]
    }
}
join_regions
detailed_placement
puts "clock buffers among their loads: [llength $tree_cells]"

# MATCHED DELAY

set_propagated_clock [all_clocks]
set branch_pins [dict create]
foreach branch $branches {
    lassign $branch name column iterm net
    dict set branch_pins $name [clocked_registers $net]
}

proc net_arrival {net} {
    set driver [net_driver $net]
    return [mean_arrival [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] ss clk]
}

# A branch whose registers come later than its tile's, behind a long tree
# such as that of a clock gate over a wide bus, is fed from a trunk net
# above its tap, the lowest one that is early enough. It hangs on a feeder
# buffer beside that net's driver, so that the trunk net takes one more pin
# and no long wire, and its branches stay equal.
set feeders [dict create]
proc feeder {net} {
    global feeders tap_buffer trunk_cells
    if {[dict exists $feeders [$net getName]]} {
        return [dict get $feeders [$net getName]]
    }
    set driver [[net_driver $net] getInst]
    set name clock_feeder_[dict size $feeders]
    lassign [$driver getLocation] x y
    set cell [clock_cell $tap_buffer $name [expr {$x + [[$driver getMaster] getWidth] / 2}] $y]
    set out [clock_net ${name}_net]
    [$cell findITerm A] connect $net
    [$cell findITerm Y] connect $out
    lappend trunk_cells $cell
    dict set feeders [$net getName] $out
    return $out
}

# The lowest trunk net above a column's tap whose feeder gives a branch at
# least the time that it needs, and a margin that the matching on the routes
# can take back out
proc climb {column need} {
    global feeds clock_feeder_delay clock_climb_margin
    set tap_arrival [net_arrival [lindex $feeds $column end]]
    foreach net [lreverse [lrange [lindex $feeds $column] 0 end-1]] {
        if {$tap_arrival - [net_arrival $net] - $clock_feeder_delay >= $need + $clock_climb_margin} {
            break
        }
    }
    return [feeder $net]
}

estimate_parasitics -placement
set targets [tile_targets $tiles]
set climbed 0

# The south band keeps its own taps, since a branch there fed from the
# north would carry the long wire's slow edge again. The late branches of a
# column's south band, such as the result FIFO's gates, move to an early
# south tap beside the column's own, fed from above the column's tap as far
# as the latest of them needs. Moving the whole south tap took the drain
# capture registers along, and their long feeder from the mux came out
# 35 ps faster extracted than on the global routes.
set late_south [dict create]
foreach branch $branches {
    lassign $branch name column iterm net side
    if {$side eq "south"} {
        set gap [expr {[lindex $targets $column] - [mean_arrival [dict get $branch_pins $name] ss clk] - [branch_lead clock_group_$name]}]
        if {$gap < 0} {
            dict lappend late_south $column [list $gap $iterm $name]
        }
    }
}
dict for {column late} $late_south {
    set need [expr {-[tcl::mathfunc::min {*}[lmap entry $late {lindex $entry 0}]]}]
    set net [climb $column $need]
    set x [expr {[lindex $pin_x $column] + round($early_tap_offset * $dbu)}]
    set cell [clock_cell $tap_buffer clock_trunk_south_early_$column $x $south_row]
    set out [clock_net clock_trunk_south_early_${column}_net]
    [$cell findITerm A] connect $net
    [$cell findITerm Y] connect $out
    lappend trunk_cells $cell
    lappend trunk_nets $out
    foreach entry $late {
        set iterm [lindex $entry 1]
        $iterm disconnect
        $iterm connect $out
        incr climbed
    }
    puts [format "clock match: %d south branches of column %d up to %.1f ps late, on an early south tap fed from %s" \
        [llength $late] $column $need [$net getName]]
}
estimate_parasitics -placement
set targets [tile_targets $tiles]
foreach branch $branches {
    lassign $branch name column iterm net side
    set gap [expr {[lindex $targets $column] - [mean_arrival [dict get $branch_pins $name] ss clk] - [branch_lead clock_group_$name]}]
    if {$gap >= 0 || $side eq "south"} {
        continue
    }
    set net [climb $column [expr {-$gap}]]
    $iterm disconnect
    $iterm connect $net
    incr climbed
    puts [format "clock match: %s %.1f ps late, fed from %s" $name [expr {-$gap}] [$net getName]]
}
puts "clock match: $climbed branches fed from above their taps"
global_connect
set_dont_touch [get_cells -quiet {clock_trunk* clock_feeder_* clock_group_*}]
set_dont_touch [get_nets -quiet {clock_trunk* clock_feeder_*}]

match_clock_branches clock_tree {estimate_parasitics -placement} {} {join_regions; detailed_placement}

# SHIFT CLOCK INTO THE APB TREE

# In shift both trees carry scan_clk, and the APB tree is some 500 ps shorter
# than the core tree. The functional paths between the two trees then miss
# hold by that much in shift, and the buffers that would mend it break their
# 709 ps bound in function. A delay chain on the APB clock mux's scan_clk
# input matches the two trees in shift alone.
set core_registers [all_registers -clock clk -edge_triggered -clock_pins]
set apb_registers [all_registers -clock apb_clk -edge_triggered -clock_pins]
estimate_parasitics -placement
set shortfall [expr {[mean_arrival $core_registers ss scan_clk] - [mean_arrival $apb_registers ss scan_clk]}]
set chain 0
while {$shortfall > $scan_clock_match && $chain < 60} {
    insert_buffer -buffer_cell $scan_delay_cell -load_pins $apb_scan_pins \
        -buffer_name scan_clock_delay_$chain -net_name scan_clock_delay_$chain
    incr chain
    estimate_parasitics -placement
    set shortfall [expr {[mean_arrival $core_registers ss scan_clk] - [mean_arrival $apb_registers ss scan_clk]}]
}
set_dont_touch [get_cells -quiet scan_clock_delay*]
puts [format "scan_clk: %d delay cells before the APB tree, core tree %.1f ps later than it" $chain $shortfall]

# PORT BUDGETS ON THE TREE

# The port delays count from the mean clock arrival at the registers, which
# exists only now, so the constraints are read again.
set clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement

# TIMING REPAIR

# Repair and the later stages leave the clock tree as built, since any skew
# spent on a path would come out of the port and boundary budgets.
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getType] eq "CORE"} {
                [$iterm getInst] setDoNotTouch 1
            }
        }
    }
}
if {[info exists ::env(REPAIR_HOOK)] && $::env(REPAIR_HOOK) ne ""} {
    source $::env(REPAIR_HOOK)
}
repair_timing -setup -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
move_into_bands
join_regions
detailed_placement
check_placement -verbose

save_stage cts

estimate_parasitics -placement
write_stage_report cts
