set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set corner $::env(CORNER)
set stage $::env(SHIFT_HOLD_STAGE)
set report_file $::env(SHIFT_HOLD_REPORT)
set extra_sdc_files $::env(SHIFT_HOLD_SDC)
set platform $::env(FLOW_HOME)/platforms/asap7
source flow/$level.tcl

set_thread_count $::env(THREADS)

# TECHNOLOGY AND ONE CORNER

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $block_lefs {
    read_lef $lef
}

foreach vt {LVT RVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        set slow [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
        read_liberty [string map [list _SS_ _${corner}_] $slow]
    }
}

# Each hardened block's view of this corner lies beside its slow view.
if {[llength $block_libs] < [llength $block_lefs]} {
    error "shift_hold: a hardened block has no timing view"
}
foreach lib $block_libs {
    set view [string map [list _SS.lib _$corner.lib] $lib]
    if {![file exists $view]} {
        error "shift_hold: no $corner view $view"
    }
    read_liberty $view
}

# LAYOUT AND PARASITICS

# An ECO's folder has no stage database, so its final one is given.
if {[info exists ::env(SHIFT_HOLD_DATABASE)]} {
    set database $::env(SHIFT_HOLD_DATABASE)
} else {
    set database $build/$stage.odb
}
read_db $database
if {$stage in {detail_route route_eco}} {
    read_spef $build/$stage.spef
    set parasitics extracted
} else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    set parasitics "estimated at placement, not a result of the routed layout"
}

# CONSTRAINTS

set clock_tree_built 1
read_sdc $sdc_file
foreach sdc $extra_sdc_files {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# SCAN ENABLE AND TEST MODE FREE

# A level held by case analysis on either port, or on a scan enable pin
# behind it, would take the shift paths out of the timing this run is for.
set scan_flops [get_cells -quiet -filter {ref_name =~ SDF*} *]
set clock_gates [get_cells -quiet -filter {ref_name =~ ICG*} *]
if {![llength $scan_flops]} {
    error "shift_hold: $stage has no scan flops"
}
set enable_pins [concat [get_ports -quiet {scan_en test_mode}] \
    [get_pins -of_objects $scan_flops -filter {name == SE}] \
    [get_pins -of_objects $clock_gates -filter {name == SE}]]
set held {}
foreach pin $enable_pins {
    with_output_to_variable value {report_constant $pin}
    if {![regexp {\sX\s*$} $value]} {
        lappend held [string trim $value]
    }
}

# SCAN INPUT ENDPOINTS

set scan_inputs [concat [get_pins -of_objects $scan_flops -filter {name == SI}] \
    [get_pins -of_objects $clock_gates -filter {name == SE}]]
set untimed {}
set setup_untimed 0
set worst_scan_hold {}
set worst_scan_pin {}
foreach pin $scan_inputs {
    set setup_slack [get_property $pin slack_max]
    if {![string is double -strict $setup_slack] || abs($setup_slack) > 1e20} {
        incr setup_untimed
    }
    set slack [get_property $pin slack_min]
    if {![string is double -strict $slack] || abs($slack) > 1e20} {
        lappend untimed [get_full_name $pin]
    } elseif {$worst_scan_hold eq {} || $slack < $worst_scan_hold} {
        set worst_scan_hold $slack
        set worst_scan_pin [get_full_name $pin]
    }
}

# HOLD

set worst_hold [sta::worst_slack -min]
set hold_violations [sta::endpoint_violation_count min]
set failures {}
if {[llength $held]} {
    lappend failures "[llength $held] scan enable pins or ports held by a constant"
}
if {[llength $untimed]} {
    lappend failures "[llength $untimed] scan inputs without a hold check"
}
if {$hold_violations > 0 || $worst_hold < 0} {
    lappend failures "$hold_violations hold violations, worst [format %.1f $worst_hold] ps"
}
set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]

# REPORT

set report [open $report_file w]
puts $report "level $level"
puts $report "stage $stage"
if {[info exists ::env(SHIFT_HOLD_DATABASE)]} {
    puts $report "database $database"
}
puts $report "corner $corner"
puts $report "parasitics $parasitics"
puts $report "derates early 0.95 late 1.05"
puts $report "extra_constraints [expr {[llength $extra_sdc_files] ? $extra_sdc_files : {none}}]"
puts $report [format "worst_hold %.1f" $worst_hold]
puts $report "hold_violations $hold_violations"
puts $report [format "tns_hold %.1f" [sta::total_negative_slack -min]]
puts $report "scan_inputs [llength $scan_inputs] ([llength $scan_flops] SI of scan flops, [llength $clock_gates] SE of clock gates)"
puts $report "scan_inputs_untimed [llength $untimed]"
puts $report "scan_inputs_without_setup_check $setup_untimed"
puts $report "enable_pins_held [llength $held]"
if {$worst_scan_hold ne {}} {
    puts $report [format "worst_scan_input_hold %.1f %s" $worst_scan_hold $worst_scan_pin]
}
puts $report "verdict $verdict[expr {[llength $failures] ? ": [join $failures {, }]" : {}}]"
puts $report ""
foreach name [lrange $untimed 0 19] {
    puts $report "untimed $name"
}
foreach value [lrange $held 0 19] {
    puts $report "held $value"
}
close $report

report_checks -path_delay min -group_path_count 10 -format end >> $report_file
report_checks -path_delay min -fields {slew cap fanout} -digits 1 >> $report_file
if {[llength $scan_inputs] > [llength $untimed]} {
    report_checks -path_delay min -to $scan_inputs -group_path_count 10 -format end >> $report_file
    report_checks -path_delay min -to $scan_inputs -fields {slew cap fanout} -digits 1 >> $report_file
}

puts "shift_hold $level $corner: $verdict"
if {$verdict ne "PASS"} {
    error "shift_hold: [join $failures {, }]"
}
