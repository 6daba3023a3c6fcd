# LATE TILE CLOCK

# Tile 5's clock arrives 40 ps late. Each cell on the tile's own clock net
# has its clock delay scaled so that its underated delay grows by 40 ps at
# this corner, on top of the 5% derates.
set late_tile_clock 40
foreach load [get_pins -of_objects [get_nets {g_tile[5].u_tile/clk}] -filter "direction == input"] {
    set cell [get_cells -of_objects $load]
    set output [get_pins -of_objects $cell -filter "direction == output"]
    set delay [expr {([get_property $output arrival_max_rise] - [get_property $load arrival_max_rise]) / 1.05}]
    set scale [expr {($delay + $late_tile_clock) / $delay}]
    set_timing_derate -clock -cell_delay -early [expr {0.95 * $scale}] $cell
    set_timing_derate -clock -cell_delay -late [expr {1.05 * $scale}] $cell
}
