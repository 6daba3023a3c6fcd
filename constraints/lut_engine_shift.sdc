# SHIFT MODE

# test_mode high puts scan_clk at 100 MHz on both trees, and scan_en high makes
# every flop shift and opens every clock gate.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
set scan_enable_held 1
set shift_mode 1

source constraints/lut_engine.sdc
