# Placement and repair leave some cells between the bands, over the tiles or
# in the channels where no rows are, and legalization would drop each into
# the nearest free site, often in the wrong band. Gates outside the band
# regions also settle between loads in both bands and pay twice for the
# climb. Each such cell goes to the edge of the band where most of the pins
# that it connects to lie, unless it stands in that band already. Buffers
# and inverters count as wire, so a repeater chain follows its two ends,
# unless they are kept, as the planted crossings are.
proc is_repeater {inst} {
    return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# Heights of the pins behind a net, seen through repeaters, leaving out the
# cell that asks.
proc far_pins {net from seen_name} {
    upvar $seen_name seen
    set heights {}
    if {[dict exists $seen [$net getName]] || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > 200} {
        return {}
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {$inst eq $from} {
            continue
        }
        if {[is_repeater $inst] && ![$inst isFixed] && ![$inst isDoNotTouch]} {
            set through [expr {[$iterm isOutputSignal] ? "A" : "Y"}]
            set next [[$inst findITerm $through] getNet]
            if {$next ne "NULL"} {
                lappend heights {*}[far_pins $next $inst seen]
            }
            continue
        }
        set box [$iterm getBBox]
        lappend heights [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    foreach bterm [$net getBTerms] {
        lappend heights [lindex [$bterm getFirstPinLocation] 2]
    }
    return $heights
}

# Middle of the tile row, lowest row of the north band and highest row of the
# south band, in database units.
proc band_edges {} {
    set block [ord::get_db_block]
    set tile_low {}
    set tile_high {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "BLOCK"} {
            lappend tile_low [[$inst getBBox] yMin]
            lappend tile_high [[$inst getBBox] yMax]
        }
    }
    set tile_low [tcl::mathfunc::min {*}$tile_low]
    set tile_high [tcl::mathfunc::max {*}$tile_high]
    set north_edge {}
    set south_edge {}
    foreach row [$block getRows] {
        set y [[$row getBBox] yMin]
        if {$y >= $tile_high} {
            lappend north_edge $y
        } elseif {$y < $tile_low} {
            lappend south_edge $y
        }
    }
    return [list [expr {($tile_low + $tile_high) / 2}] \
                [tcl::mathfunc::min {*}$north_edge] [tcl::mathfunc::max {*}$south_edge]]
}

# Cells that settle_band_hops placed keep their band.
set settled_cells {}

proc move_into_bands {} {
    set block [ord::get_db_block]
    lassign [band_edges] middle north_edge south_edge

    set moved 0
    foreach inst [$block getInsts] {
        if {[$inst isFixed] || [[$inst getMaster] getType] ne "CORE"
            || [dict exists $::settled_cells [$inst getName]]} {
            continue
        }
        set y [[$inst getBBox] yMin]
        set between [expr {$y > $south_edge && $y < $north_edge}]
        if {!$between && [$inst getGroup] ne "NULL"} {
            continue
        }
        set votes 0
        set seen {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                continue
            }
            foreach height [far_pins $net $inst seen] {
                incr votes [expr {$height > $middle ? 1 : -1}]
            }
        }

        # A tie leaves a cell in its band, and sends one between the bands
        # to the nearer edge.
        if {$votes == 0} {
            if {!$between} {
                continue
            }
            set votes [expr {$y - $south_edge < $north_edge - $y ? -1 : 1}]
        }
        if {$votes > 0 && $y >= $north_edge || $votes < 0 && $y <= $south_edge} {
            continue
        }
        $inst setLocation [[$inst getBBox] xMin] [expr {$votes > 0 ? $north_edge : $south_edge}]
        incr moved
    }
    puts "moved $moved cells to the edge of their band"
}

# Gates that share nets vote one another into a band, whatever their
# timing. A path that leaves one band, passes gates in the other and comes
# back crosses the tile row twice in a cycle, as the drain collector's pop
# through the credit gates did. The free cells of such a detour go to the
# edge of the band that the path starts and ends in, unless other failing
# paths want them where they are. They leave the region that they had
# joined, and join the one they land in before legalization.
proc settle_band_hops {paths} {
    set block [ord::get_db_block]
    lassign [band_edges] middle north_edge south_edge

    set wanted {}
    foreach path [find_timing_paths -path_delay max -group_path_count $paths -endpoint_path_count 1 -slack_max 0] {
        set cells {}
        set bands {}
        foreach point [get_property $path points] {
            set inst [$block findInst [lindex [split [get_full_name [get_property $point pin]] /] 0]]
            if {$inst eq "NULL" || [lindex $cells end] eq $inst} {
                continue
            }
            lappend cells $inst
            if {[[$inst getMaster] getType] eq "BLOCK"} {
                lappend bands tile
            } else {
                lappend bands [expr {[lindex [$inst getLocation] 1] > $middle ? "north" : "south"}]
            }
        }

        set first 0
        for {set index 1} {$index <= [llength $cells]} {incr index} {
            if {$index < [llength $cells] && [lindex $bands $index] eq [lindex $bands $first]} {
                continue
            }
            set before [lindex $bands [expr {$first - 1}]]
            set after [lindex $bands $index]
            if {$first > 0 && $before eq $after && $before ne "tile" && [lindex $bands $first] ne "tile"} {
                foreach inst [lrange $cells $first [expr {$index - 1}]] {
                    if {![$inst isFixed] && [$inst findITerm CLK] eq "NULL"} {
                        dict lappend wanted [$inst getName] $before
                    }
                }
            }
            set first $index
        }
    }

    set moved 0
    dict for {name bands} $wanted {
        set bands [lsort -unique $bands]
        if {[llength $bands] != 1} {
            continue
        }
        set inst [$block findInst $name]
        set group [$inst getGroup]
        if {$group ne "NULL"} {
            $group removeInst $inst
        }
        $inst setLocation [[$inst getBBox] xMin] [expr {$bands eq "north" ? $north_edge : $south_edge}]
        dict set ::settled_cells $name 1
        incr moved
    }
    puts "moved $moved cells of band detours to the band of their path"
}

# Cells that the steps add (port, repair, hold and clock buffers) belong to no
# group, and the legalizer keeps every region's rows for its own members, so
# it pushed such a cell out of the region it stood in, up to 250 um away.
# Before each legalization a new cell joins the region under its centre.
# Joining repair's gates to their cones' region instead moved them after
# the last repair, and left 390 pins over the slew limit at SS.
proc join_regions {} {
    set block [ord::get_db_block]
    set boxes {}
    foreach region [$block getRegions] {
        set groups [$region getGroups]
        if {[llength $groups] == 0} {
            continue
        }
        foreach box [$region getBoundaries] {
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [lindex $groups 0]]
        }
    }
    set joined 0
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] getType] ne "CORE"} {
            continue
        }
        set cell [$inst getBBox]
        set x [expr {([$cell xMin] + [$cell xMax]) / 2}]
        set y [expr {([$cell yMin] + [$cell yMax]) / 2}]
        foreach box $boxes {
            lassign $box x0 y0 x1 y1 group
            if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
                $group addInst $inst
                incr joined
                break
            }
        }
    }
    puts "joined $joined new cells to the region they stand in"
}

# The logic between registers has no name to go by, and left free the placer
# spread it over both bands. A gate joins a region when every grouped
# register that its fan-out cone reaches lies in that one region, or, where
# it feeds none, every one in its fan-in cone. Nets wider than a FIFO's
# select (resets, scan enable, clocks) carry no membership. Gates that feed
# several regions stay free, and placement keeps them in a band of their own.
# Returns the gates that joined, by region.
proc is_gate {inst} {
    return [expr {[$inst getGroup] eq "NULL" && [[$inst getMaster] getType] eq "CORE"
                  && [$inst findITerm CLK] eq "NULL"}]
}

# A tile pin counts as a register of the region at its edge: the index
# slice above the tile or the drain capture below it.
proc edge_of {iterm tile_middle} {
    regexp {g_tile\\?\[(\d)\\?\]} [[$iterm getInst] getName] -> t
    return [expr {[[$iterm getBBox] yMin] > $tile_middle ? "index_slice_$t" : "drain_capture_$t"}]
}

proc reach {cones_name inst group} {
    upvar $cones_name cones
    if {[dict exists $cones $inst] && $group in [dict get $cones $inst]} {
        return 0
    }
    dict lappend cones $inst $group
    return 1
}

proc group_name {iterm tile_middle} {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        return [edge_of $iterm $tile_middle]
    }
    set group [$inst getGroup]
    return [expr {$group eq "NULL" ? "NULL" : [$group getName]}]
}

proc join_cones {} {
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "BLOCK"} {
            set tile_middle [expr {([[$inst getBBox] yMin] + [[$inst getBBox] yMax]) / 2}]
        }
    }

    set links {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL" || [$net getITermCount] > 200} {
            continue
        }
        set driver NULL
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } else {
                lappend loads $iterm
            }
        }
        if {$driver ne "NULL" && [llength $loads]} {
            lappend links [list $driver $loads]
        }
    }

    set fan_in {}
    set fan_out {}
    for {set pass 0} {$pass < 40} {incr pass} {
        set changed 0
        foreach link $links {
            lassign $link driver_pin load_pins
            set driver [$driver_pin getInst]
            set driver_group [group_name $driver_pin $tile_middle]
            foreach load_pin $load_pins {
                set load [$load_pin getInst]
                set load_group [group_name $load_pin $tile_middle]
                if {[is_gate $driver]} {
                    if {$load_group ne "NULL"} {
                        incr changed [reach fan_out $driver $load_group]
                    } elseif {[dict exists $fan_out $load]} {
                        foreach group [dict get $fan_out $load] {
                            incr changed [reach fan_out $driver $group]
                        }
                    }
                }
                if {[is_gate $load]} {
                    if {$driver_group ne "NULL"} {
                        incr changed [reach fan_in $load $driver_group]
                    } elseif {[dict exists $fan_in $driver]} {
                        foreach group [dict get $fan_in $driver] {
                            incr changed [reach fan_in $load $group]
                        }
                    }
                }
            }
        }
        if {$changed == 0} {
            break
        }
    }

    set group_of {}
    foreach group [$block getGroups] {
        dict set group_of [$group getName] $group
    }
    set joined {}
    foreach inst [$block getInsts] {
        if {![is_gate $inst]} {
            continue
        }
        if {[dict exists $fan_out $inst]} {
            set reached [dict get $fan_out $inst]
        } elseif {[dict exists $fan_in $inst]} {
            set reached [dict get $fan_in $inst]
        } else {
            continue
        }
        if {[llength $reached] == 1} {
            [dict get $group_of $reached] addInst $inst
            dict incr joined $reached
        }
    }
    return $joined
}
