set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set corner $::env(CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7
source flow/$level.tcl

set_thread_count $::env(THREADS)

# TECHNOLOGY AND ONE CORNER

# Only this corner's libraries are read: with a second corner in the session
# the fast view would take the slow clock-to-output delays.
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach vt {LVT RVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        set slow [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
        read_liberty [string map [list _SS_ _${corner}_] $slow]
    }
}

# ROUTED TILE

read_db $build/fill.odb
read_spef $build/route_eco.spef
set clock_tree_built 1
read_sdc constraints/${level}_views.sdc

# TIMING MODEL

write_timing_model -library_name ${level}_$corner -cell_name $level $build/views/${level}_$corner.lib

# PORT REGISTER CLOCK

# The top matches each branch that faces the tile to the port registers that
# it faces, not to the middle of the whole tree. For each group of ports this
# gives the mean arrival at their registers less the middle of the earliest
# early and the latest late arrival, which the view's tree paths give.
proc clock_arrival {pin} {
    with_output_to_variable text {report_arrival -digits 3 $pin}
    if {![regexp {\(clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
        error "no arrival of clk at [get_full_name $pin]"
    }
    return [list $early $late]
}

set earliest inf
set latest -inf
foreach pin [all_registers -edge_triggered -clock_pins] {
    lassign [clock_arrival $pin] early late
    set earliest [expr {min($earliest, $early)}]
    set latest [expr {max($latest, $late)}]
}
set tree_middle [expr {($earliest + $latest) / 2}]
set offsets [open $build/views/${level}_${corner}_port_clock.txt w]
foreach {group direction patterns} $port_clock_groups {
    set registers [dict create]
    foreach port [get_ports $patterns] {
        set ends [expr {$direction eq "in" ? [get_fanout -from $port -endpoints_only -flat] : [get_fanin -to $port -startpoints_only -flat]}]
        foreach end $ends {
            set clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $end] -filter "name == CLK"]
            if {$clock_pin ne ""} {
                dict set registers [get_full_name $clock_pin] $clock_pin
            }
        }
    }
    if {![dict size $registers]} {
        error "no port registers for the group $group"
    }
    set sum 0.0
    dict for {name pin} $registers {
        lassign [clock_arrival $pin] early late
        set sum [expr {$sum + ($early + $late) / 2}]
    }
    puts $offsets [format "%s %.2f %d" $group [expr {$sum / [dict size $registers] - $tree_middle}] [dict size $registers]]
}
close $offsets

# CORNER SUMMARY

set clock_slew 0.0
foreach pin [all_registers -clock_pins] {
    set clock_slew [expr {max($clock_slew, [get_property $pin slew_max])}]
}
set report [open $build/reports/timing_view_$corner.txt w]
puts $report [format "worst_setup %.1f" [sta::worst_slack -max]]
puts $report [format "worst_hold %.1f" [sta::worst_slack -min]]
puts $report [format "clock_pin_slew_max %.1f" $clock_slew]
close $report
