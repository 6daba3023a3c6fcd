source flow/setup.tcl
source flow/corners.tcl

set clock_tree_built 1
open_stage route_eco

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
