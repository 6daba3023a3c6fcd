source flow/setup.tcl
source flow/lut_engine/corners.tcl
source flow/lut_engine/bands.tcl
source flow/lut_engine/clock_match.tcl

set clock_tree_built 1
open_stage cts

# GLOBAL ROUTE

# The floorplan's obstructions keep M1 to M6 clear over the tiles, so the top
# crosses them on M7 alone. The route stops with an error on overflow.
with_output_to_variable route_log {global_route -congestion_report_file $build/reports/congestion.rpt -verbose}
puts $route_log
regexp -line {^Total\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+) /\s+(\d+) /\s+(\d+)} $route_log -> resource demand usage overflow_h overflow_v overflow
estimate_parasitics -global_routing

# CLOCK MATCH ON THE ROUTES

# The routes moved the branches against their tiles by -35 to +40 ps, and
# those behind the clock gates in the crowded sequencer by up to 150 ps, from
# the placement estimate that the tree was matched on. They are matched
# again on the routes.
match_clock_branches global_route {estimate_parasitics -global_routing} \
    {global_route -start_incremental} {join_regions; detailed_placement; global_route -end_incremental}
trim_clock_branches global_route {estimate_parasitics -global_routing} 1

# The port budgets count from the register nearest the mean clock arrival,
# which the routes move, so the constraints are read again on them.
read_sdc $sdc_file
estimate_parasitics -global_routing

# TIMING REPAIR

# Electrical repair first: the scan enable tree to the drain registers went
# over the slew limit once the tree's cells and hold buffers had moved in.
# The estimate here read those nets some 20% faster than sign-off's
# extraction did, so repair keeps that much in hand.
if {[info exists ::env(REPAIR_HOOK)] && $::env(REPAIR_HOOK) ne ""} {
    source $::env(REPAIR_HOOK)
}
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
move_into_bands
join_regions
detailed_placement
check_placement -verbose
global_route -end_incremental

save_stage global_route

estimate_parasitics -global_routing
write_stage_report global_route [list overflow $overflow routing_usage_pct $usage]
