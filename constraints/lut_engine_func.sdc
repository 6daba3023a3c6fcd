# FUNCTIONAL MODE

# test_mode low puts clk on the core tree and apb_clk on the APB tree, and
# scan_en low gives every scan flop its data input and every clock gate its
# functional enable.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set scan_enable_held 1

source constraints/lut_engine.sdc

# SCAN PORTS IN FUNCTION

# The tiles' scan inputs keep their setup arcs in the tile views whatever
# scan_en is, so scan_in reaches tile 0 from scan_clk and every tile's scan
# pins are reached across clk and scan_clk. None of it is used while scan_en is
# low. Each such path is bounded by the scan period with no hold check, as the
# other crossings are. The hold exception holds inside clk as well, because
# each tile scan_in pin feeds only the SI input of the first flop of its chain,
# whose SE is scan_en, held at 0 here. The shift mode times the same pins for
# hold with scan_en at 1.
set tile_scan_in [get_pins g_tile*/scan_in*]
set_max_delay -ignore_clock_latency 10000 -to $tile_scan_in
set_false_path -hold -to $tile_scan_in
set_max_delay -ignore_clock_latency 10000 -to [get_ports scan_out*]
set_false_path -hold -to [get_ports scan_out*]

# A tile's scan_out pins end its chains, and each feeds only the SI input of
# the next link (the next tile's scan_in or a top flop), whose SE is scan_en,
# held at 0 here. They get the same bound and no hold check, also inside clk,
# and the shift mode times them for hold with scan_en at 1.
set tile_scan_out [get_pins g_tile*/scan_out*]
set_max_delay -ignore_clock_latency 10000 -from $tile_scan_out
set_false_path -hold -from $tile_scan_out
