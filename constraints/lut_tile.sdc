# CLOCK

# The shift mode sets clock_period to the scan rate before it sources this file.
if {![info exists clock_period]} {
    set clock_period 709
}
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 21 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ON-CHIP VARIATION

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DRIVERS AND LOADS

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# PORT BUDGETS

# The top drives every tile input from a register beside the tile and captures
# drn_* in registers right below it. Its side of a crossing is a clock-to-output
# and a short wire, and at most the table bus run of about 220 um from the
# builder. The top therefore gets 40% of the period and the tile 60%, because
# the tile's side also carries the run from the edge pin to a port register deep
# in the strip and the skew between the two trees.
set outside_share 0.4
set inputs [get_ports {rst_n tbl_* idx_* drn_pop scan_in*}]
set outputs [get_ports {drn_valid drn_data* scan_out*}]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Core data and control ports

# rst_n comes from a register beside the tile and is registered again at the
# port, so it is timed as data like every other input here.
set_input_delay {*}$outside -max [expr {$outside_share * $clock_period}] $inputs
set_output_delay {*}$outside -max [expr {$outside_share * $clock_period}] $outputs

# The minimum delays are the top's shortest side of each crossing less the
# 20 ps boundary skew, the derates on the clock paths that the two levels do
# not share, and the port registers' offset from the mean arrival. Index,
# reset and pop come from registers beside the tile, whose clock parts from the
# tile's at the trunk tap. The table bus and the sideband come over the
# broadcast trunk from registers whose clock parts at the root. Outputs are
# held for the top register's hold time, and also for the reconvergence credit
# that the timer gives an output between its register and the reference.
set_input_delay {*}$outside -min 12 [get_ports {rst_n idx_data* drn_pop}]
set_input_delay {*}$outside -min 23 [get_ports {tbl_* idx_valid idx_swap idx_slot* idx_plane* idx_first idx_last}]
set_output_delay {*}$outside -min -35 [get_ports {drn_valid drn_data*}]

# Scan chain ends

# scan_in comes from the scan flop at the end of the neighbouring tile's chain
# or of the top's, with no budget on its skew, so no top side is counted. Its
# hold is timed at the top in shift mode only.
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# Scan enable

# scan_en is static in both sign-off modes but left free here, so it gets the
# same budget as a data input and its buffer tree to the scan flops and clock
# gate test enables is built and timed like one.
set_input_delay {*}$outside -max [expr {$outside_share * $clock_period}] [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
