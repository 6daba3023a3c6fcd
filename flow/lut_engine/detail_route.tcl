source flow/setup.tcl
source flow/lut_engine/corners.tcl

set clock_tree_built 1
open_stage global_route

# DETAILED ROUTE

set violations_file $build/reports/detail_route_drc.rpt
detailed_route -output_drc $violations_file -verbose 1
set file [open $violations_file]
set violations [regexp -all -line {^\s*violation type} [read $file]]
close $file
if {$violations > 0} {
    error "$violations routing violations remain, see $violations_file"
}
set antenna_violations [check_antennas -report_file $build/reports/antenna.rpt]

# The database and DEF are written before extraction, which drops the router's
# patches from the session.
save_stage detail_route
write_verilog $build/detail_route.v

# EXTRACTED TIMING

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/detail_route.spef
read_spef $build/detail_route.spef
write_stage_report detail_route [list router_violations $violations antenna_violations $antenna_violations]
