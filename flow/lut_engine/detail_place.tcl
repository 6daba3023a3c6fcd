source flow/setup.tcl

open_stage scan_stitch
source flow/lut_engine/bands.tcl
source flow/lut_engine/broadcast.tcl
source flow/lut_engine/clock_match.tcl
source flow/lut_engine/crossings.tcl

# BROADCAST TRUNKS

build_broadcast_trunks $broadcast_buffer

# PORT BUFFERS

buffer_ports -inputs -outputs

# CROSSINGS OF THE TILE ROW

for {set round 0} {$round < 5} {incr round} {
    set dissolved [dissolve_crossing_buffers]
    set moved [move_crossing_gates]
    set cloned [clone_crossing_gates]
    puts "took $dissolved buffers off crossings of the tile row, moved $moved gates into the band of their registers, copied $cloned gates into the far band"
    if {$dissolved + $moved + $cloned == 0} {
        break
    }
}
set crossings [plant_crossings $crossing_driver $crossing_receiver]
puts "planted [llength $crossings] crossings of the tile row"
foreach crossing $crossings {
    foreach name [lrange $crossing 1 2] {
        dict set settled_cells $name 1
    }
}

# Ideal clocks see the bands together, but their trees may come apart by as
# much as the skew allowed across the hierarchy. Repair in this stage holds
# every functional crossing to the period less that skew. The setting lives
# in this session only, and the stages after it time the crossings against
# their clocks as built.
set crossing_budget [expr {[get_property [get_clocks clk] period] - $crossing_skew}]
foreach crossing $crossings {
    if {![lindex $crossing 4]} {
        set_max_delay $crossing_budget -through [get_nets [lindex $crossing 3]]
    }
}

# ELECTRICAL REPAIR

# Repair also builds the scan enable tree, which reaches every scan flop,
# clock gate and tile.
estimate_parasitics -placement
repair_design

# LEGALIZATION

move_into_bands
join_regions
detailed_placement
fix_crossings $crossings

# TIMING REPAIR

# The table bus, the index sideband and the core reset run up to 240 um from
# the centre to the outer tiles in one cycle, which electrical repair alone
# buffers too weakly. Repair puts some of its buffers between the bands, so a
# second round repairs what moving them into the bands undid.
if {[info exists ::env(REPAIR_HOOK)] && $::env(REPAIR_HOOK) ne ""} {
    source $::env(REPAIR_HOOK)
}
foreach round {1 2} {
    estimate_parasitics -placement
    settle_band_hops 200
    join_regions
    detailed_placement

    estimate_parasitics -placement
    repair_timing -setup
    move_into_bands
    join_regions
    detailed_placement
}
# The last moves into the bands undo some of the last repair, so it ends
# with a round that only sizes cells in place.
estimate_parasitics -placement
repair_timing -setup -skip_buffering -skip_remap -skip_cell_moves
detailed_placement

optimize_mirroring
check_placement -verbose

save_stage detail_place
