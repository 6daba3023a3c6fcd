source flow/setup.tcl
source flow/corners.tcl
source eco/grid.tcl

# RELEASED TILE

set release $::env(RELEASE_DIR)
set clock_tree_built 1
read_db $release/fill.odb
read_sdc $sdc_file
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
read_spef $release/route_eco.spef

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set timing_before [lmap scene {ss ff} {list [sta::worst_slack -max -scene $scene] [sta::worst_slack -min -scene $scene]}]

# NORTH STRAPS

# The index input buffers packed under the dense pin field at the west of the
# north edge draw their current through the rails of the top rows and the
# M5 straps from the last M6 pair, 2 um further south. Two M6 segments over
# those rows, one a rail, join the tops of the M5 straps across the field
# and become power pins that the top lands on. They stay inside the ends of
# the M5 straps, so the M5 tracks of the pins above stay free.
set north_span {9.9 25.7}
set strap_width [expr {round([dict get $strap_m6 width] * $dbu)}]
set strap_spacing [expr {round([dict get $strap_m6 spacing] * $dbu)}]
lassign [lmap x $north_span {expr {round($x * $dbu)}}] span_x0 span_x1

set straps [dict create]
set strap_top [dict create]
foreach name {VDD VSS} {
    set net [$block findNet $name]
    set in_span {}
    foreach shape [supply_shapes $net M5] {
        lassign $shape x0 y0 x1 y1
        if {($x0 + $x1) / 2 >= $span_x0 && ($x0 + $x1) / 2 <= $span_x1} {
            lappend in_span $shape
        }
    }
    dict set straps $name $in_span
    dict set strap_top $name [tcl::mathfunc::min {*}[lmap shape $in_span {lindex $shape 3}]]
}
set x0 [tcl::mathfunc::min {*}[lmap shape [concat {*}[dict values $straps]] {lindex $shape 0}]]
set x1 [tcl::mathfunc::max {*}[lmap shape [concat {*}[dict values $straps]] {lindex $shape 2}]]

# The net whose M5 straps end higher takes the upper segment.
lassign [lsort -command {apply {{a b} {expr {[dict get $::strap_top $b] - [dict get $::strap_top $a]}}}} {VDD VSS}] upper lower
set upper_top [dict get $strap_top $upper]
set lower_top [expr {$upper_top - $strap_width - $strap_spacing}]
if {$lower_top > [dict get $strap_top $lower]} {
    error "the $lower segment would end above its M5 straps"
}
set segments [list $upper [list $x0 [expr {$upper_top - $strap_width}] $x1 $upper_top] \
    $lower [list $x0 [expr {$lower_top - $strap_width}] $x1 $lower_top]]

set new_shapes {}
set vias_added 0
foreach {name box} $segments {
    set net [$block findNet $name]
    lassign $box sx0 sy0 sx1 sy1
    set wire [odb::dbSWire_create $net ROUTED]
    odb::dbSBox_create $wire [$tech findLayer M6] {*}$box STRIPE
    lappend new_shapes [list M6 {*}$box]
    set via [grid_via $net M5 M6 [expr {[lindex [dict get $straps $name] 0 2] - [lindex [dict get $straps $name] 0 0]}] $strap_width]
    foreach shape [dict get $straps $name] {
        set x [expr {([lindex $shape 0] + [lindex $shape 2]) / 2}]
        set y [expr {($sy0 + $sy1) / 2}]
        odb::dbSBox_create $wire $via $x $y STRIPE
        lappend new_shapes {*}[via_shapes $via $x $y [list [list M5 {*}$shape] [list M6 {*}$box]]]
        incr vias_added
    }

    # New pin shape on the net's M6 pin
    set pin [lindex [[lindex [$net getBTerms] 0] getBPins] 0]
    odb::dbBox_create $pin [$tech findLayer M6] {*}$box
    puts [format "grid eco: %s segment %.3f %.3f %.3f %.3f um" $name {*}[lmap value $box {expr {double($value) / $dbu}}]]
}

# ROUTE AGAIN

# Only the nets whose wires stand where the segments and their vias now are
# lose their wires and are routed again.
set displaced [displaced_nets $block $new_shapes]
puts "grid eco: [llength $displaced] nets displaced"
global_route -start_incremental
foreach net $displaced {
    odb::dbWire_destroy [$net getWire]
}
global_route -end_incremental

set violations_file $build/reports/grid_eco_drc.rpt
detailed_route -output_drc $violations_file -verbose 1
set file [open $violations_file]
set violations [regexp -all -line {^\s*violation type} [read $file]]
close $file
if {$violations > 0} {
    error "$violations routing violations remain, see $violations_file"
}
set antenna_violations [check_antennas -report_file $build/reports/grid_eco_antenna.rpt]
global_connect

write_db $build/fill.odb.next
write_def $build/fill.def
file rename -force $build/fill.odb.next $build/fill.odb
write_verilog -remove_cells [fill_masters $fill_cells] $build/route_eco.v

# EXTRACTED TIMING

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/route_eco.spef
read_spef $build/route_eco.spef

set timing_after [lmap scene {ss ff} {list [sta::worst_slack -max -scene $scene] [sta::worst_slack -min -scene $scene]}]
set timing_rows {}
foreach scene {ss ff} before $timing_before after $timing_after {
    lappend timing_rows [format "%s setup %.1f -> %.1f hold %.1f -> %.1f" $scene \
        [lindex $before 0] [lindex $after 0] [lindex $before 1] [lindex $after 1]]
}
puts "grid eco: [join $timing_rows {; }]"
write_stage_report grid_eco [list segments [list [dict keys $segments]] vias_added $vias_added \
    nets_displaced [llength $displaced] router_violations $violations antenna_violations $antenna_violations \
    timing [list [join $timing_rows {; }]]]
