set top $env(DESIGN_TOP)
set out $env(BUILD_DIR)
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM

set_thread_count $env(THREADS)

# LIBRARIES

# Slow corner in three flavours; the first file sets the units (ps, fF).
foreach vt {LVT RVT SLVT} {
    read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
    foreach group {INVBUF SIMPLE AO OA} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
    }
}

# The platform's usual list, plus the Q-output flops, which have no scan twin.
# The scan swap after the floorplan needs every register on a DFFHQN or DFFLQN.
# Clock gates stay usable because every one is instantiated through cg_icg and
# none is inferred.
set_dont_use -quiet {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DFFASRHQN*}

# REGISTERS AND HIERARCHY

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
if {$env(KEEP_MODULES) ne ""} {
    set_keep_hierarchy -in_place {*}$env(KEEP_MODULES)
}

# DESIGN

set options [list -top $top]
# Both levels take ROWS from the package lut_sizes alone.
if {$env(ROWS) ne ""} {
    lappend options -define LUT_ROWS=$env(ROWS)
}
foreach box $env(BLACKBOXES) {
    lappend options -blackbox $box
}
read_rtl {*}$options {*}$env(RTL_FILES)
read_sdc -read_dir /opt/signoff $env(SDC_FILE)

# Instantiated clock gates stay as written, even where an enable is constant,
# and so do the clock muxes' select cells.
set_dont_touch [get_cells -hierarchical *u_icg]
set_dont_touch [get_cells -quiet -hierarchical {*clock_mux.u_select *clock_mux.u_sel_inv}]

# BUILD

synthesize -stages $out/stages
report_results > $out/synth_results.txt
report_cell_usage -flat > $out/synth_cells.txt
report_estimate > $out/synth_estimate.txt
write_register_record -flat $out/synth_registers.tsv

# SCAN SWAP FORECAST

# The layout swaps each flop one for one to its scan twin of the same size and
# flavour, so the cell count stays and the area grows by the difference.
set cell_count 0
set register_count 0
set gate_count 0
set slvt_count 0
set area 0.0
set scan_area 0.0
set block_count 0
foreach cell [get_cells *] {
    set ref [get_property $cell ref_name]
    if {$ref in $env(BLACKBOXES)} {
        incr block_count
        continue
    }
    set cell_area [get_property [get_lib_cells */$ref] area]
    incr cell_count
    set area [expr {$area + $cell_area}]
    if {[regexp {^DFF([HL])QN(x\d+_ASAP7_75t_\w+)$} $ref -> edge rest]} {
        incr register_count
        set cell_area [get_property [get_lib_cells */SDF$edge$rest] area]
    }
    if {[string match ICG* $ref]} {
        incr gate_count
    }
    if {[string match *_SL $ref]} {
        incr slvt_count
    }
    set scan_area [expr {$scan_area + $cell_area}]
}
set summary [open $out/synth_summary.txt w]
puts $summary "cells $cell_count"
puts $summary "registers $register_count"
puts $summary "clock_gates $gate_count"
puts $summary "hardened_blocks $block_count"
puts $summary [format "slvt_share_pct %.1f" [expr {100.0 * $slvt_count / $cell_count}]]
puts $summary [format "area_um2 %.1f" $area]
puts $summary [format "area_after_scan_swap_um2 %.1f" $scan_area]
close $summary
write_netlist -flat -paths $out/synth.v.next
file rename -force $out/synth.v.next $out/synth.v
