# The top's registers are matched to the tile's port registers branch by
# branch: a group driver or a clock gate on the trunk, with a chain of delay
# cells in front of it. The clock tree stage matches on placement estimates
# and the global route stage again on the routes.

# LIBERTY AND ARRIVALS

# The tile's shortest or longest clock tree path at a given pin slew
proc liberty_tree_path {file kind slew} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    if {![regexp "timing_type : ${kind}_clock_tree_path;\\s*cell_rise\\((\\w+)\\) \{\\s*values\\(\"(\[^\"\]+)\"\\)" $text -> template values]} {
        error "no $kind clock tree path in $file"
    }
    if {![regexp "lu_table_template\\($template\\) \{\[^\}\]*index_1\\(\"(\[^\"\]+)\"\\)" $text -> index]} {
        error "no template $template in $file"
    }
    set index [split $index ,]
    set values [split $values ,]
    for {set i 1} {$i < [llength $index] - 1 && [lindex $index $i] < $slew} {incr i} {}
    set x0 [lindex $index $i-1]
    set x1 [lindex $index $i]
    set y0 [lindex $values $i-1]
    set y1 [lindex $values $i]
    return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
}

# Mean of the early and late arrivals of a clock's rising edge
proc mean_arrival {pins scene clock} {
    set total 0.0
    set count 0
    foreach pin $pins {
        with_output_to_variable arrival {report_arrival -scene $scene -digits 3 $pin}
        if {[regexp "\\($clock \\^\\) r (\[-\\d.\]+):(\[-\\d.\]+)" $arrival -> early late]} {
            set total [expr {$total + ($early + $late) / 2}]
            incr count
        }
    }
    if {$count == 0} {
        error "no arrival of $clock at [llength $pins] pins"
    }
    return [expr {$total / $count}]
}

# Clock pins of the registers and latches that a clock net reaches
proc clocked_registers {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal]} {
            continue
        }
        if {[string match ICG* [[$inst getMaster] getName]]} {
            lappend pins {*}[clocked_registers [[$inst findITerm GCLK] getNet]]
        } elseif {[[$inst getMaster] isSequential]} {
            lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        } else {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pins {*}[clocked_registers [$output getNet]]
                }
            }
        }
    }
    return $pins
}

proc net_driver {net} {
    if {$net eq "NULL"} {
        return NULL
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# TILES AND TARGETS

# Tiles from west to east, and the x of the middle of each channel
proc tile_columns {} {
    set tiles {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] eq "BLOCK"} {
            lappend tiles [list [[$inst getBBox] xMin] $inst]
        }
    }
    set tiles [lmap entry [lsort -integer -index 0 $tiles] {lindex $entry 1}]
    set edges {}
    foreach tile [lrange $tiles 1 end] previous [lrange $tiles 0 end-1] {
        lappend edges [expr {([[$previous getBBox] xMax] + [[$tile getBBox] xMin]) / 2}]
    }
    return [list $tiles $edges]
}

proc column_of {inst edges} {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set column 0
    foreach edge $edges {
        if {$x >= $edge} {
            incr column
        }
    }
    return $column
}

# The tile's port registers see the clock a tile insertion delay after its
# pin, which the tile's Liberty view gives as its shortest and longest clock
# tree paths against the slew at the pin. The aim is the middle of the two.
proc tile_targets {tiles {scene ss}} {
    set view [expr {$scene eq "ss" ? $::env(TILE_LIB) : $::env(TILE_LIB_FAST)}]
    set targets {}
    foreach tile $tiles {
        set pin [get_pins [$tile getName]/clk]
        set slew [get_property $pin slew_max]
        set insertion [expr {([liberty_tree_path $view min $slew] + [liberty_tree_path $view max $slew]) / 2}]
        lappend targets [expr {[mean_arrival [list $pin] $scene clk] + $insertion}]
    }
    return $targets
}

# Registers that drive a broadcast trunk aim at the middle of the tiles'
# earliest and latest port registers.
proc broadcast_target {targets} {
    return [expr {([tcl::mathfunc::min {*}$targets] + [tcl::mathfunc::max {*}$targets]) / 2}]
}

# A branch that faces the tile's port registers aims at their mean arrival,
# which the tile's views give as an offset from the middle of its tree for
# each group of ports, at most 2.5 ps at either corner. Without the tile's
# views there is no offset.
proc port_clock_offset {name scene} {
    set variable [expr {$scene eq "ss" ? "TILE_PORT_CLOCK" : "TILE_PORT_CLOCK_FAST"}]
    if {![regexp {^clock_group_(north_index_slice|north_broadcast|south_drain_capture)_} $name -> kind]} {
        return 0.0
    }
    if {$::env(TILE_LIB) eq ""} {
        return 0.0
    }
    set group [dict get {north_index_slice index north_broadcast broadcast south_drain_capture drain} $kind]
    set file [open $::env($variable)]
    set lines [split [string trim [read $file]] \n]
    close $file
    foreach line $lines {
        if {[lindex $line 0] eq $group} {
            return [lindex $line 1]
        }
    }
    error "$::env($variable) gives no clock offset for the $group ports"
}

# The core reset's synchronizer reaches some 4,000 registers in both bands
# in one cycle, and its paths to the drain counters in the south band were
# the top's longest. Its registers see the clock this much before their
# tile's, which those paths gain and the reset's hold paths, long in any
# case, give up.
proc branch_lead {name} {
    global clock_lead
    return [expr {[string match clock_group_lead_* $name] ? $clock_lead : 0.0}]
}

# BRANCHES

# Each group driver and each clock gate fed from the trunk, with the delay
# cells in front of it, nearest first: name, column, the pin in front of
# which a new delay cell goes, the chain and the registers.
proc clock_branches {} {
    lassign [tile_columns] tiles edges
    set branches {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match clock_group_* [$inst getName]]} {
            set input [$inst findITerm A]
            set output [$inst findITerm Y]
        } elseif {[string match ICG* [[$inst getMaster] getName]]} {
            set input [$inst findITerm CLK]
            set output [$inst findITerm GCLK]
        } else {
            continue
        }
        set chain {}
        set head $input
        while {true} {
            set driver [net_driver [$head getNet]]
            if {$driver eq "NULL" || ![string match clock_delay_* [[$driver getInst] getName]]} {
                break
            }
            lappend chain [$driver getInst]
            set head [[$driver getInst] findITerm A]
        }
        set source [net_driver [$head getNet]]
        if {$source eq "NULL" || ![regexp {^clock_(trunk|feeder)_} [[$source getInst] getName]]} {
            continue
        }
        lappend branches [list [$inst getName] [column_of $inst $edges] $head $chain [clocked_registers [$output getNet]]]
    }
    return $branches
}

# A delay cell in front of a pin, a few microns from the load towards the
# source. Chains placed on their loads stood 35 cells to a 3 um square by
# the clock gates of the result FIFO.
proc delay_in_front {iterm {master ""}} {
    global clock_delay_cell clock_delay_spacing
    if {$master eq ""} {
        set master $clock_delay_cell
    }
    set block [ord::get_db_block]
    global clock_delay_serial
    if {![info exists clock_delay_serial]} {
        set clock_delay_serial 0
    }
    while {[$block findInst clock_delay_$clock_delay_serial] ne "NULL"} {
        incr clock_delay_serial
    }
    set name clock_delay_$clock_delay_serial
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    set source [$iterm getNet]
    set load [$iterm getInst]
    set kept [list [$source isDoNotTouch] [$load isDoNotTouch]]
    $source setDoNotTouch 0
    $load setDoNotTouch 0
    [$cell findITerm A] connect $source
    $iterm disconnect
    $iterm connect $net
    [$cell findITerm Y] connect $net
    $source setDoNotTouch [lindex $kept 0]
    $load setDoNotTouch [lindex $kept 1]
    lassign [[$iterm getInst] getLocation] x y
    lassign [[[net_driver $source] getInst] getLocation] source_x source_y
    set length [expr {hypot($source_x - $x, $source_y - $y)}]
    set step [expr {$clock_delay_spacing * [$block getDbUnitsPerMicron]}]
    if {$length > $step} {
        set x [expr {int($x + ($source_x - $x) * $step / $length)}]
        set y [expr {int($y + ($source_y - $y) * $step / $length)}]
    }
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    $cell setDoNotTouch 1
    $net setDoNotTouch 1
    return [$cell findITerm A]
}

# Takes out the delay cell nearest the trunk
proc delay_out {cell} {
    set input [[$cell findITerm A] getNet]
    set output [[$cell findITerm Y] getNet]
    set kept [$input isDoNotTouch]
    $input setDoNotTouch 0
    $output setDoNotTouch 0
    foreach iterm [$output getITerms] {
        if {![$iterm isOutputSignal]} {
            set load [$iterm getInst]
            set load_kept [$load isDoNotTouch]
            $load setDoNotTouch 0
            $iterm disconnect
            $iterm connect $input
            $load setDoNotTouch $load_kept
        }
    }
    $cell setDoNotTouch 0
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $output
    $input setDoNotTouch $kept
}

# MATCHING

# Rounds of: estimate, measure every branch against its tile, add or take
# out delay cells. A branch later than its tile by more than half a cell
# loses cells while it has any. The two scripts run before and after the
# edits of a round (legalization, and on a routed layout the incremental
# route).
proc facing_branch {name} {
    return [regexp {^clock_group_(north_index_slice|north_broadcast|south_drain_capture)_} $name]
}

proc match_clock_branches {stage estimate before after} {
    global clock_delay_step clock_facing_delay_step clock_facing_delay_cell clock_match
    lassign [tile_columns] tiles edges
    set steps [dict create 0 $clock_delay_step 1 $clock_facing_delay_step]
    set last_gaps {}
    set last_cells {}
    for {set round 1} {$round <= 6} {incr round} {
        uplevel #0 $estimate
        set targets [tile_targets $tiles]
        set fast_targets [tile_targets $tiles ff]
        set branches [clock_branches]
        set gaps [dict create]
        set fast_gaps [dict create]
        set pins [lmap tile $tiles {get_pins [$tile getName]/clk}]
        set fast_ratio [expr {[mean_arrival $pins ff clk] / [mean_arrival $pins ss clk]}]
        foreach branch $branches {
            lassign $branch name column head chain registers
            if {[string match clock_group_*_broadcast_* $name]} {
                set target [broadcast_target $targets]
                set fast_target [broadcast_target $fast_targets]
            } else {
                set target [lindex $targets $column]
                set fast_target [lindex $fast_targets $column]
            }
            set target [expr {$target + [port_clock_offset $name ss]}]
            set fast_target [expr {$fast_target + [port_clock_offset $name ff]}]
            dict set gaps $name [expr {$target - [mean_arrival $registers ss clk] - [branch_lead $name]}]
            dict set fast_gaps $name [expr {$fast_target - [mean_arrival $registers ff clk] - [branch_lead $name] * $fast_ratio}]
        }
        set sorted [lsort -real [dict values $gaps]]
        set arrivals [lmap tile $tiles {mean_arrival [get_pins [$tile getName]/clk] ss clk}]
        set fast_sorted [lsort -real [dict values $fast_gaps]]
        puts [format "clock match, %s round %d: tile pins %.1f to %.1f ps, %d branches %.1f to %.1f ps before their tiles (FF %.1f to %.1f)" \
            $stage $round [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
            [llength $branches] [lindex $sorted 0] [lindex $sorted end] [lindex $fast_sorted 0] [lindex $fast_sorted end]]

        # The delay of one cell of each kind, as the last round's cells gave it
        foreach facing {0 1} {
            set gained 0.0
            set changed 0
            dict for {name cells} $last_cells {
                if {[facing_branch $name] == $facing && [dict exists $gaps $name] && [dict exists $last_gaps $name]} {
                    set gained [expr {$gained + [dict get $last_gaps $name] - [dict get $gaps $name]}]
                    incr changed $cells
                }
            }
            if {$changed != 0 && $gained / $changed > 5.0} {
                dict set steps $facing [expr {$gained / $changed}]
                puts [format "clock match: %.1f ps a delay cell%s" [dict get $steps $facing] [expr {$facing ? " facing a tile" : ""}]]
            }
        }

        set last_gaps $gaps
        set last_cells [dict create]
        set late {}
        uplevel #0 $before
        foreach branch $branches {
            lassign $branch name column head chain
            set gap [dict get $gaps $name]
            set fast_gap [dict get $fast_gaps $name]

            # A branch that faces the tile's port registers takes the cell
            # count that leaves it nearest its tile at the worse of SS and
            # FF. The top's delay cells lose more of their delay at FF than
            # the tile's tree, with its long wires, does, so such a branch
            # matched at SS alone came up to 7 ps earlier at FF. Other
            # branches are matched at SS, where their paths are timed.
            set facing [facing_branch $name]
            if {!$facing} {
                set fast_gap [expr {$gap * $fast_ratio}]
            }
            set step [dict get $steps $facing]
            set fast_step [expr {$step * $fast_ratio}]
            set nearest [expr {int(round($gap / $step))}]
            set cells 0
            set best [expr {max(abs($gap), abs($fast_gap))}]
            foreach count [list [expr {$nearest - 1}] $nearest [expr {$nearest + 1}]] {
                set miss [expr {max(abs($gap - $count * $step), abs($fast_gap - $count * $fast_step))}]
                if {$count != 0 && $miss < $best - 1.0} {
                    set cells $count
                    set best $miss
                }
            }
            if {max(abs($gap), abs($fast_gap)) < $clock_match || $cells == 0} {
                continue
            }
            if {$cells > 0} {
                for {set i 0} {$i < $cells} {incr i} {
                    set head [delay_in_front $head [expr {$facing ? $clock_facing_delay_cell : ""}]]
                }
            } else {
                set cells [expr {max($cells, -[llength $chain])}]
                if {$cells == 0} {
                    lappend late [format "%s %.1f" $name [expr {-$gap}]]
                    continue
                }
                for {set i 0} {$i < -$cells} {incr i} {
                    delay_out [lindex $chain end-$i]
                }
            }
            dict set last_cells $name $cells
        }
        global_connect
        uplevel #0 $after
        if {[llength $late] > 0} {
            puts "clock match: later than their tiles with no delay to take out: [join $late {, }]"
        }
        if {[dict size $last_cells] == 0} {
            break
        }
    }
}

# TRUNK TRIM

# The broadcast registers face all eight tiles, whose clock pins stood up to
# 11.5 ps apart at SS, the west half later than the east. The trunk's cells,
# from the halves down to the taps, take the threshold flavour that narrows
# the spread of the tile pins' arrivals at the worse corner. A column's own
# branches hang from its tap and move with its tile.
proc tile_pin_spread {pins} {
    set worst 0.0
    foreach scene {ss ff} {
        set arrivals [lmap pin $pins {mean_arrival [list $pin] $scene clk}]
        set worst [expr {max($worst, [tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals])}]
    }
    return $worst
}

proc trim_trunk {stage tiles} {
    set block [ord::get_db_block]
    set pins [lmap tile $tiles {get_pins [$tile getName]/clk}]
    set before [tile_pin_spread $pins]
    set best $before
    set swapped 0
    set cells [lsort -dictionary [lmap inst [$block getInsts] {
        expr {[regexp {^clock_trunk_\d+_\d+$} [$inst getName]] ? [$inst getName] : [continue]}
    }]]
    foreach name $cells {
        set inst [$block findInst $name]
        if {![regexp {^(BUF\w+_ASAP7_75t_)(L|R|SL)$} [[$inst getMaster] getName] -> base flavour]} {
            continue
        }
        set kept $base$flavour
        set best_master $kept
        set touch [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        foreach other {L R SL} {
            if {$other eq $flavour} {
                continue
            }
            $inst swapMaster [[ord::get_db] findMaster $base$other]
            set spread [tile_pin_spread $pins]
            if {$spread < $best - 0.5} {
                set best_master $base$other
                set best $spread
            }
        }
        $inst swapMaster [[ord::get_db] findMaster $best_master]
        $inst setDoNotTouch $touch
        if {$best_master ne $kept} {
            incr swapped
        }
    }
    puts [format "clock trim, %s: %d of %d trunk cells took another flavour, tile pins %.1f ps apart before and %.1f ps after" \
        $stage $swapped [llength $cells] $before $best]
}

# FINE TRIM

# Whole delay cells leave a branch up to half a cell, about 10 ps, from its
# tile, and a tile's port registers spread over some 14 ps, so a boundary pair
# could stand past 20 ps. The cell of each chain nearest its group then takes
# the threshold flavour that brings the branch nearest its tile at the worse
# of SS and FF, a step of a few ps. Each leaf buffer below the group driver
# does the same for its own registers, since one leaf of tile 3's index slice
# stood 14 ps after another and put a boundary pair 20.4 ps apart. The
# flavours share one footprint, so the routes stay as they are. Before
# detailed routing a leaf may also take another size: the tree builder gave
# one leaf of ten broadcast registers a BUFx24, 12 ps later at SS than its
# group in the fastest flavour, and legalization follows the trim there.
proc trim_clock_branches {stage estimate {resize 0}} {
    global clock_trim_cells clock_buffers
    uplevel #0 $estimate
    lassign [tile_columns] tiles edges
    trim_trunk $stage $tiles
    set targets [tile_targets $tiles]
    set fast_targets [tile_targets $tiles ff]
    set misses_before {}
    set misses_after {}
    set swapped 0
    set leaf_before {}
    set leaf_after {}
    set leaves_swapped 0
    set block [ord::get_db_block]
    foreach branch [clock_branches] {
        lassign $branch name column head chain registers
        if {![regexp {^clock_group_(north_index_slice|north_broadcast|south_drain_capture)_} $name] || ![llength $chain]} {
            continue
        }
        if {[string match clock_group_*_broadcast_* $name]} {
            set target [broadcast_target $targets]
            set fast_target [broadcast_target $fast_targets]
        } else {
            set target [lindex $targets $column]
            set fast_target [lindex $fast_targets $column]
        }
        set target [expr {$target + [port_clock_offset $name ss]}]
        set fast_target [expr {$fast_target + [port_clock_offset $name ff]}]
        set probe [lindex $registers 0]
        set gap [expr {$target - [mean_arrival $registers ss clk]}]
        set fast_gap [expr {$fast_target - [mean_arrival $registers ff clk]}]
        set arrival [mean_arrival [list $probe] ss clk]
        set fast_arrival [mean_arrival [list $probe] ff clk]
        set cell [lindex $chain 0]
        set kept [[$cell getMaster] getName]
        set best_master $kept
        set best [expr {max(abs($gap), abs($fast_gap))}]
        lappend misses_before $best
        $cell setDoNotTouch 0
        foreach master $clock_trim_cells {
            if {$master eq $kept} {
                continue
            }
            $cell swapMaster [[ord::get_db] findMaster $master]
            set moved [expr {[mean_arrival [list $probe] ss clk] - $arrival}]
            set fast_moved [expr {[mean_arrival [list $probe] ff clk] - $fast_arrival}]
            set miss [expr {max(abs($gap - $moved), abs($fast_gap - $fast_moved))}]
            if {$miss < $best - 0.5} {
                set best_master $master
                set best $miss
            }
        }
        $cell swapMaster [[ord::get_db] findMaster $best_master]
        $cell setDoNotTouch 1
        lappend misses_after $best
        if {$best_master ne $kept} {
            incr swapped
        }

        # Leaves of the branch
        set leaves [dict create]
        foreach register $registers {
            set driver [net_driver [$block findNet [get_full_name [get_nets -of_objects $register]]]]
            if {$driver ne "NULL" && [[$driver getInst] getName] ne $name} {
                dict lappend leaves [[$driver getInst] getName] $register
            }
        }
        dict for {leaf pins} $leaves {
            set inst [$block findInst $leaf]
            if {![regexp {^(BUF\w+_ASAP7_75t_)(L|R|SL)$} [[$inst getMaster] getName] -> base flavour]} {
                continue
            }
            set gap [expr {$target - [mean_arrival $pins ss clk]}]
            set fast_gap [expr {$fast_target - [mean_arrival $pins ff clk]}]
            set probe [list [lindex $pins 0]]
            set arrival [mean_arrival $probe ss clk]
            set fast_arrival [mean_arrival $probe ff clk]
            set kept [[$inst getMaster] getName]
            set best_master $kept
            set best [expr {max(abs($gap), abs($fast_gap))}]
            lappend leaf_before $best
            set touch [$inst isDoNotTouch]
            $inst setDoNotTouch 0
            set bases [expr {$resize ? [lmap buffer $clock_buffers {regsub {[^_]+$} $buffer {}}] : [list $base]}]
            foreach size $bases {
                foreach other {L R SL} {
                    if {"$size$other" eq $kept} {
                        continue
                    }
                    $inst swapMaster [[ord::get_db] findMaster $size$other]
                    set moved [expr {[mean_arrival $probe ss clk] - $arrival}]
                    set fast_moved [expr {[mean_arrival $probe ff clk] - $fast_arrival}]
                    set miss [expr {max(abs($gap - $moved), abs($fast_gap - $fast_moved))}]
                    if {$miss < $best - 0.5} {
                        set best_master $size$other
                        set best $miss
                    }
                }
            }
            $inst swapMaster [[ord::get_db] findMaster $best_master]
            $inst setDoNotTouch $touch
            lappend leaf_after $best
            if {$best_master ne $kept} {
                incr leaves_swapped
            }
        }
    }
    if {[llength $misses_before]} {
        puts [format "clock trim, %s: %d of %d branches took another flavour, worst miss %.1f ps before and %.1f ps after" \
            $stage $swapped [llength $misses_before] [tcl::mathfunc::max {*}$misses_before] [tcl::mathfunc::max {*}$misses_after]]
    }
    if {[llength $leaf_before]} {
        puts [format "clock trim, %s: %d of %d leaf buffers took another flavour, worst miss %.1f ps before and %.1f ps after" \
            $stage $leaves_swapped [llength $leaf_before] [tcl::mathfunc::max {*}$leaf_before] [tcl::mathfunc::max {*}$leaf_after]]
    }
}
