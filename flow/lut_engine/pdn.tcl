set build $::env(BUILD_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set tile_lef [expr {[info exists ::env(TILE_LEF)] ? $::env(TILE_LEF) : "$build/lut_tile_standin.lef"}]

set_thread_count $::env(THREADS)

# DESIGN

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $tile_lef
read_def $build/floorplan.def

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]

# SUPPLY NETS

add_global_connection -net VDD -inst_pattern .* -pin_pattern {VDD.*} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {VSS.*} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# RAILS AND M7

# M7 repeats with the tile pitch, so every tile sees the same straps, at
# close to the tile's own 5.4 um M6 pitch. Offsets count to strap centres.
set tile_0 [[$block findInst {g_tile\[0\].u_tile}] getLocation]
set tile_1 [[$block findInst {g_tile\[1\].u_tile}] getLocation]
set tile_pitch [expr {double([lindex $tile_1 0] - [lindex $tile_0 0]) / $dbu}]
set m7_pitch [expr {$tile_pitch / round($tile_pitch / 5.4)}]
set m7_width 0.544

# The spacing is rounded down to the database grid; rounded up, the pair is
# wider than a pitch that is not on the grid, and pdngen refuses it.
set m7_spacing [expr {floor(($m7_pitch / 2 - $m7_width) * $dbu) / $dbu}]
set m7_offset [expr {fmod(double([lindex $tile_0 0]) / $dbu - $core_x + 1.0, $m7_pitch)}]

define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing $m7_spacing \
    -pitch $m7_pitch -offset $m7_offset -starts_with POWER

# M8 AND M9 MESH

# Both meshes repeat every 10 um, a fifth of the bump pitch, with VSS strap
# centres at 2.5 um and VDD at 7.5 um past each multiple of 10 um. A 20 um
# pad then covers exactly two whole straps of each rail. M8 allows no strap
# over 2 um.
set mesh_pitch 10.0
set mesh_width 2.0
set mesh_spacing [expr {$mesh_pitch / 2 - $mesh_width}]
proc mesh_offset {core_edge} {
    set offset [expr {fmod(fmod(2.5 - $core_edge, $::mesh_pitch) + $::mesh_pitch, $::mesh_pitch)}]
    if {$offset < $::mesh_width / 2} {
        set offset [expr {$offset + $::mesh_pitch}]
    }
    return $offset
}

add_pdn_stripe -grid top -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch \
    -offset [mesh_offset $core_y] -starts_with GROUND
add_pdn_stripe -grid top -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch \
    -offset [mesh_offset $core_x] -starts_with GROUND

# VIAS

# Stock via arrays break the deck's cut spacing above M6: V6 at 0.078 um and
# V8 at 0.114 um. That holds for the stacks from the rails to M7 as well,
# whose stock V6 cuts stood 34 nm apart against the 45 nm rule.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

define_pdn_grid -name tiles -macro -cells lut_tile -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

pdngen

# CHECKS

foreach net {VDD VSS} {
    check_power_grid -net $net -dont_require_terminals
}

# OUTPUT

write_db $build/pdn.odb
write_def $build/pdn.def
