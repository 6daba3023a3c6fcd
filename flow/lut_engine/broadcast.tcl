# The table bus and the index sideband go from one register at the centre of
# the north band to the same pin of all eight tiles. Placement and repair
# buffered them as chains that wander along the band, up to 470 ps to tile 0
# at SS, and a new draw of placement gave other chains. Each such signal gets
# a trunk instead: one buffer above each tile, chained from the centre to
# the west and to the east end, that drives its tile's pin and the next
# buffer. The trunk nets are kept as built, so repair only sizes their
# buffers, while the root's own net stays free for its other loads.

proc is_plain_buffer {inst} {
    return [expr {[regexp {^BUF} [[$inst getMaster] getName]] && ![$inst isFixed]}]
}

proc net_driver_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Net of the gate that drives a tile pin, seen back through buffers.
proc root_net {net} {
    while {1} {
        set driver [net_driver_iterm $net]
        if {$driver eq "NULL" || ![is_plain_buffer [$driver getInst]]} {
            return $net
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
}

# Buffers behind a root net, and the pins that they and the root drive.
proc buffer_tree {root} {
    set buffers {}
    set leaves {}
    set nets [list $root]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_plain_buffer $inst] && [[$inst getMaster] getType] eq "CORE"} {
                lappend buffers $inst
                lappend nets [[$inst findITerm Y] getNet]
            } else {
                lappend leaves $iterm
            }
        }
    }
    return [list $buffers $leaves]
}

proc iterm_x {iterm} {
    set box [$iterm getBBox]
    return [expr {([$box xMin] + [$box xMax]) / 2}]
}

proc build_broadcast_trunks {master} {
    set block [ord::get_db_block]
    lassign [band_edges] middle north_edge south_edge
    set tiles [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} \
        [lmap inst [$block getInsts] {expr {[[$inst getMaster] getType] eq "BLOCK" ? $inst : [continue]}}]]
    set buffer_master [[ord::get_db] findMaster $master]

    set trunks 0
    set removed 0
    foreach mterm [[[lindex $tiles 0] getMaster] getMTerms] {
        set pin [$mterm getName]
        if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ne "SIGNAL"} {
            continue
        }

        # Every tile pin of this name must trace back to one root
        set roots {}
        foreach tile $tiles {
            set net [[$tile findITerm $pin] getNet]
            if {$net eq "NULL"} {
                break
            }
            lappend roots [root_net $net]
        }
        if {[llength $roots] != [llength $tiles] || [llength [lsort -unique $roots]] != 1} {
            continue
        }
        set root [lindex $roots 0]
        set driver [net_driver_iterm $root]
        if {$driver eq "NULL"} {
            continue
        }

        # Old buffers out
        lassign [buffer_tree $root] buffers leaves
        foreach leaf $leaves {
            $leaf disconnect
        }
        foreach buffer $buffers {
            set output [[$buffer findITerm Y] getNet]
            foreach iterm [$buffer getITerms] {
                $iterm disconnect
            }
            odb::dbInst_destroy $buffer
            if {$output ne "NULL" && [$output getITermCount] == 0 && [$output getBTermCount] == 0} {
                odb::dbNet_destroy $output
            }
            incr removed
        }

        # One tap above each tile, chained outwards from the root
        set root_x [iterm_x $driver]
        set tap_of {}
        set name [regsub -all {[^A-Za-z0-9]+} $pin _]
        foreach side {west east} {
            set previous $root
            set order [expr {$side eq "west" ? [lreverse $tiles] : $tiles}]
            foreach tile $order {
                set tile_pin [$tile findITerm $pin]
                set x [iterm_x $tile_pin]
                if {$side eq "west" && $x >= $root_x || $side eq "east" && $x < $root_x} {
                    continue
                }
                regexp {g_tile\\?\[(\d)} [$tile getName] -> index
                set cell [odb::dbInst_create $block $buffer_master broadcast_${name}_$index]
                set net [odb::dbNet_create $block broadcast_${name}_${index}_net]
                [$cell findITerm A] connect $previous
                [$cell findITerm Y] connect $net
                $cell setLocation [expr {$x - [[$cell getBBox] getDX] / 2}] $north_edge
                $cell setPlacementStatus PLACED
                dict set tap_of $tile $net
                set previous $net
            }
        }

        # Tile pins hang on their taps, and other loads, such as the scan
        # input after the root register, stay on the root net for repair
        foreach leaf $leaves {
            set inst [$leaf getInst]
            set tap [expr {[[$inst getMaster] getType] eq "BLOCK" ? [dict get $tap_of $inst] : $root}]
            $leaf connect $tap
        }
        dict for {tile net} $tap_of {
            $net setDoNotTouch 1
        }
        incr trunks
    }
    puts "built $trunks broadcast trunks, removed $removed buffers"
}
