# Placement and repair leave some cells between the bands, over the tiles or
# in the channels where no rows are, and legalization would drop each into
# the nearest free site, often in the wrong band. Gates outside the band
# regions also settle between loads in both bands and pay twice for the
# climb. Each such cell goes to the edge of the band where most of the pins
# that it connects to lie, unless it stands in that band already. Buffers
# and inverters count as wire, so a repeater chain follows its two ends.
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
        if {[is_repeater $inst] && ![$inst isFixed]} {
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

proc move_into_bands {} {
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
    set middle [expr {($tile_low + $tile_high) / 2}]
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
    set north_edge [tcl::mathfunc::min {*}$north_edge]
    set south_edge [tcl::mathfunc::max {*}$south_edge]

    set moved 0
    foreach inst [$block getInsts] {
        if {[$inst isFixed] || [[$inst getMaster] getType] ne "CORE"} {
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

# Cells that the steps add (port, repair, hold and clock buffers) belong to no
# group, and the legalizer keeps every region's rows for its own members, so
# it pushed such a cell out of the region it stood in, up to 250 um away.
# Before each legalization a new cell joins the region under its centre.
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
