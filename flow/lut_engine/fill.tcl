source flow/setup.tcl
source flow/lut_engine/corners.tcl

set clock_tree_built 1
open_stage route_eco

# PLACEMENT REGIONS

# The bands' regions and groups served placement only. OpenROAD's placement
# check stops on them with an index error, so the final layout goes without.
set block [ord::get_db_block]
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

# FILL CELLS

# Plain fillers only: a decap cell's M1 shapes, placed after routing, can break
# spacing to the wires beside it.
filler_placement $fill_cells
global_connect
check_placement -verbose

save_stage fill

# FINAL TIMING

read_spef $build/route_eco.spef
write_stage_report fill
