set design_top lut_tile
set sdc_file constraints/lut_tile.sdc

# CELLS

set block_lefs {}                       ;# hardened blocks
set block_libs {}

# The platform's usual list, the Q-output flops without a scan twin, and the
# scan flops, which only the scan swap places.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN*}

# FLOORPLAN

set core_utilization 0.62              ;# cells after the scan swap, taps included
set core_aspect 3.0                    ;# core height over width
set core_margin 1.08                   ;# um between die and core on every side
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# PINS

set pin_vertical_layers {M5 M3}        ;# M3 takes what M5 has no room for
set pin_spacing_tracks 2
# An M3 pin is 0.038 um deep, not the 0.037 of its minimum length, because a
# depth of an odd number of nanometres cannot be centred on the grid and its
# shape then stands 1 nm outside the die.
set pin_size {M5 {0.024 0.084} M3 {0.018 0.038}}

# Each entry: edge, start and end as shares of the die width, port, and the
# slice of its bits (slice count); a whole port is slice 0 of 1. The table bus
# enters at the west end and runs down over column 0, each column's indices sit
# above it, and the clock, reset, scan and sideband inputs share the centre.
set pin_plan {
    {top    0.01 0.20 tbl_valid 0 1}
    {top    0.01 0.20 tbl_row   0 1}
    {top    0.01 0.20 tbl_data  0 1}
    {top    0.20 0.26 idx_data  0 4}
    {top    0.27 0.45 idx_data  1 4}
    {top    0.55 0.73 idx_data  2 4}
    {top    0.77 0.98 idx_data  3 4}
    {top    0.45 0.55 clk       0 1}
    {top    0.45 0.55 rst_n     0 1}
    {top    0.45 0.55 scan_en   0 1}
    {top    0.45 0.55 scan_in   0 1}
    {top    0.45 0.55 idx_valid 0 1}
    {top    0.45 0.55 idx_swap  0 1}
    {top    0.45 0.55 idx_slot  0 1}
    {top    0.45 0.55 idx_plane 0 1}
    {top    0.45 0.55 idx_first 0 1}
    {top    0.45 0.55 idx_last  0 1}
    {bottom 0.02 0.23 drn_data  0 4}
    {bottom 0.27 0.48 drn_data  1 4}
    {bottom 0.52 0.73 drn_data  2 4}
    {bottom 0.77 0.98 drn_data  3 4}
    {bottom 0.47 0.53 drn_valid 0 1}
    {bottom 0.47 0.53 drn_pop   0 1}
    {bottom 0.01 0.99 scan_out  0 1}
}

# ROUTING

set signal_layers M2-M6
set clock_layers M4-M6

# POWER GRID

# Straps sized for the tile's 0.6% share of the static drop at 5 W/mm2 by the
# runs in flow/README.rst. M5 takes widths of 0.024 um plus steps of 0.096 um.
set grid_pin_layer M6
set rail_width 0.018
set rail_pitch 0.54
set strap_m5 {width 0.216 spacing 0.072 pitch 2.16 offset 0.30}
set strap_m6 {width 0.288 spacing 0.096 pitch 5.40 offset 0.513}

# SCAN

set scan_chain_count 8
set scan_flop_map {
    DFFHQNx1 SDFHx1
    DFFHQNx2 SDFHx2
    DFFHQNx3 SDFHx3
    DFFLQNx1 SDFLx1
    DFFLQNx2 SDFLx2
    DFFLQNx3 SDFLx3
}
set scan_chain_inverter INVx2_ASAP7_75t_R
set scan_chain_buffer BUFx2_ASAP7_75t_R
set scan_last_excluded {}              ;# synchronizer first stages; the tile has none

# STATIC DROP ESTIMATE

set drop_input_activity 0.2            ;# gives about 5 W/mm2 over the placed tile
set drop_supply_voltage 0.63           ;# slow corner, whose libraries the flow reads

# PLACEMENT

set placement_density 0.70
set placement_seed 1

# CLOCK TREE

# LVT buffers bring the tree's insertion delay at the slow corner from about
# 290 ps (RVT) to about 230 ps, which shrinks the spread that the 5% derates
# open between early and late clock paths.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set clock_wire_layer M5                ;# estimate layer of the tree's wires

# TIMING REPAIR

# Hold is repaired on the global routes, at both corners, to 8 ps of slack,
# because timed flat inside the top a tile loses 4 to 6 ps of hold. A margin of
# 12 ps added 880 hold buffers and did not raise the routed figure.
set hold_margin 8

# ROUTED ECO

# The plan's budget of hold buffers on a tile pin net. A port chain over it is
# trimmed on the extracted routes, its kept buffers sized to the trim cell.
set hold_buffer_budget 2
set hold_trim_cell BUFx4

# TIMING VIEWS

# Port groups whose registers the top's clock branches face: name, direction
# and ports
set port_clock_groups {
    index     in  {idx_data* rst_n drn_pop}
    broadcast in  {tbl_* idx_valid idx_swap idx_slot* idx_plane* idx_first idx_last}
    drain     out {drn_valid drn_data*}
}

# FILL

# Fillers of every flavour, since a gap beside an LVT or SLVT cell takes a
# filler with the same implant.
set fill_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
