source flow/setup.tcl

open_stage scan_stitch
source flow/lut_engine/bands.tcl
source flow/lut_engine/broadcast.tcl

# BROADCAST TRUNKS

build_broadcast_trunks $broadcast_buffer

# PORT BUFFERS AND ELECTRICAL REPAIR

# Repair also builds the scan enable tree, which reaches every scan flop,
# clock gate and tile.
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design

# LEGALIZATION

move_into_bands
join_regions
detailed_placement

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
