set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
source flow/$level.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(TILE_LEF)
read_db $build/fill.odb
set block [ord::get_db_block]

# SUPPLY PINS

# The top has no supply ports, since the bumps feed its M9 straps directly.
# The abstract takes those straps as its VDD and VSS pins, made in this
# session only.
foreach net [$block getNets] {
    if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} {
        continue
    }
    set bterm [odb::dbBTerm_create $net [$net getName]]
    $bterm setIoType INOUT
    $bterm setSigType [$net getSigType]
    set pin [odb::dbBPin_create $bterm]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
                odb::dbBox_create $pin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
        }
    }
    $pin setPlacementStatus FIRM
}

# ABSTRACT

set lef $build/views/$level.lef
write_abstract_lef -bloat_occupied_layers $lef

# PIN CHECK

# Every signal pin must lie on the die's edge, on the side that the plan
# gives its port, since the chip reaches the block only from outside.
set die [$block getDieArea]
set faults {}
set pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    incr pins
    set name [$bterm getName]
    set box [$bterm getBBox]
    set side ""
    if {[$box yMax] == [$die yMax]} {
        set side north
    } elseif {[$box yMin] == [$die yMin]} {
        set side south
    } elseif {[$box xMin] == [$die xMin]} {
        set side west
    } elseif {[$box xMax] == [$die xMax]} {
        set side east
    }
    set planned [switch -regexp -- $name {
        {^(act_|idx_)} {expr {"north"}}
        {^res_} {expr {"south"}}
        default {expr {"west"}}
    }]
    if {$side ne $planned} {
        lappend faults "$name on the [expr {$side eq "" ? "inside" : $side}] side, planned $planned"
    }
}
set supplies [lmap bterm [$block getBTerms] {expr {[$bterm getSigType] in {POWER GROUND} ? [$bterm getName] : [continue]}}]
set report [open $build/reports/abstract.txt w]
puts $report "pins $pins"
puts $report "supply_pins [lsort -unique $supplies]"
puts $report "pin_faults [llength $faults]"
foreach fault $faults {
    puts $report $fault
}
close $report
if {[llength $faults]} {
    error "[llength $faults] pins of $lef break the pin plan, see $build/reports/abstract.txt"
}
