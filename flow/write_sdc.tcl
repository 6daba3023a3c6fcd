set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set mode $::env(MODE)
set platform $::env(FLOW_HOME)/platforms/asap7
source flow/$level.tcl

# One mode's constraints as the routed layout resolves them, with the clock
# references of the port budgets written out, so that they read without the
# flow's own procedures.
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach vt {LVT RVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    }
}
if {$level ne "lut_tile"} {
    read_lef $::env(TILE_LEF)
    read_liberty $::env(TILE_LIB)
}
read_db $build/fill.odb
set clock_tree_built 1
read_sdc constraints/${level}_$mode.sdc
file mkdir $build/handoff
write_sdc -no_timestamp $build/handoff/${level}_$mode.sdc
