source flow/setup.tcl
source flow/corners.tcl

open_stage detail_place

# CLOCK TREE

# The platform prices clock wires at 51 ohm/um, nearly three times M5's, on
# which the tree's trunks run down the strip.
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

clock_tree_synthesis -buf_list $clock_buffers -balance_levels -sink_clustering_enable
report_cts -out_file $build/reports/cts_tree.txt

# PORT BUDGETS ON THE TREE

# The port delays count from the mean clock arrival at the registers, which
# exists only now, so the constraints are read again.
set clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement

# TIMING REPAIR

# Hold waits for global routing. On placement estimates the port input paths
# took up to three buffers where the routed path then held by 21 ps.
repair_timing -setup
detailed_placement
check_placement -verbose

save_stage cts

estimate_parasitics -placement
write_stage_report cts

# CLOCK BUFFER SPREAD

# Clock buffers and registers by band of rows, from south to north, to show
# that the tree's cells follow its registers and do not pile up over the PE
# rows that placement packed tightest.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set band_count 20
set band_height [expr {double([$core dy]) / $band_count}]
for {set band 0} {$band < $band_count} {incr band} {
    foreach count {area registers buffers} {
        dict set spread $band $count 0
    }
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match TAPCELL* [$master getName]]} {
        continue
    }
    set band [expr {min($band_count - 1, int(([lindex [$inst getLocation] 1] - [$core yMin]) / $band_height))}]
    dict with spread $band {
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
        if {[$master isSequential]} {
            incr registers
        } elseif {[regexp {^(BUF|INV)} [$master getName]]
                  && [[[$inst getFirstOutput] getNet] getSigType] eq "CLOCK"} {
            incr buffers
        }
    }
}
set report [open $build/reports/cts_spread.txt w]
puts $report [format "%-14s %12s %10s %14s %18s" band_um utilization registers clock_buffers registers_per_buffer]
dict for {band counts} $spread {
    dict with counts {
        puts $report [format "%6.1f-%6.1f %11.1f%% %10d %14d %18.1f" \
            [expr {$band * $band_height / $dbu}] [expr {($band + 1) * $band_height / $dbu}] \
            [expr {100 * $area / ([$core dx] * $band_height)}] $registers $buffers \
            [expr {$buffers ? double($registers) / $buffers : 0}]]
    }
}
close $report
