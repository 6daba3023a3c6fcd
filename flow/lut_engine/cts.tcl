source flow/setup.tcl
source flow/lut_engine/corners.tcl
source flow/lut_engine/bands.tcl

open_stage detail_place

set block [ord::get_db_block]

# CORE CLOCK ROOT

# The core clock mux heads the tree that reaches the eight tiles and the
# top's own registers. It goes to the centre of the north band, so that the
# trunk runs along the band to tile 0 and tile 7 alike. The way from the clk
# pin on the west edge is buffered with the tree.
set tile_clock [[[$block findInst {g_tile\[0\].u_tile}] findITerm clk] getNet]
foreach iterm [$tile_clock getITerms] {
    if {[$iterm isOutputSignal]} {
        set root [$iterm getInst]
    }
}
set die [$block getDieArea]
set north_rows {}
foreach row [$block getRows] {
    lappend north_rows [[$row getBBox] yMin]
}
set north_rows [lsort -integer -unique $north_rows]
set middle_row [lindex $north_rows end-[expr {[llength $north_rows] / 4}]]
$root setLocation [expr {([$die xMin] + [$die xMax]) / 2}] $middle_row
puts "core clock root [$root getName] ([[$root getMaster] getName]) at the centre of the north band"
join_regions
detailed_placement

# GATED BRANCHES

# Built in one pass, the tree took each clock gate for a register and hung
# 130 to 290 ps of gated branch below a pin that it had balanced with the
# registers. The branches behind the gates are therefore built first, on
# their own, and the trunk after them sees the delay behind each gate.
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
set gated_nets {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}
clock_tree_synthesis -buf_list $clock_buffers -clk_nets $gated_nets

# TRUNK

# The trunk takes every clock net from the clock ports through the clock
# muxes down to the gates, registers, latches and tiles. It balances each
# tile's clock pin against the top's registers by the tile's insertion delay
# in its Liberty view, which is that of its port registers. Its cells go on
# rows only, so none stands over a tile.
set trunk_nets {}
set todo [lmap port {clk apb_clk scan_clk} {$block findNet $port}]
while {[llength $todo] > 0} {
    set todo [lassign $todo net]
    if {[lsearch -exact $trunk_nets [$net getName]] >= 0} {
        continue
    }
    lappend trunk_nets [$net getName]
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {![$iterm isInputSignal] || [$master getType] eq "BLOCK" || [$master isSequential]
            || [regexp {^(ICG|DLL)} [$master getName]]} {
            continue
        }
        foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend todo [$output getNet]
            }
        }
    }
}

# The APB clock mux is the one load of apb_clk until the trunk is built. Its
# gate may take scan_clk on more than one pin.
set apb_mux [[lindex [[$block findNet apb_clk] getITerms] 0] getInst]
set apb_scan_pins {}
foreach iterm [$apb_mux getITerms] {
    if {[$iterm getNet] eq [$block findNet scan_clk]} {
        lappend apb_scan_pins [get_pins [$apb_mux getName]/[[$iterm getMTerm] getName]]
    }
}
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -clk_nets $trunk_nets
report_cts -out_file $build/reports/cts_tree.txt

# SHIFT CLOCK INTO THE APB TREE

# In shift both trees carry scan_clk, and the APB tree is some 500 ps shorter
# than the core tree, which is balanced to the tiles. The functional paths
# between the two trees then miss hold by that much in shift, and the buffers
# that would mend it break their 709 ps bound in function. A delay chain on
# the APB clock mux's scan_clk input matches the two trees in shift alone.
proc scan_clock_latency {registers} {
    set total 0.0
    set count 0
    foreach pin $registers {
        with_output_to_variable arrival {report_arrival -scene ss -digits 3 $pin}
        if {[regexp {\(scan_clk \^\) r ([-\d.]+):([-\d.]+)} $arrival -> early late]} {
            set total [expr {$total + ($early + $late) / 2}]
            incr count
        }
    }
    return [expr {$count ? $total / $count : 0.0}]
}

set core_registers [all_registers -clock clk -edge_triggered -clock_pins]
set apb_registers [all_registers -clock apb_clk -edge_triggered -clock_pins]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set shortfall [expr {[scan_clock_latency $core_registers] - [scan_clock_latency $apb_registers]}]
set chain 0
while {$shortfall > $scan_clock_match && $chain < 60} {
    insert_buffer -buffer_cell $scan_delay_cell -load_pins $apb_scan_pins \
        -buffer_name scan_clock_delay_$chain -net_name scan_clock_delay_$chain
    incr chain
    estimate_parasitics -placement
    set shortfall [expr {[scan_clock_latency $core_registers] - [scan_clock_latency $apb_registers]}]
}
set_dont_touch [get_cells -quiet scan_clock_delay*]
puts [format "scan_clk: %d delay cells before the APB tree, core tree %.1f ps later than it" $chain $shortfall]

# PORT BUDGETS ON THE TREE

# The port delays count from the mean clock arrival at the registers, which
# exists only now, so the constraints are read again.
set clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement

# TIMING REPAIR

repair_timing -setup -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
move_into_bands
join_regions
detailed_placement
check_placement -verbose

save_stage cts

estimate_parasitics -placement
write_stage_report cts
