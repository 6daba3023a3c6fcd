source flow/setup.tcl
source flow/lut_engine/corners.tcl
source eco/grid.tcl

# RELEASED TOP

# The released layout is read from its DEF, so that the tile instances take
# the ECO'd tile's abstract with its new pin segments.
set release $::env(RELEASE_DIR)
set clock_tree_built 1
read_def $release/fill.def
read_sdc $sdc_file
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
read_spef $release/route_eco.spef

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set timing_before [lmap scene {ss ff} {list [sta::worst_slack -max -scene $scene] [sta::worst_slack -min -scene $scene]}]
set new_shapes {}

# M8 BETWEEN THE MESH STRAPS

# Each 3 um gap of the M8 mesh takes one more strap, as wide as the deck's
# spacing to the 2 um straps allows, on the net of the strap below it. Both
# rails then have 3 um of M8 in every 10 um instead of 2, which lowers the
# mesh's east-west resistance by a third. M8 and M9 carry no signal, so
# nothing is routed again for them.
set m8 [$tech findLayer M8]
set mesh {}
foreach name {VDD VSS} {
    foreach shape [supply_shapes [$block findNet $name] M8] {
        lappend mesh [list $name {*}$shape]
    }
}
set mesh [lsort -integer -index 2 $mesh]

# The new straps stop short of the top's M7 clock wires that they would
# cross, since their coupling would slow the branches to the tiles and the
# drain registers by 1 to 2 ps (run of the first ECO, runs/grid_eco.rst).
set clock_keepout [expr {round(0.4 * $dbu)}]
set clock_nets [lmap net [$block getNets] {expr {[$net getSigType] eq "CLOCK" ? $net : [continue]}}]
set clock_wires [net_wires $clock_nets M7]

set m8_straps {}
foreach below [lrange $mesh 0 end-1] above [lrange $mesh 1 end] {
    lassign $below name x0 y0 x1 y1
    set width [expr {$y1 - $y0}]
    set spacing [$m8 getSpacing $width [expr {$x1 - $x0}]]
    set strap_width [expr {[lindex $above 2] - $y1 - 2 * $spacing}]
    if {$strap_width < $spacing} {
        continue
    }
    set strap_y0 [expr {$y1 + $spacing}]
    set strap_y1 [expr {$strap_y0 + $strap_width}]
    set cuts {}
    foreach wire $clock_wires {
        lassign $wire wx0 wy0 wx1 wy1
        if {$wy1 > $strap_y0 - $clock_keepout && $wy0 < $strap_y1 + $clock_keepout} {
            lappend cuts [list [expr {$wx0 - $clock_keepout}] [expr {$wx1 + $clock_keepout}]]
        }
    }
    foreach piece [span_pieces $x0 $x1 $cuts $strap_width] {
        lappend m8_straps [list $name [lindex $piece 0] $strap_y0 [lindex $piece 1] $strap_y1]
    }
}

# A piece with no strap to land on is left out, since it would float.
set vias_added [dict create V6 0 V7 0 V8 0]
set pieces_kept 0
foreach strap $m8_straps {
    lassign $strap name x0 y0 x1 y1
    set net [$block findNet $name]
    set y [expr {($y0 + $y1) / 2}]
    set landings {}
    foreach {below_layer above_layer cut strap_dx} {M7 M8 V7 544 M8 M9 V8 2000} {
        set crossing_layer [expr {$below_layer eq "M8" ? "M9" : "M7"}]
        set template [grid_via $net $below_layer $above_layer $strap_dx 2000]
        set via [crossing_via $block $template $strap_dx [expr {$y1 - $y0}]]
        foreach shape [supply_shapes $net $crossing_layer] {
            lassign $shape sx0 sy0 sx1 sy1
            if {$sx1 - $sx0 == $strap_dx && $sx0 >= $x0 && $sx1 <= $x1 && $sy0 <= $y0 && $sy1 >= $y1} {
                lappend landings [list $cut $via [expr {($sx0 + $sx1) / 2}] [list $crossing_layer {*}$shape]]
            }
        }
    }
    if {![llength $landings]} {
        continue
    }
    set wire [odb::dbSWire_create $net ROUTED]
    odb::dbSBox_create $wire $m8 $x0 $y0 $x1 $y1 STRIPE
    lappend new_shapes [list M8 $x0 $y0 $x1 $y1]
    incr pieces_kept
    foreach landing $landings {
        lassign $landing cut via x crossing
        odb::dbSBox_create $wire $via $x $y STRIPE
        lappend new_shapes {*}[via_shapes $via $x $y [list $crossing [list M8 $x0 $y0 $x1 $y1]]]
        dict incr vias_added $cut
    }
}
puts "grid eco: $pieces_kept of [llength $m8_straps] M8 strap pieces, vias [dict get $vias_added V7] V7 and [dict get $vias_added V8] V8"

# LANDINGS ON THE TILE PINS

# Every M7 strap lands on each tile M6 pin shape of its net that it crosses,
# the tile's new segments included. Landings already in place are kept.
set landed [dict create]
foreach name {VDD VSS} {
    set net [$block findNet $name]
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] && [[[$box getBlockVia] getBottomLayer] getName] eq "M6"} {
                dict set landed [list $name [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]] 1
            }
        }
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "lut_tile"} {
        continue
    }
    if {[$inst getOrient] ne "R0"} {
        error "[$inst getName] is not R0"
    }
    lassign [$inst getLocation] origin_x origin_y
    foreach name {VDD VSS} {
        set net [$block findNet $name]
        set m7 [lmap shape [supply_shapes $net M7] {expr {[lindex $shape 2] - [lindex $shape 0] == 544 ? $shape : [continue]}}]
        set wire [odb::dbSWire_create $net ROUTED]
        foreach mpin [[[$inst getMaster] findMTerm $name] getMPins] {
            foreach pin_box [$mpin getGeometry] {
                if {[[$pin_box getTechLayer] getName] ne "M6"} {
                    continue
                }
                set py0 [expr {$origin_y + [$pin_box yMin]}]
                set py1 [expr {$origin_y + [$pin_box yMax]}]
                set px0 [expr {$origin_x + [$pin_box xMin]}]
                set px1 [expr {$origin_x + [$pin_box xMax]}]
                set via [grid_via $net M6 M7 544 [expr {$py1 - $py0}]]
                foreach shape $m7 {
                    lassign $shape sx0 sy0 sx1 sy1
                    if {$sx0 < $px0 || $sx1 > $px1 || $sy0 > $py0 || $sy1 < $py1} {
                        continue
                    }
                    set x [expr {($sx0 + $sx1) / 2}]
                    set y [expr {($py0 + $py1) / 2}]
                    if {[dict exists $landed [list $name $x $y]]} {
                        continue
                    }
                    odb::dbSBox_create $wire $via $x $y STRIPE
                    lappend new_shapes {*}[via_shapes $via $x $y [list [list M7 {*}$shape] [list M6 $px0 $py0 $px1 $py1]]]
                    dict set landed [list $name $x $y] 1
                    dict incr vias_added V6
                }
            }
        }
    }
}
puts "grid eco: [dict get $vias_added V6] new V6 landings on the tiles"

# SIGNAL WIRES IN THE WAY

# The new metal lies on M8 and inside M7 straps and tile pins, so no signal
# is expected in its way. Any that is would lose its wires and be routed again.
set displaced [displaced_nets $block $new_shapes]
puts "grid eco: [llength $displaced] nets displaced"
set violations 0
if {[llength $displaced]} {
    global_route -start_incremental
    foreach net $displaced {
        odb::dbWire_destroy [$net getWire]
    }
    global_route -end_incremental
    set violations_file $build/reports/grid_eco_drc.rpt
    detailed_route -output_drc $violations_file -verbose 1
    set file [open $violations_file]
    set violations [regexp -all -line {^\s*violation type} [read $file]]
    close $file
    if {$violations > 0} {
        error "$violations routing violations remain, see $violations_file"
    }
}
set antenna_violations [check_antennas -report_file $build/reports/grid_eco_antenna.rpt]

write_db $build/fill.odb.next
write_def $build/fill.def
file rename -force $build/fill.odb.next $build/fill.odb
write_verilog -remove_cells [fill_masters $fill_cells] $build/route_eco.v

# EXTRACTED TIMING

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/route_eco.spef
read_spef $build/route_eco.spef

set timing_after [lmap scene {ss ff} {list [sta::worst_slack -max -scene $scene] [sta::worst_slack -min -scene $scene]}]
set timing_rows {}
foreach scene {ss ff} before $timing_before after $timing_after {
    lappend timing_rows [format "%s setup %.1f -> %.1f hold %.1f -> %.1f" $scene \
        [lindex $before 0] [lindex $after 0] [lindex $before 1] [lindex $after 1]]
}
puts "grid eco: [join $timing_rows {; }]"
write_stage_report grid_eco [list m8_pieces $pieces_kept vias_added [list $vias_added] \
    nets_displaced [llength $displaced] router_violations $violations antenna_violations $antenna_violations \
    timing [list [join $timing_rows {; }]]]
