# Nets between the north and south bands cross the tile row, 161 um with no
# row to stand on. Each gets a driver at the edge of its own band and
# a receiver at the edge of the far band, both above or below one channel,
# so the crossing is one planned span of wire between two known cells.

# Height of a pin's centre, in database units
proc pin_height {iterm} {
    set box [$iterm getBBox]
    return [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc pin_x {iterm} {
    set box [$iterm getBBox]
    return [expr {([$box xMin] + [$box xMax]) / 2}]
}

# Signal nets with pins on both sides of the tile row's middle: the net, its
# driver and the loads on the driver's side and on the far side. An input
# port's side is that of its pin. Output ports have their own buffers.
proc crossing_nets {} {
    set block [ord::get_db_block]
    set middle [lindex [band_edges] 0]
    set crossings {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL" || [reaches_clock_pin $net]} {
            continue
        }
        set driver NULL
        set loads {}
        foreach iterm [$net getITerms] {
            set north [expr {[pin_height $iterm] > $middle}]
            if {[$iterm isOutputSignal]} {
                set driver $iterm
                set driver_north $north
            } elseif {[$iterm isInputSignal]} {
                lappend loads [list $iterm $north]
            }
        }
        set port_north {}
        foreach bterm [$net getBTerms] {
            lappend port_north [expr {[lindex [$bterm getFirstPinLocation] 2] > $middle}]
        }
        if {$driver eq "NULL"} {
            # Input port: its pin drives the net
            if {[llength $port_north] != 1} {
                continue
            }
            set driver_north [lindex $port_north 0]
        }
        set near {}
        set far {}
        foreach load $loads {
            lassign $load iterm north
            if {$north == $driver_north} {
                lappend near $iterm
            } else {
                lappend far $iterm
            }
        }
        if {[llength $far]} {
            lappend crossings [list $net $driver $near $far $driver_north]
        }
    }
    return $crossings
}

# Clock nets carry no CLOCK type until the tree is built, so a net that
# reaches a clock pin is known by that pin.
proc reaches_clock_pin {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {CLK clk}} {
            return 1
        }
    }
    return 0
}

# Cells whose band is given: registers, clock gates, latches, the tiles, the
# port buffers and the scan chains' own cells.
proc is_anchor {inst} {
    set master [$inst getMaster]
    return [expr {[$master getType] eq "BLOCK" || [$inst findITerm CLK] ne "NULL" || [$inst isFixed]
                  || [regexp {^(input|output)\d+$|^scan_(chain_end|lockup)} [$inst getName]]}]
}

# A crossing may leave a register straight or through the inverter that
# follows a QN output.
proc is_launch {inst} {
    if {[is_anchor $inst]} {
        return 1
    }
    if {![regexp {^(INV|BUF)} [[$inst getMaster] getName]]} {
        return 0
    }
    set input [[$inst findITerm A] getNet]
    if {$input eq "NULL"} {
        return 0
    }
    if {[$input getBTermCount] > 0} {
        return 1
    }
    foreach iterm [$input getITerms] {
        if {[$iterm isOutputSignal]} {
            return [is_anchor [$iterm getInst]]
        }
    }
    return 0
}

# PREPARING THE CROSSINGS

# Buffers that placement's repair left on a crossing would make it a chain
# that crosses the row at every hop. They are taken out, and repair buffers
# each side again once the span is planted.
proc dissolve_buffer {inst} {
    set block [ord::get_db_block]
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    if {$input eq "NULL" || $output eq "NULL" || [$output getBTermCount] > 0 || [$output isDoNotTouch]} {
        return 0
    }
    set loads [lmap iterm [$output getITerms] {expr {[$iterm getInst] eq $inst ? [continue] : $iterm}}]
    foreach iterm [$inst getITerms] {
        $iterm disconnect
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $input
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    return 1
}

proc dissolve_crossing_buffers {} {
    set block [ord::get_db_block]
    set removed 0
    for {set pass 0} {$pass < 20} {incr pass} {
        set names {}
        foreach crossing [crossing_nets] {
            lassign $crossing net driver near far driver_north
            set cells [lmap iterm $far {$iterm getInst}]
            if {$driver ne "NULL"} {
                lappend cells [$driver getInst]
            }
            foreach inst $cells {
                if {[is_plain_buffer $inst] && ![is_anchor $inst] && ![$inst isDoNotTouch]} {
                    lappend names [$inst getName]
                }
            }
        }
        set changed 0
        foreach name [lsort -unique $names] {
            set inst [$block findInst $name]
            if {$inst ne "NULL"} {
                incr changed [dissolve_buffer $inst]
            }
        }
        incr removed $changed
        if {$changed == 0} {
            break
        }
    }
    return $removed
}

# A gate takes the band of the registers that it feeds, or where those give
# no answer, of the registers that feed it, found through up to six levels of
# other gates, so that logic placed in the wrong band does not cross the row
# twice. A register's own load and reset gates thus stand beside it. Wide
# nets (resets, scan enable) are not followed.
proc home_band {inst middle} {
    foreach forward {1 0} {
        set votes 0
        set seen [dict create $inst 1]
        set front [list $inst]
        for {set level 0} {$level < 6 && [llength $front]} {incr level} {
            set next {}
            foreach cell $front {
                foreach iterm [$cell getITerms] {
                    set net [$iterm getNet]
                    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > 200
                        || ($forward ? ![$iterm isOutputSignal] : ![$iterm isInputSignal])} {
                        continue
                    }
                    foreach other [$net getITerms] {
                        if {$forward ? ![$other isInputSignal] : ![$other isOutputSignal]} {
                            continue
                        }
                        set neighbour [$other getInst]
                        if {[dict exists $seen $neighbour]} {
                            continue
                        }
                        dict set seen $neighbour 1
                        if {[is_anchor $neighbour]} {
                            incr votes [expr {[pin_height $other] > $middle ? 1 : -1}]
                        } else {
                            lappend next $neighbour
                        }
                    }
                    foreach bterm [$net getBTerms] {
                        incr votes [expr {[lindex [$bterm getFirstPinLocation] 2] > $middle ? 1 : -1}]
                    }
                }
            }
            set front $next
        }
        if {$votes != 0} {
            return $votes
        }
    }
    return 0
}

proc move_crossing_gates {} {
    lassign [band_edges] middle north_edge south_edge
    set moved 0
    foreach crossing [crossing_nets] {
        lassign $crossing net driver near far driver_north
        if {[reaches_clock_pin $net]} {
            continue
        }
        set cells [lmap iterm $far {$iterm getInst}]
        if {$driver ne "NULL"} {
            lappend cells [$driver getInst]
        }
        foreach inst [lsort -unique $cells] {
            if {[is_anchor $inst] || [$inst isDoNotTouch] || [dict exists $::settled_cells [$inst getName]]} {
                continue
            }
            set votes [home_band $inst $middle]
            set north [expr {[lindex [$inst getLocation] 1] > $middle}]
            if {$votes > 0 && !$north || $votes < 0 && $north} {
                $inst setLocation [lindex [$inst getLocation] 0] [expr {$votes > 0 ? $north_edge : $south_edge}]
                dict set ::settled_cells [$inst getName] 1
                incr moved
            }
        }
    }
    return $moved
}

# A gate whose loads lie in both bands, such as a term that synthesis shared
# between the sequencer and the drain collector, gets a copy in the far band
# for its far loads, so that the crossing moves back to its inputs. An input
# that an earlier copy drives takes that copy's original instead where the
# original stands in the band of the new copy, or a chain of shared gates
# (the reset's inverters) would cross the row once for each copy.
set crossing_copies 0
set crossing_originals {}

proc clone_crossing_gates {} {
    set block [ord::get_db_block]
    lassign [band_edges] middle north_edge south_edge
    set cloned 0
    foreach crossing [crossing_nets] {
        lassign $crossing net driver near far driver_north
        if {$driver eq "NULL" || [$net isDoNotTouch]} {
            continue
        }
        set inst [$driver getInst]
        if {[is_launch $inst] || [$inst isDoNotTouch] || [[$inst getMaster] getType] ne "CORE"} {
            continue
        }
        set copy [odb::dbInst_create $block [$inst getMaster] crossing_copy[incr ::crossing_copies]]
        dict set ::crossing_originals [$copy getName] [$inst getName]
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                [$copy findITerm [[$iterm getMTerm] getName]] connect [same_band_source [$iterm getNet] [expr {!$driver_north}] $middle]
            }
        }
        set output [odb::dbNet_create $block [$copy getName]_net]
        [$copy findITerm [[$driver getMTerm] getName]] connect $output
        foreach iterm $far {
            $iterm disconnect
            $iterm connect $output
        }
        $copy setLocation [lindex [$inst getLocation] 0] [expr {$driver_north ? $south_edge : $north_edge}]
        $copy setPlacementStatus PLACED
        dict set ::settled_cells [$copy getName] 1
        incr cloned
    }
    return $cloned
}

# The net that carries the same signal as net from a driver in the given
# band: the output of the original of the copy that drives net, where that
# original stands there, else net itself.
proc same_band_source {net north middle} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set name [[$iterm getInst] getName]
        if {![dict exists $::crossing_originals $name]} {
            return $net
        }
        set original [[ord::get_db_block] findInst [dict get $::crossing_originals $name]]
        if {$original eq "NULL" || ([lindex [$original getLocation] 1] > $middle) != $north} {
            return $net
        }
        set output [[$original findITerm [[$iterm getMTerm] getName]] getNet]
        return [expr {$output eq "NULL" ? $net : $output}]
    }
    return $net
}

# Middle of the column nearest the run from the driver to its far loads: a
# channel between tiles or the margin beyond the outer tiles.
proc crossing_column {driver_x far_x} {
    lassign [tile_columns] tiles edges
    set block [ord::get_db_block]
    set first [[lindex $tiles 0] getBBox]
    set last [[lindex $tiles end] getBBox]
    set columns [list [expr {[$first xMin] / 2}] {*}$edges \
        [expr {([$last xMax] + [[$block getDieArea] xMax]) / 2}]]
    set low [expr {min($driver_x, $far_x)}]
    set high [expr {max($driver_x, $far_x)}]
    set best {}
    foreach x $columns {
        set cost [expr {max(0, $low - $x) + max(0, $x - $high) + abs($x - $far_x) * 1e-3}]
        if {$best eq {} || $cost < [lindex $best 0]} {
            set best [list $cost $x]
        }
    }
    return [lindex $best 1]
}

# PLANNED CROSSINGS

# Only a net that leaves a register, a tile pin or a port is planted, since
# a gate on the crossing would stand in the wrong band. The receiver takes
# every far load and the driver takes the receiver alone, so the span between
# them carries nothing else. Both are kept from repair, which would size them
# or take them out, and the span's net from buffering, since no repeater can
# stand over the tiles. They are fixed once legalized.
proc plant_crossings {driver_cell receiver_cell} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    lassign [band_edges] middle north_edge south_edge
    set planted {}

    # Which nets leave a register is decided before any is planted, since a
    # receiver placed on a net makes its loads look like gates.
    set chosen {}
    foreach crossing [crossing_nets] {
        lassign $crossing net driver near far driver_north
        if {[$net isDoNotTouch] || ($driver ne "NULL" && ![is_launch [$driver getInst]])} {
            continue
        }
        lappend chosen $crossing
    }
    foreach crossing $chosen {
        lassign $crossing net driver near far driver_north
        set far [lmap iterm $far {expr {[[$iterm getInst] isDoNotTouch] ? [continue] : $iterm}}]
        if {[llength $far] == 0} {
            continue
        }
        if {$driver ne "NULL"} {
            set driver_x [pin_x $driver]
        } else {
            set driver_x [lindex [[lindex [$net getBTerms] 0] getFirstPinLocation] 1]
        }
        set far_x [expr {[tcl::mathop::+ {*}[lmap iterm $far {pin_x $iterm}]] / [llength $far]}]
        set x [expr {[crossing_column $driver_x $far_x] / double($dbu)}]
        set near_y [expr {($driver_north ? $north_edge : $south_edge) / double($dbu)}]
        set far_y [expr {($driver_north ? $south_edge : $north_edge) / double($dbu)}]

        set name [$net getName]
        set far_pins [lmap iterm $far {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
        set receiver [insert_buffer -buffer_cell $receiver_cell -load_pins $far_pins \
            -location [list $x $far_y] -buffer_name crossing_receiver -net_name crossing_far]
        set span_driver [insert_buffer -buffer_cell $driver_cell -load_pins [get_pins [get_full_name $receiver]/A] \
            -location [list $x $near_y] -buffer_name crossing_driver -net_name crossing_span]
        set span [get_nets -of_objects [get_pins [get_full_name $span_driver]/Y]]
        set_dont_touch [list $receiver $span_driver]
        set_dont_touch $span

        # A crossing into scan inputs alone is timed in shift only
        set shift 1
        foreach iterm $far {
            set pin [[$iterm getMTerm] getName]
            if {$pin ne "SI" && ![string match scan_in* $pin]} {
                set shift 0
            }
        }
        lappend planted [list $name [get_full_name $span_driver] [get_full_name $receiver] [get_full_name $span] $shift]
    }
    return $planted
}

# Fixed where legalization put them, so that later moves into the bands
# and repair leave the planned span alone.
proc fix_crossings {planted} {
    set block [ord::get_db_block]
    foreach entry $planted {
        foreach name [lrange $entry 1 2] {
            [$block findInst $name] setPlacementStatus FIRM
        }
    }
}
