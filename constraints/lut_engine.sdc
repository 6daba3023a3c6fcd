# CLOCKS

create_clock -name clk -period 709 [get_ports clk]
create_clock -name apb_clk -period 5000 [get_ports apb_clk]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test clock muxes

# u_core_clock_mux and u_apb_clock_mux each pass exactly one of their inputs,
# so scan_clk never shares a register with clk or apb_clk. Only these pairs are
# exclusive; clk and apb_clk stay timed against each other through the bounds
# on their crossings below.
# The sign-off modes select the muxes by case analysis instead, so the groups
# stand only where test_mode is free, and the crossings at the tile scan pins
# keep the bounds that the mode files give them.
if {![info exists scan_enable_held]} {
    set_clock_groups -physically_exclusive -group [get_clocks clk] -group [get_clocks scan_clk]
    set_clock_groups -physically_exclusive -group [get_clocks apb_clk] -group [get_clocks scan_clk]
}

# ON-CHIP VARIATION

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DRIVERS AND LOADS

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORT BUDGETS

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival apb_clk]
set scan [at_mean_arrival scan_clk]

# In shift mode only scan_clk runs, and the mode file times the functional
# ports against it instead.
if {![info exists shift_mode]} {

    # Activation and index ports

    set streams_in [get_ports {act_valid act_data* idx_valid idx_data*}]
    set streams_out [get_ports {act_ready idx_ready}]
    set_input_delay {*}$core -max 280 $streams_in
    set_input_delay {*}$core -min 0 $streams_in
    set_output_delay {*}$core -max 280 $streams_out
    set_output_delay {*}$core -min 0 $streams_out

    # Result port

    set_input_delay {*}$core -max 320 [get_ports res_ready]
    set_input_delay {*}$core -min 0 [get_ports res_ready]
    set_output_delay {*}$core -max 320 [get_ports {res_valid res_data*}]
    set_output_delay {*}$core -min 0 [get_ports {res_valid res_data*}]

    # APB port

    set apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_pstrb* apb_pprot*}]
    set apb_out [get_ports {apb_prdata* apb_pready apb_pslverr}]
    set_input_delay {*}$apb -max 2500 $apb_in
    set_input_delay {*}$apb -min 0 $apb_in
    set_output_delay {*}$apb -max 2500 $apb_out
    set_output_delay {*}$apb -min 0 $apb_out

}

# Scan port

# The tester side gets 40% of the scan period, as a tile's neighbours do.
# scan_en is static in both sign-off modes but left free here, so it is timed
# like scan data and its buffer tree is built.
set scan_share 0.4
set scan_ports [get_ports {scan_in* scan_en}]
set_input_delay {*}$scan -max [expr {$scan_share * 10000}] $scan_ports
set_input_delay {*}$scan -min 0 $scan_ports
set_output_delay {*}$scan -max [expr {$scan_share * 10000}] [get_ports scan_out*]
set_output_delay {*}$scan -min 0 [get_ports scan_out*]

# Functional ports in shift
#
# Only scan_clk runs in shift, so each functional port is timed against it
# with the scan port's share, and none is left unconstrained. The flow times
# them too, where test_mode is free, so that their hold is repaired: in shift
# the APB inputs reach registers behind the APB tree's delay chain, and missed
# hold by 24 ps at SS when only the shift mode timed them.
if {![info exists scan_enable_held] || [info exists shift_mode]} {
    set functional_in [get_ports {act_valid act_data* idx_valid idx_data* res_ready apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_pstrb* apb_pprot*}]
    set functional_out [get_ports {act_ready idx_ready res_valid res_data* apb_prdata* apb_pready apb_pslverr}]
    set_input_delay {*}$scan -max [expr {$scan_share * 10000}] -add_delay $functional_in
    set_input_delay {*}$scan -min 0 -add_delay $functional_in
    set_output_delay {*}$scan -max [expr {$scan_share * 10000}] -add_delay $functional_out
    set_output_delay {*}$scan -min 0 -add_delay $functional_out
}

# test_mode only selects the two clock muxes and is held by case analysis in
# both sign-off modes, so it carries no data and gets no delay.

# ASYNCHRONOUS RESETS

# Each reset pin reaches only the first stage of two-flop synchronizers: rst_n
# those of the core reset and of the APB side's view of it, apb_rst_n that of
# the APB reset. Each is bounded by one period of the fastest clock that
# samples it, with no hold check, since the synchronizer absorbs any arrival.
set_max_delay -ignore_clock_latency 709 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency 5000 -from [get_ports apb_rst_n]
set_false_path -hold -from [get_ports apb_rst_n]

# APB AND CORE CROSSINGS

# cfg_cdc moves a request with its held address, data and strobes to the core,
# and the acknowledge with the held read data and error back. Each flag passes
# a two-flop synchronizer before anything reads the data it qualifies, so these
# paths need no clocked check. They are bounded by one core period, which keeps
# a held word and its flag within one core cycle of each other, and have no
# hold check because a held word loads only before its flag rises and stays
# until the next request. The core reset blocks a load of the read data.
set apb_to_core [get_cells {u_cfg_cdc.req* u_cfg_cdc.access_*}]
set core_to_apb [get_cells {u_cfg_cdc.ack* u_cfg_cdc.rdata_hold* u_cfg_cdc.error_hold*}]
set_max_delay -ignore_clock_latency 709 -from $apb_to_core -to [get_clocks clk]
set_false_path -hold -from $apb_to_core -to [get_clocks clk]
set_max_delay -ignore_clock_latency 709 -from $core_to_apb -to [get_clocks apb_clk]
set_false_path -hold -from $core_to_apb -to [get_clocks apb_clk]

# Chain 7 passes from the core tree to the APB tree at the lockup latch
# scan_lockup, which exists once the chains are stitched. Both trees carry
# scan_clk while the chain shifts; with clk and apb_clk the hand-off is a
# crossing like those above, and it gets the same bound.
set lockup [get_cells -quiet scan_lockup]
if {[llength $lockup]} {
    set_max_delay -ignore_clock_latency 709 -from $lockup -to [get_clocks apb_clk]
    set_false_path -hold -from $lockup -to [get_clocks apb_clk]
}

# SCAN DATA WITHIN ONE CLOCK

# A scan flop's setup check on SI has no condition on SE, so the sign-off
# modes time a scan input's setup within clk even with scan_en held at 0. The
# flow times it too: one such input, at the end of the drain capture enable's
# buffer tree, missed setup by 2.5 ps at sign-off while the flow left it out.
