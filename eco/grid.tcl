# GRID SHAPES

# Plain shapes of a supply net on one layer, as {xMin yMin xMax yMax}
proc supply_shapes {net layer} {
    set shapes {}
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
                lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return $shapes
}

# The via that the grid already uses between two layers where a strap of
# width dx crosses one of height dy
proc grid_via {net bottom top dx dy} {
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] || [$box getDX] != $dx || [$box getDY] != $dy} {
                continue
            }
            set via [$box getBlockVia]
            if {$via ne "NULL" && [[$via getBottomLayer] getName] eq $bottom && [[$via getTopLayer] getName] eq $top} {
                return $via
            }
        }
    }
    error "no $bottom to $top via of $dx by $dy on [$net getName]"
}

# A via array of the grid's own cut, pitch and enclosures, with as many rows
# and columns as fit a crossing of dx by dy
proc crossing_via {block template dx dy} {
    set params [$template getViaParams]
    set cut_x [$params getXCutSize]
    set cut_y [$params getYCutSize]
    set columns [expr {($dx - 2 * max([$params getXBottomEnclosure], [$params getXTopEnclosure]) - $cut_x) \
        / ($cut_x + [$params getXCutSpacing]) + 1}]
    set rows [expr {($dy - 2 * max([$params getYBottomEnclosure], [$params getYTopEnclosure]) - $cut_y) \
        / ($cut_y + [$params getYCutSpacing]) + 1}]
    set name "[$template getName]_${dx}_${dy}"
    set via [$block findVia $name]
    if {$via ne "NULL"} {
        return $via
    }
    $params setNumCutCols $columns
    $params setNumCutRows $rows
    set via [odb::dbVia_create $block $name]
    $via setViaParams $params
    return $via
}

# SIGNAL WIRES IN THE WAY

# Every signal and clock net with a wire or via on a layer of the new shapes
# closer than that layer's spacing for the new shape. Shapes are
# {layer xMin yMin xMax yMax}.
proc displaced_nets {block shapes} {
    set tech [$block getTech]
    set zones [dict create]
    foreach shape $shapes {
        lassign $shape name x0 y0 x1 y1
        set layer [$tech findLayer $name]
        set width [expr {min($x1 - $x0, $y1 - $y0)}]
        set length [expr {max($x1 - $x0, $y1 - $y0)}]
        set space [expr {[$layer getType] eq "ROUTING" ? [$layer getSpacing $width $length] : [$layer getSpacing]}]
        dict lappend zones $name [list [expr {$x0 - $space}] [expr {$y0 - $space}] [expr {$x1 + $space}] [expr {$y1 + $space}]]
    }

    set displaced {}
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    foreach net [$block getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] eq "NULL"} {
            continue
        }
        set hit 0
        $paths begin [$net getWire]
        while {!$hit && [$paths getNextPath $path]} {
            while {!$hit && [$paths getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getVia]
                    }
                    set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
                } else {
                    set layers [list [[$shape getTechLayer] getName]]
                }
                foreach name $layers {
                    foreach zone [expr {[dict exists $zones $name] ? [dict get $zones $name] : {}}] {
                        lassign $zone x0 y0 x1 y1
                        if {[$shape xMax] > $x0 && [$shape xMin] < $x1 && [$shape yMax] > $y0 && [$shape yMin] < $y1} {
                            set hit 1
                        }
                    }
                }
            }
        }
        if {$hit} {
            lappend displaced $net
        }
    }
    return $displaced
}

# The metal of a new via counts where it leaves the straps that it joins,
# which are given as {layer xMin yMin xMax yMax}.
proc via_shapes {via x y straps} {
    set shapes {}
    foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {[$layer getType] ne "ROUTING"} {
            continue
        }
        set shape [list [$layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        set covered 0
        foreach strap $straps {
            lassign $strap name x0 y0 x1 y1
            if {$name eq [lindex $shape 0] && [lindex $shape 1] >= $x0 && [lindex $shape 2] >= $y0 \
                    && [lindex $shape 3] <= $x1 && [lindex $shape 4] <= $y1} {
                set covered 1
            }
        }
        if {!$covered} {
            lappend shapes $shape
        }
    }
    return $shapes
}

# NETLIST

# Names of the fill masters, which the routed netlist leaves out as the
# release's does
proc fill_masters {patterns} {
    set names {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            foreach pattern $patterns {
                if {[string match $pattern [$master getName]]} {
                    lappend names [$master getName]
                }
            }
        }
    }
    return $names
}

# Wires of the given nets on one layer, as {xMin yMin xMax yMax}
proc net_wires {nets layer} {
    set wires {}
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    foreach net $nets {
        if {[$net getWire] eq "NULL"} {
            continue
        }
        $paths begin [$net getWire]
        while {[$paths getNextPath $path]} {
            while {[$paths getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                if {![$shape isVia] && [[$shape getTechLayer] getName] eq $layer} {
                    lappend wires [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                }
            }
        }
    }
    return $wires
}

# Pieces of the span x0 to x1 left between the given intervals, each at
# least as long as min_length
proc span_pieces {x0 x1 cuts min_length} {
    set pieces {}
    set start $x0
    foreach cut [lsort -integer -index 0 $cuts] {
        lassign $cut c0 c1
        if {$c0 - $start >= $min_length} {
            lappend pieces [list $start [expr {min($c0, $x1)}]]
        }
        set start [expr {max($start, $c1)}]
    }
    if {$x1 - $start >= $min_length} {
        lappend pieces [list $start $x1]
    }
    return $pieces
}
