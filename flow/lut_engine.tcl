set design_top lut_engine
set sdc_file constraints/lut_engine.sdc

# CELLS

# The hardened tile as its own flow writes it, or until then a stand-in
# abstract and no timing view; flow/lut_engine.mk chooses.
set block_lefs $::env(TILE_LEF)
set block_libs $::env(TILE_LIB)

# The platform's usual list, the Q-output flops without a scan twin, and the
# scan flops, which only the scan swap places.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN*}

# FLOORPLAN

set tile_master lut_tile
set tile_channel_max 10.0              ;# um between neighbouring tiles
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# ROUTING

# Over the tiles the top routes on M7 alone; M8 and M9 carry only power.
set signal_layers M2-M7
# The clock goes on M6 and M7 alone, the two layers of least resistance, so
# the tree built on M6 values keeps its balance once routed. On M4 to M7 the
# routed tree came out 80 ps later, and its branches to the south band 40 ps
# later again.
set clock_layers M6-M7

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
set scan_last_excluded {*.u_sync.meta* *_sync.meta* *_view.meta*}   ;# synchronizer first stages
set scan_lockup_master DLLx1_ASAP7_75t_R   ;# transparent while its clock is low
set scan_column_width 2.0                  ;# um, columns of the serpentine in each strip

# PLACEMENT

set placement_density 0.60
set placement_seed 1
set broadcast_buffer BUFx6f_ASAP7_75t_L   ;# trunk buffer above each tile, one tile pitch apart
set crossing_driver BUFx12f_ASAP7_75t_L   ;# drives one span across the tile row
set crossing_receiver BUFx6f_ASAP7_75t_L  ;# takes the span's far end and the far loads
set crossing_skew 120                     ;# ps, the bands' clocks may differ by the skew across the hierarchy

# CLOCK TREE

# LVT buffers as at the tile. The trunk runs along the north band, whose
# horizontal layers are M4 and M6.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set clock_wire_layer M6                ;# estimate layer of the tree's wires
set clock_cluster_size 20              ;# sinks under one leaf buffer
set clock_cluster_diameter 30          ;# um spanned by one leaf buffer's sinks

# Own trunk: the mux's driver and the halving levels along the band run 60
# to 120 um, the taps drive a tile pin and two group drivers, one of them at
# the far side of the tile.
set trunk_root_buffer BUFx24_ASAP7_75t_L
set trunk_buffer BUFx24_ASAP7_75t_L
set tap_buffer BUFx16f_ASAP7_75t_L
set group_buffer BUFx12f_ASAP7_75t_L
set clock_gate_cell ICGx4_ASAP7_75t_R  ;# size of the top's clock gates
set south_tap_rows_down 8              ;# rows from the south band's top to its taps
set early_tap_offset 4.0               ;# um east of the south tap, its early twin
set clock_delay_cell BUFx2_ASAP7_75t_L ;# matched delay between a tap and its groups
set clock_delay_step 18                ;# ps, first guess of one delay cell at SS

# The tile's tree, with its long wires, is 1.66 times slower at SS than at FF,
# and a chain of LVT delay cells 1.83 times, so a branch facing the tile that
# met it at SS came 9 ps early at FF. SLVT cells (1.69) track the tile.
set clock_facing_delay_cell BUFx2_ASAP7_75t_SL
set clock_facing_delay_step 16         ;# ps, first guess of one such cell at SS
set clock_match 8                      ;# ps left between a group and its tile
set clock_trim_cells {BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_SL} ;# flavours of the last delay cell
set clock_delay_spacing 3.0            ;# um between the cells of a delay chain
set clock_feeder_delay 25              ;# ps, a feeder buffer on a trunk net
set clock_climb_margin 36              ;# ps of delay cells left to take out on the routes
set clock_lead_cells u_core_reset.*    ;# registers clocked ahead of their tile
set clock_lead 25                      ;# ps that they lead by at SS
set clock_free_ports {^(clk|apb_clk|scan_clk|scan_.*|test_mode|rst_n|apb_rst_n)$} ;# no port budget to the core clock
set scan_delay_cell BUFx4_ASAP7_75t_L  ;# delay chain into the APB tree in shift
set scan_clock_match 20                ;# ps left between the trees in shift

# TIMING REPAIR

set hold_margin 8                      ;# ps above the 8 ps of hold uncertainty

# Each index and drain bit crosses from register to register with almost no
# logic between, so the top takes about one hold buffer a register; the
# repair's default cap of a fifth of the cells stopped it halfway.
set hold_buffer_percent 50
set eco_hold_margin 4                  ;# ps above the hold uncertainty, on extracted routes
set eco_port_hold_guard 12             ;# ps, APB inputs in shift, repair only
set eco_setup_margin 25                ;# ps of setup kept in hand on extracted routes
set eco_weak_driver_cap 20             ;# fF that a BUFx2 or x3 may drive before it is sized up
set eco_weak_driver_slack 40           ;# ps of setup slack under which they are
set eco_cap_released 1000              ;# fF, above every cell's own limit
set eco_slew_aim 270                   ;# ps, slew above which a driver is sized up
set library_slew_limit 320             ;# ps, the cells' default_max_transition at SS
set eco_receiver_cell BUFx6f_ASAP7_75t_R ;# buffer at the far end of a net across the tile row
set eco_crossing_slew_aim 200          ;# ps, slew above which such a net gets one
set eco_receiver_slack 100             ;# ps of setup slack that such a net must have
set eco_late_receiver_slack 50         ;# ps, the same on the second round, for nets still over
set eco_cluster_distance 80            ;# um along the band from its driver, beyond which a slow load
set eco_cluster_reach 60               ;# um, gets a receiver shared with the loads this close to it

# FILL

set fill_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
