set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
source flow/$level.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
if {[info exists ::env(TILE_LEF)] && $level ne "lut_tile"} {
    read_lef $::env(TILE_LEF)
}
read_db $build/fill.odb
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# STRAPS BY NET AND LAYER

# One line per net, layer and strap width: direction, count, the pitch
# between neighbours of the same net (their median), and the first and last
# centre line. Rails and straps as the layout holds them, for the chip's
# grid to land on.
set lines {}
foreach net [$block getNets] {
    if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} {
        continue
    }
    set shapes [dict create]
    set cuts [dict create]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
                dict incr cuts "[[$via getBottomLayer] getName] to [[$via getTopLayer] getName]"
                continue
            }
            set layer [[$box getTechLayer] getName]
            set horizontal [expr {[$box getDX] >= [$box getDY]}]
            set width [expr {($horizontal ? [$box getDY] : [$box getDX]) / $dbu}]
            set centre [expr {($horizontal ? ([$box yMin] + [$box yMax]) : ([$box xMin] + [$box xMax])) / 2.0 / $dbu}]
            dict lappend shapes [list $layer [expr {$horizontal ? "horizontal" : "vertical"}] [format %.3f $width]] $centre
        }
    }
    dict for {key centres} $shapes {
        lassign $key layer direction width
        set centres [lsort -real -unique $centres]
        set gaps {}
        for {set i 1} {$i < [llength $centres]} {incr i} {
            lappend gaps [expr {[lindex $centres $i] - [lindex $centres $i-1]}]
        }
        set pitch [expr {[llength $gaps] ? [lindex [lsort -real $gaps] [expr {[llength $gaps] / 2}]] : 0.0}]
        lappend lines [format "%-4s %-4s %-10s %8s %6d %9.3f %10.3f %10.3f" [$net getName] $layer $direction $width \
            [llength $centres] $pitch [lindex $centres 0] [lindex $centres end]]
    }
    dict for {via count} $cuts {
        lappend lines [format "%-4s vias %-12s %14d" [$net getName] $via $count]
    }
}

set die [$block getDieArea]
set report [open $build/reports/grid.txt w]
puts $report [format "die %.3f x %.3f um" [expr {[$die dx] / $dbu}] [expr {[$die dy] / $dbu}]]
puts $report [format "%-4s %-4s %-10s %8s %6s %9s %10s %10s" net layer direction width_um lines pitch_um first_um last_um]
foreach line [lsort $lines] {
    puts $report $line
}
close $report
