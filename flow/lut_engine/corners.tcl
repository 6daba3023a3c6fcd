# FAST CORNER

# The cells' fast libraries share their slow twins' names but for the
# corner. The tile's fast view joins them, since a scene leaves out every
# library that is not named in it.
foreach vt {LVT RVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        set slow [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
        read_liberty [string map {_SS_ _FF_} $slow]
    }
}
set fast_block_libs $::env(TILE_LIB_FAST)
foreach lib $fast_block_libs {
    read_liberty $lib
}
set slow_names [lmap library [get_libs *_SS_*] {get_name $library}]
set fast_names [lmap library [get_libs *_FF_*] {get_name $library}]
foreach lib $block_libs {
    lappend slow_names [file rootname [file tail $lib]]
}
foreach lib $fast_block_libs {
    lappend fast_names [file rootname [file tail $lib]]
}
define_scene ss -liberty $slow_names
define_scene ff -liberty $fast_names

# STAGE REPORT

file mkdir $build/reports

# Figures of both corners, then the worst paths, the clock arrival at the
# tile pins against the registers, and the limits.
proc write_stage_report {stage {extra {}}} {
    global build tile_master
    file mkdir $build/reports
    set report $build/reports/$stage.txt
    set summary [open $report w]
    foreach {name value} $extra {
        puts $summary "$name $value"
    }
    foreach scene {ss ff} {
        puts $summary [format "wns_%s %.1f" $scene [expr {min(0, [sta::worst_slack -max -scene $scene])}]]
        puts $summary [format "tns_%s %.1f" $scene [sta::total_negative_slack -max -scene $scene]]
        puts $summary [format "worst_setup_%s %.1f" $scene [sta::worst_slack -max -scene $scene]]
        puts $summary [format "worst_hold_%s %.1f" $scene [sta::worst_slack -min -scene $scene]]
    }
    set tiles [get_cells -filter "ref_name == $tile_master" *]
    set tile_clocks [get_pins -of_objects $tiles -filter "name == clk"]
    foreach scene {ss ff} {
        set registers [clock_arrivals [all_registers -edge_triggered -clock_pins] $scene]
        set pins [clock_arrivals $tile_clocks $scene]
        puts $summary [format "register_clock_%s %.1f to %.1f" $scene [lindex $registers 0] [lindex $registers end]]
        puts $summary [format "tile_clock_pin_%s %.1f to %.1f" $scene [lindex $pins 0] [lindex $pins end]]
    }
    close $summary

    foreach scene {ss ff} {
        report_clock_skew -setup -scenes $scene >> $report
        report_checks -path_delay max -scenes $scene -group_path_count 5 -format end >> $report
        report_checks -path_delay min -scenes $scene -group_path_count 5 -format end >> $report
        report_checks -path_delay max -scenes $scene -fields {slew cap fanout} -digits 1 >> $report
        report_checks -path_delay min -scenes $scene -fields {slew cap fanout} -digits 1 >> $report
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
}

# Midpoints of the early and late arrival of clk at the given pins, sorted.
proc clock_arrivals {pins scene} {
    set arrivals {}
    foreach pin $pins {
        with_output_to_variable arrival {report_arrival -scene $scene -digits 3 $pin}
        if {[regexp {\(clk \^\) r ([-\d.]+):([-\d.]+)} $arrival -> early late]} {
            lappend arrivals [expr {($early + $late) / 2}]
        }
    }
    return [lsort -real $arrivals]
}
