set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set corner $::env(CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7
source flow/$level.tcl

set_thread_count $::env(THREADS)

# TECHNOLOGY AND ONE CORNER

# Only this corner's libraries are read, the tile's view of it included: with
# a second corner in the session the fast view would take the slow delays.
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(TILE_LEF)
foreach vt {LVT RVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        set slow [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
        read_liberty [string map [list _SS_ _${corner}_] $slow]
    }
}
read_liberty [file dirname $::env(TILE_LEF)]/lut_tile_$corner.lib

# ROUTED TOP

read_db $build/fill.odb
read_spef $build/route_eco.spef
set clock_tree_built 1
read_sdc constraints/${level}_views.sdc

# TIMING MODEL

write_timing_model -library_name ${level}_$corner -cell_name $level $build/views/${level}_$corner.lib

# CORNER SUMMARY

set report [open $build/reports/timing_view_$corner.txt w]
puts $report [format "worst_setup %.1f" [sta::worst_slack -max]]
puts $report [format "worst_hold %.1f" [sta::worst_slack -min]]
close $report
