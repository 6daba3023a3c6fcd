set build $::env(BUILD_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "$build/synth.v"}]
set tile_lef [expr {[info exists ::env(TILE_LEF)] ? $::env(TILE_LEF) : "$build/lut_tile_standin.lef"}]

set_thread_count $::env(THREADS)
source flow/lut_engine/bands.tcl

# DESIGN

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $tile_lef
foreach vt {LVT RVT SLVT} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
    foreach group {INVBUF SIMPLE AO OA} {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
    }
}
if {[info exists ::env(TILE_LIB)] && $::env(TILE_LIB) ne ""} {
    read_liberty $::env(TILE_LIB)
}
read_verilog $netlist
link_design lut_engine

# The clock muxes' select cells must stay an AND-OR, which case analysis on
# test_mode can close, so no step resizes, clones or rebuilds them.
set_dont_touch [get_cells {*clock_mux.u_select *clock_mux.u_sel_inv}]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tile_master [[ord::get_db] findMaster lut_tile]
set tile_width [expr {double([$tile_master getWidth]) / $dbu}]
set tile_height [expr {double([$tile_master getHeight]) / $dbu}]

proc um {value} {
    return [expr {round($value * $::dbu)}]
}

# DIE SIZE

# The tiles have no side pins, so a channel carries only the nets between the
# bands (scan hand-offs, the sequencer to drain credits, resets and test pins
# to the south band, the clock trunk), some 40 at the centre and 10 elsewhere,
# and the top's M7 to M9 grid. That fits in 2 um of M3 and M5; the rest keeps
# the top's wires off the tile edges. The pitch is a multiple of 1.728 um, the
# common step of the 0.054 um sites and the M1 to M7 track pitches, so every
# tile lands on the same track phase.
set channel_min 4.0
set grid_step 1.728
set tile_pitch [expr {ceil(($tile_width + $channel_min) / $grid_step - 1e-9) * $grid_step}]
set channel [expr {$tile_pitch - $tile_width}]

set row_height 0.27
set core_margin 2.16
set band_gap 2.16                      ;# rows kept clear above and below the tiles
set south_band 13.5                    ;# drain capture 4.32 over the result FIFO 9.18
set capture_band 4.32
set north_band 24.3                    ;# index slices 13.5 under the centre and APB logic 10.8
set slice_band 13.5

set tile_x0 [expr {ceil(($core_margin + $channel / 2) / $grid_step - 1e-9) * $grid_step}]
set tile_y [expr {$core_margin + $south_band + $band_gap}]
set tile_rows [expr {ceil(($tile_height + $band_gap) / $row_height - 1e-9)}]
set north_y [expr {$tile_y + $tile_rows * $row_height}]

# Bump centres lie at 25 + 50k um in both axes, and a 20 um pad must not
# straddle a die edge, so each edge keeps 10 um from the nearest centre line
# or is grown until it does.
proc bump_clear {length} {
    set past [expr {fmod($length - 25.0, 50.0)}]
    return [expr {$past < 0 || ($past >= 10.0 && $past <= 40.0)}]
}

set die_width [expr {2 * $tile_x0 + 8 * $tile_width + 7 * $channel}]
while {![bump_clear $die_width]} {
    set tile_x0 [expr {$tile_x0 + $grid_step}]
    set die_width [expr {2 * $tile_x0 + 8 * $tile_width + 7 * $channel}]
}
set die_height [expr {$north_y + $north_band + $core_margin}]
while {![bump_clear $die_height]} {
    set north_band [expr {$north_band + $row_height}]
    set die_height [expr {$north_y + $north_band + $core_margin}]
}

puts [format "tile %.3f x %.3f um, pitch %.3f um, channel %.3f um, die %.3f x %.3f um" \
    $tile_width $tile_height $tile_pitch $channel $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl

# TILES

set tile_x {}
for {set t 0} {$t < 8} {incr t} {
    set x [expr {$tile_x0 + $t * $tile_pitch}]
    lappend tile_x $x
    set inst [$block findInst "g_tile\\\[$t\\\].u_tile"]
    if {$inst eq "NULL"} {
        error "no instance g_tile\[$t\].u_tile in $netlist"
    }
    $inst setOrient R0
    $inst setLocation [um $x] [um $tile_y]
    $inst setPlacementStatus FIRM
}

# Rows beside a tile, in the channels and at the die sides, are cut whole.
# The gaps get no placement blockage: with regions present the global placer
# charges every blockage to every region and diverges (GPL-0304). Cells that
# it leaves in a gap are moved into the bands (flow/lut_engine/bands.tcl).
cut_rows -halo_width_x $channel -halo_width_y $band_gap

# The die grows past the tile row to clear the bumps, which leaves strips of
# rows between the outer tiles and the die sides. Those go as well.
set gap_low [um [expr {$tile_y - $band_gap}]]
set gap_high [um [expr {$tile_y + $tile_height + $band_gap}]]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] > $gap_low && [$box yMin] < $gap_high} {
        odb::dbRow_destroy $row
    }
}
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R

# The top's signals cross the tiles on M7 only. The tile edges stay open by
# 1 um for the wires that reach the tile pins.
set pin_reach 1.0
foreach x $tile_x {
    foreach layer {M1 M2 M3 M4 M5 M6} {
        odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
            [um $x] [um [expr {$tile_y + $pin_reach}]] \
            [um [expr {$x + $tile_width}]] [um [expr {$tile_y + $tile_height - $pin_reach}]]
    }
}

# BANDS

set core_top [expr {$die_height - $core_margin}]
set capture_y [expr {$tile_y - $band_gap - $capture_band}]
set slice_top [expr {$north_y + $slice_band}]
set centre_x [expr {$die_width / 2}]

# Region boxes: name, x0 y0 x1 y1.
set regions {}
for {set t 0} {$t < 8} {incr t} {
    set x0 [expr {[lindex $tile_x $t] - $channel / 2}]
    set x1 [expr {[lindex $tile_x $t] + $tile_width + $channel / 2}]
    lappend regions [list index_slice_$t $x0 $north_y $x1 $slice_top]
    lappend regions [list drain_capture_$t $x0 $capture_y $x1 [expr {$tile_y - $band_gap}]]
}
lappend regions [list sequencer [expr {$centre_x - $tile_pitch}] $slice_top [expr {$centre_x + $tile_pitch}] $core_top]
lappend regions [list apb $core_margin $slice_top [expr {[lindex $tile_x 0] + $tile_width}] $core_top]
lappend regions [list result [expr {$centre_x - $tile_pitch}] $core_margin [expr {$centre_x + $tile_pitch}] $capture_y]

set groups {}
foreach entry $regions {
    lassign $entry name x0 y0 x1 y1
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [um $x0] [um $y0] [um $x1] [um $y1]
    dict set groups $name [odb::dbGroup_create $region $name]
}

# Registers and clock gates carry their module's path.
set members {}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^g_tile\[(\d)\]\.(u_idx\.|tile_rst_n)} $name -> t]} {
        set group index_slice_$t
    } elseif {[regexp {^u_drain_collect\.(capture_data|capture_valid|drn_pop)\[(\d)\]} $name -> register t]} {
        set group drain_capture_$t
    } elseif {[regexp {^u_drain_collect\.} $name]} {
        set group result
    } elseif {[regexp {^u_(act_ingress|table_builder|seq_ctrl|core_reset|core_clock_mux|apb_regs)\.} $name]} {
        set group sequencer
    } elseif {[regexp {^u_cfg_cdc\.(u_req_sync|ack|rdata_hold|error_hold)} $name]} {
        set group sequencer
    } elseif {[regexp {^u_(cfg_cdc|apb_reset|apb_clock_mux)\.} $name]} {
        set group apb
    } else {
        continue
    }
    [dict get $groups $group] addInst $inst
    dict incr members $group
}

# The logic between registers joins the regions by its cones
# (flow/lut_engine/bands.tcl).
dict for {name count} [join_cones] {
    dict incr members $name $count
}

foreach entry $regions {
    set name [lindex $entry 0]
    set count [expr {[dict exists $members $name] ? [dict get $members $name] : 0}]
    puts [format "region %-16s %6d instances" $name $count]
    if {$count == 0} {
        puts "WARNING: region $name holds no instance"
    }
}

# PINS

proc port_bits {port} {
    set bits {}
    foreach term [$::block getBTerms] {
        if {[regexp "^${port}(\\\[\\d+\\\])?$" [$term getName]]} {
            lappend bits [$term getName]
        }
    }
    return [lsort -dictionary $bits]
}

# Each group of pins gets its stretch of an edge, kept for checking a placement
# read from a file.
set pin_regions [dict create]
proc pin_region {bits edge low high} {
    set_io_pin_constraint -pin_names $bits -region $edge:$low-$high
    foreach bit $bits {
        dict set ::pin_regions $bit [list $edge $low $high]
    }
}

set rows_parameter [expr {[llength [port_bits idx_data]] / 128}]
set slice_width [expr {16 * $rows_parameter}]
set index_bits [port_bits idx_data]
for {set t 0} {$t < 8} {incr t} {
    set x [lindex $tile_x $t]
    set bits [lrange $index_bits [expr {$t * $slice_width}] [expr {($t + 1) * $slice_width - 1}]]
    pin_region $bits top $x [expr {$x + $tile_width}]
}

set north_centre {}
foreach port {act_valid act_data act_ready idx_valid idx_ready} {
    lappend north_centre {*}[port_bits $port]
}
pin_region $north_centre top [expr {$centre_x - $tile_pitch}] [expr {$centre_x + $tile_pitch}]

set south_centre {}
foreach port {res_valid res_data res_ready} {
    lappend south_centre {*}[port_bits $port]
}
pin_region $south_centre bottom [expr {$centre_x - $tile_pitch}] [expr {$centre_x + $tile_pitch}]

set west {}
foreach port {clk apb_clk scan_clk rst_n apb_rst_n test_mode scan_en scan_in scan_out
              apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata apb_pstrb apb_pprot
              apb_prdata apb_pready apb_pslverr} {
    lappend west {*}[port_bits $port]
}
pin_region $west left $north_y $core_top

# A released top keeps its pins where it was released, because the region
# placer orders pins by the netlist and any change of logic moves them. With
# PIN_PLACEMENT empty, as for new ports, the regions above place them. A file
# whose pins leave the die edge or their stretch of it, as after a change of
# the outline or of a port's width, stops the floorplan.
set pin_placement [expr {[info exists ::env(PIN_PLACEMENT)] ? $::env(PIN_PLACEMENT) : "flow/lut_engine/pin_placement.tsv"}]
if {$pin_placement eq ""} {
    place_pins -hor_layers M4 -ver_layers M5 -exclude right:*
} else {
    set placed [dict create]
    set file [open $pin_placement]
    while {[gets $file line] >= 0} {
        if {[string match "#*" $line]} {
            continue
        }
        lassign [split $line "\t"] name layer x y width height
        if {[$block findBTerm $name] eq "NULL"} {
            error "$pin_placement names $name, which is no port"
        }
        if {![dict exists $pin_regions $name]} {
            error "$pin_placement places $name, which has no stretch of an edge"
        }
        lassign [dict get $pin_regions $name] edge low high
        switch $edge {
            top {
                set on_edge [expr {[um [expr {$y + $height / 2}]] == [um $die_height]}]
                set along $x
            }
            bottom {
                set on_edge [expr {[um [expr {$y - $height / 2}]] == 0}]
                set along $x
            }
            left {
                set on_edge [expr {[um [expr {$x - $width / 2}]] == 0}]
                set along $y
            }
        }
        if {!$on_edge || $along < $low || $along > $high} {
            error "$pin_placement puts $name at ($x, $y), off the $edge edge from $low to $high um"
        }
        place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
        dict set placed $name 1
    }
    close $file
    foreach term [$block getBTerms] {
        if {[$term getSigType] ni {POWER GROUND} && ![dict exists $placed [$term getName]]} {
            error "$pin_placement has no place for port [$term getName]"
        }
    }
    puts "placed [dict size $placed] pins from $pin_placement, each on its stretch of the die edge"
}

# OUTPUT

write_db $build/floorplan.odb
write_def $build/floorplan.def
