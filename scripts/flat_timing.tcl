set build $::env(BUILD_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $build

# TOP PARASITICS BEFORE ROUTING

# Until the top is routed, its netlist and estimated parasitics are written
# from the global-route database, so that the flat run can be tried early.
# That run can only end incomplete.
if {$::env(FLAT_STEP) eq "estimate"} {
    source flow/setup.tcl
    read_db $::env(TOP_DATABASE)
    source $platform/setRC.tcl
    estimate_parasitics -global_routing -spef_file $::env(TOP_SPEF)
    write_verilog $::env(TOP_NETLIST)
    exit
}

# TILE PORT DELAYS

# The tile's own minimum delay on each port pattern. A line that sets a
# minimum delay in any other form is kept as unread, and the verdict fails on
# it, so that no pin is checked against a delay it does not have.
set tile_sdc $::env(TILE_SDC)
set port_delays {}
set unread {}
set channel [open $tile_sdc]
set text [string map [list "\\\n" " "] [read $channel]]
close $channel
foreach line [split $text \n] {
    if {![regexp {^\s*set_(input|output)_delay\s} $line -> direction]} continue
    if {[regexp {\s-max\s} $line] && ![regexp {\s-min\s} $line]} continue
    if {[regexp {\s-min\s+(-?[\d.]+)\s+\[get_ports\s+(\{[^\}]*\}|[^\s\]]+)\]\s*$} $line -> value ports]} {
        foreach pattern [string trim $ports "{}"] {
            lappend port_delays [list $direction $pattern $value]
        }
    } else {
        lappend unread [string trim $line]
    }
}

# The bound test reads a constraint file alone and stops here.
if {$::env(FLAT_STEP) eq "delays"} {
    set figures [open $build/figures.tsv w]
    puts $figures "tile_sdc\t$tile_sdc\nbound_sdc_unread\t[llength $unread]\nbound_sdc_delays\t[llength $port_delays]"
    close $figures
    exit
}

set_thread_count $::env(THREADS)
set corner $::env(CORNER)
foreach name {TOP_NETLIST TOP_SPEF TILE_NETLIST TILE_SPEF MODE_SDC} {
    if {![file exists $::env($name)]} {
        error "$name $::env($name) does not exist"
    }
}
set figures [open $build/figures.tsv.next w]
set details [open $build/paths.txt w]

proc figure {name value} {
    puts $::figures "$name\t$value"
}

proc detail {title text} {
    puts $::details "# $title\n\n$text\n"
}

figure corner $corner
figure top_stage $::env(TOP_STAGE)
foreach name {TOP_NETLIST TOP_SPEF TILE_NETLIST TILE_SPEF MODE_SDC} {
    figure [string tolower $name] $::env($name)
}
set case_sdc [expr {[info exists ::env(CASE_SDC)] ? $::env(CASE_SDC) : ""}]
figure case_sdc [expr {$case_sdc eq "" ? "none" : $case_sdc}]
figure tile_sdc $tile_sdc

# ONE CORNER

foreach vt {LVT RVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        set slow [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
        read_liberty [string map [list _SS_ _${corner}_] $slow]
    }
}

# BOTH LEVELS

# No LEF is read, so lut_tile links to the tile's routed netlist and not to
# its abstract, and the hierarchy is kept for the tile pins.
read_verilog $::env(TOP_NETLIST)
read_verilog $::env(TILE_NETLIST)
link_design -hier lut_engine

# A tile that did not link to its netlist stays an empty box like the tap
# cells, which have no timing view.
set tiles [get_cells -filter "ref_name == lut_tile" *]
set unlinked {}
foreach cell [get_cells -hierarchical -filter "is_hierarchical == false" *] {
    if {[get_property $cell liberty_cell] eq "NULL" && ![string match TAPCELL* [get_property $cell ref_name]]} {
        lappend unlinked [get_full_name $cell]
    }
}
figure tile_instances [llength $tiles]
figure unlinked_instances [llength $unlinked]
detail "unlinked instances" [join [lrange $unlinked 0 99] \n]

# PARASITICS

proc unannotated_drivers {} {
    with_output_to_variable text {report_parasitic_annotation -report_unannotated}
    regexp {Found (\d+) unannotated drivers} $text -> count
    regexp {Found (\d+) partially unannotated drivers} $text -> partial
    set pins {}
    foreach line [split $text \n] {
        if {[regexp {^\s+(\S.*)$} $line -> name]} {
            lappend pins [string map {\\ {}} $name]
        }
    }
    return [list $count $partial $pins]
}

# Every driver is counted once before any file is read, so each file's share
# is what it takes off the unannotated count.
lassign [unannotated_drivers] drivers
figure drivers $drivers
read_spef $::env(TOP_SPEF)
lassign [unannotated_drivers] left
figure annotated_top [expr {$drivers - $left}]
foreach tile $tiles {
    if {![get_property $tile is_hierarchical]} continue
    set path [get_full_name $tile]
    read_spef -path $path $::env(TILE_SPEF)
    lassign [unannotated_drivers] now
    figure annotated_$path [expr {$left - $now}]
    set left $now
}

# A driver without a net or without loads needs no parasitics (unused ports
# and the full adders' inner carry pins), so only loaded ones count.
lassign [unannotated_drivers] count partial pins
set missing {}
foreach name $pins {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set pin [get_ports -quiet $name]
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
        lappend missing $name
    }
}
figure unannotated_loaded [llength $missing]
figure partially_annotated $partial
set missing_by_owner [dict create]
foreach name $missing {
    set owner top
    regexp {^(g_tile\[\d+\]\.u_tile)/} $name -> owner
    dict incr missing_by_owner $owner
}
dict for {owner number} $missing_by_owner {
    figure unannotated_loaded_$owner $number
}
detail "loaded drivers without parasitics" [join [lrange $missing 0 99] \n]

# FUNCTION MODE

set clock_tree_built 1
read_sdc $::env(MODE_SDC)

# The mode bounds the paths to the tile scan inputs and from the tile scan
# outputs at those pins. Flat, a tile pin is a hierarchical pin that ends
# and starts no path, so the same bounds and hold exceptions are given
# through the pins instead.
foreach pattern {scan_in* scan_out*} {
    set tile_scan [get_pins -of_objects $tiles -filter "name =~ $pattern"]
    set_max_delay -ignore_clock_latency 10000 -through $tile_scan
    set_false_path -hold -through $tile_scan
}

set_propagated_clock [all_clocks]
if {$case_sdc ne ""} {
    read_sdc $case_sdc
}

# SLACK

figure setup_wns [format %.2f [sta::worst_slack -max]]
figure hold_wns [format %.2f [sta::worst_slack -min]]
figure setup_tns [format %.2f [sta::total_negative_slack -max]]
figure hold_tns [format %.2f [sta::total_negative_slack -min]]

# Endpoints are counted by their pin slack, which takes far less memory than
# a path to each.
set endpoints [concat [all_registers -data_pins] [all_outputs]]
foreach side {max min} {
    set violations 0
    foreach pin $endpoints {
        set slack [get_property $pin slack_$side]
        if {[string is double -strict $slack] && $slack < 0} {
            incr violations
        }
    }
    figure violating_endpoints_$side $violations
}

# In the function mode scan_clk still reaches the core registers, because
# the clock muxes are mapped with a consensus term that test_mode does not
# block. The slack above takes in those crossings, so it is also taken
# within clk alone.
figure scan_clk_registers [llength [all_registers -clock [get_clocks scan_clk] -edge_triggered -cells]]
set core [get_clocks clk]
foreach side {max min} {
    set slacks [lmap end [find_timing_paths -path_delay $side -from $core -to $core -group_path_count 1] {
        get_property $end slack
    }]
    figure core_[expr {$side eq "max" ? "setup" : "hold"}]_wns [format %.2f [tcl::mathfunc::min {*}$slacks]]
}

foreach side {max min} {
    with_output_to_variable text {report_checks -path_delay $side -group_path_count 10 -format end}
    detail "worst $side endpoints" $text
    with_output_to_variable text {report_checks -path_delay $side -format full_clock_expanded}
    detail "worst $side path" $text
    with_output_to_variable text {report_checks -path_delay $side -from $core -to $core -sort_by_slack -group_path_count 1 -format full_clock_expanded}
    detail "worst $side path within clk" $text
}

# CLOCK ARRIVALS

# A register's arrival of clk is the midpoint of its early and late arrival,
# which is the underated arrival with symmetric derates. report_arrival keeps
# each clock apart, where a pin property takes the worst over all clocks.
set arrivals [dict create]
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    with_output_to_variable text {report_arrival -digits 3 $pin}
    if {[regexp {\(clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
        set name [get_full_name $pin]
        dict set arrivals [string range $name 0 [string last / $name]-1] [expr {($early + $late) / 2}]
    }
}
figure clk_registers [dict size $arrivals]

proc group_of {instance} {
    if {[regexp {^g_tile\[(\d+)\]\.u_tile/} $instance -> tile]} {
        return tile$tile
    }
    return top
}

set by_group [dict create]
dict for {instance arrival} $arrivals {
    dict lappend by_group [group_of $instance] $arrival
}
set everything [dict values $arrivals]
dict set by_group all $everything
dict for {group values} $by_group {
    set sorted [lsort -real $values]
    figure spread_$group [format %.2f [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
    figure latency_$group [format "%.2f %.2f" [lindex $sorted 0] [lindex $sorted end]]
}

# PAIR-WISE SKEW

# Every launch and capture register of clk joined by a path to the capture
# register's data pin. Skew is the capture arrival less the launch arrival.
set pairs 0
set worst_pair [dict create]
foreach pin [all_registers -clock clk -edge_triggered -data_pins] {
    if {[get_property $pin name] ne "D"} continue
    set name [get_full_name $pin]
    set capture [string range $name 0 [string last / $name]-1]
    if {![dict exists $arrivals $capture]} continue
    set capture_arrival [dict get $arrivals $capture]
    set capture_group [group_of $capture]
    foreach start [get_fanin -to $pin -startpoints_only -flat -trace_arcs enabled] {
        set name [get_full_name $start]
        set launch [string range $name 0 [string last / $name]-1]
        if {![dict exists $arrivals $launch]} continue
        incr pairs
        set skew [expr {$capture_arrival - [dict get $arrivals $launch]}]
        set groups [list all]
        if {[group_of $launch] eq $capture_group && $capture_group ne "top"} {
            lappend groups $capture_group
        }
        foreach group $groups {
            if {![dict exists $worst_pair $group] || abs($skew) > abs([lindex [dict get $worst_pair $group] 0])} {
                dict set worst_pair $group [list $skew $launch $capture]
            }
        }
    }
}
figure skew_pairs $pairs
set text {}
dict for {group worst} $worst_pair {
    lassign $worst skew launch capture
    figure pair_skew_$group [format %.2f $skew]
    append text [format "%-6s %8.2f  %s -> %s\n" $group $skew $launch $capture]
}
detail "worst pair-wise skew by group" $text

with_output_to_variable text {
    report_clock_skew -setup -clocks clk
    report_clock_skew -hold -clocks clk
}
detail "clock skew as the timer reports it (uncertainty, derates and CRPR included)" $text

# TILE BOUNDARY

# Every tile pin but the clock and scan pins is registered on both sides:
# index, table and sideband inputs, drn_pop and rst_n in, drn_* out.
set crossing {}
foreach tile $tiles {
    foreach pin [get_pins -of_objects $tile] {
        if {![regexp {^(clk|scan_)} [get_property $pin name]]} {
            lappend crossing $pin
        }
    }
}
figure boundary_pins [llength $crossing]

set boundary_pairs 0
set over 0
set lonely 0
set hold_buffers 0
set most_buffers 0
set over_one_buffer 0
set buffers_in_tiles 0
set histogram [dict create]
set outside_delays {}
set rows {}
set boundary [dict create]
set crossings [dict create]
set capture_ends [dict create]
set top_sides [dict create]
foreach pin $crossing {
    set pin_name [get_full_name $pin]
    set launches {}
    foreach start [get_fanin -to $pin -startpoints_only -flat -trace_arcs enabled] {
        set name [get_full_name $start]
        set instance [string range $name 0 [string last / $name]-1]
        if {[dict exists $arrivals $instance]} {
            lappend launches $instance
        }
    }
    set captures {}
    foreach end [get_fanout -from $pin -endpoints_only -flat -trace_arcs enabled] {
        set name [get_full_name $end]
        set instance [string range $name 0 [string last / $name]-1]
        if {[dict exists $arrivals $instance]} {
            lappend captures $instance
            dict set capture_ends $instance $name
        }
    }
    if {![llength $launches] || ![llength $captures]} {
        incr lonely
    }

    # Skews by tile and direction, in for the tile's inputs and out for drn_*
    set direction [expr {[get_property $pin direction] eq "input" ? "in" : "out"}]
    dict set crossings $pin_name [list $pin $direction $launches $captures]
    foreach launch $launches {
        foreach capture $captures {
            incr boundary_pairs
            set skew [expr {[dict get $arrivals $capture] - [dict get $arrivals $launch]}]
            set tile [group_of [expr {$direction eq "in" ? $capture : $launch}]]
            if {abs($skew) > 20.0} {
                incr over
            }
            dict lappend boundary $tile,$direction $skew
            lappend rows [list [expr {abs($skew)}] $skew $pin_name $launch $capture]
        }
    }

    # Hold buffers on the way between the two registers, on either side
    set buffers 0
    foreach cell [concat [get_fanin -to $pin -only_cells -flat -trace_arcs enabled] \
                         [get_fanout -from $pin -only_cells -flat -trace_arcs enabled]] {
        if {[string match hold* [get_property $cell name]]} {
            incr buffers
        }
    }
    incr hold_buffers $buffers
    set most_buffers [expr {max($most_buffers, $buffers)}]
    if {$buffers > 1} {
        incr over_one_buffer
    }
    dict incr histogram $buffers
    foreach cell [get_fanout -from $pin -only_cells -flat -trace_arcs enabled] {
        set name [get_full_name $cell]
        if {[string match hold* [get_property $cell name]] && [regexp {^g_tile\[} $name]} {
            incr buffers_in_tiles
        }
    }

    # Top side of an input crossing: earliest data at the driver of the tile
    # pin less the earliest clock at its launch register
    if {$direction eq "in" && [llength $launches] == 1} {
        set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
        set launch_clock [get_pins -quiet [lindex $launches 0]/CLK]
        if {[llength $driver] == 1 && [llength $launch_clock] == 1} {
            set data [expr {min([get_property $driver arrival_min_rise], [get_property $driver arrival_min_fall])}]
            set clock [get_property $launch_clock arrival_min_rise]
            if {[string is double -strict $data] && [string is double -strict $clock]} {
                set side [expr {[regexp {^(tbl_|idx_(valid|swap|slot|plane|first|last))} [get_property $pin name]] ? "broadcast" : "beside"}]
                lappend outside_delays [list [expr {$data - $clock}] $pin_name $clock $side]
                dict set top_sides $pin_name [expr {$data - $clock}]
            }
        }
    }
}
figure boundary_pairs $boundary_pairs
figure boundary_pins_unpaired $lonely
figure boundary_over_20ps $over
set worst_skew 0.0
dict for {key skews} $boundary {
    lassign [split $key ,] tile direction
    set sorted [lsort -real $skews]
    figure boundary_${direction}_$tile [format "%.2f %.2f" [lindex $sorted 0] [lindex $sorted end]]
    foreach skew [list [lindex $sorted 0] [lindex $sorted end]] {
        if {abs($skew) > abs($worst_skew)} {
            set worst_skew $skew
        }
    }
}
figure boundary_skew [format %.2f $worst_skew]
figure boundary_hold_buffers $hold_buffers
figure boundary_hold_buffers_most $most_buffers
figure boundary_bits_over_one_buffer $over_one_buffer
figure boundary_hold_buffers_in_tiles $buffers_in_tiles
figure boundary_hold_buffer_histogram [join [lmap count [lsort -integer [dict keys $histogram]] {
    string cat $count : [dict get $histogram $count]
}]]
set outside_delays [lsort -real -index 0 $outside_delays]
figure boundary_outside_pins [llength $outside_delays]
foreach side {beside broadcast} {
    set side_rows [lsearch -all -inline -index 3 $outside_delays $side]
    figure boundary_outside_${side}_pins [llength $side_rows]
    if {[llength $side_rows]} {
        lassign [lindex $side_rows 0] delay name
        figure boundary_outside_$side [format "%.2f %s" $delay $name]
    }
}
set text {}
foreach row [lrange $outside_delays 0 19] {
    lassign $row delay name clock side
    append text [format "%8.2f  %8.2f  %-9s  %s\n" $delay $clock $side $name]
}
detail "shortest top sides of input crossings (ps from the launch clock, launch clock arrival, group, pin)" $text
set text {}
foreach row [lrange [lsort -real -decreasing -index 0 $rows] 0 49] {
    lassign $row size skew pin launch capture
    append text [format "%8.2f  %s  %s -> %s\n" $skew $pin $launch $capture]
}
detail "largest boundary skews (capture less launch, ps)" $text

# Hold on the boundary paths, within clk, worst path to each endpoint
set ends [find_timing_paths -path_delay min -from $core -to $core -through $crossing \
    -endpoint_path_count 1 -group_path_count 1000000]
set violations 0
set worst_hold none
set boundary_hold [dict create]
foreach end $ends {
    set slack [get_property $end slack]
    if {$slack < 0} {
        incr violations
    }
    if {$worst_hold eq "none" || $slack < $worst_hold} {
        set worst_hold $slack
    }
    set tile [group_of [get_full_name [get_property $end endpoint]]]
    if {$tile eq "top"} {
        set tile [group_of [get_full_name [get_property $end startpoint]]]
    }
    if {![dict exists $boundary_hold $tile] || $slack < [dict get $boundary_hold $tile]} {
        dict set boundary_hold $tile $slack
    }
}
figure boundary_hold_paths [llength $ends]
figure boundary_hold_violations $violations
figure boundary_hold_wns $worst_hold
dict for {tile slack} $boundary_hold {
    figure boundary_hold_$tile [format %.2f $slack]
}
with_output_to_variable text {
    report_checks -path_delay min -from $core -to $core -through $crossing -format full_clock_expanded
}
detail "worst hold path across a tile pin" $text

# HOLD INSIDE THE TILES

# The tile's own sign-off times these paths alone. Flat, the top's tree
# drives the tile's clock pin, and the slew there can move them.
set registers [lmap cell [all_registers -clock clk -edge_triggered -cells] {get_full_name $cell}]
foreach tile $tiles {
    if {![get_property $tile is_hierarchical]} continue
    set path [get_full_name $tile]
    set cells [get_cells [lsearch -all -inline -glob $registers [string map {[ \\[ ] \\]} $path]/*]]
    set ends [find_timing_paths -path_delay min -from $core -through [get_pins -of_objects $cells -filter "direction == output"] \
        -to $cells -path_group clk -group_path_count 1]
    figure inside_hold_[group_of $path/] [format %.2f [get_property [lindex $ends 0] slack]]
}

# TILE PORT BOUNDS

# The tile's minimum port delays hold only while each stays within the bound
# that the top's side of its crossing allows. For every register pair across
# a tile pin, with Q the top's side, s the skew, p the top's part of the
# tile's clock path after it parts from the top register's, o the port
# register's offset from the tile's reference register, h the hold time of
# the top's capturing register and c the credit below:
#   input   d <= Q - 0.95 s - 0.1 p + 0.95 o
#   output  d <= -h - 1.05 s - 1.05 o - 0.1 p - c

# The tile's own view gives an output path up to 5.3 ps of reconvergence
# credit on the tree that its register shares with the reference register
# (drn_data[22] at FF). Flat timing has no such view, so the credit is taken
# at that figure.
set output_credit 5.3

proc clock_midpoint {name} {
    set object [expr {[string first / $name] < 0 ? [get_ports $name] : [get_pins $name]}]
    with_output_to_variable text {report_arrival -digits 3 $object}
    if {![regexp {\(clk \^\) r (\S+):(\S+) f (\S+):(\S+)} $text -> rise_early rise_late fall_early fall_late]} {
        return ""
    }
    foreach {early late} [list $rise_early $rise_late $fall_early $fall_late] {
        if {[string is double -strict $early] && [string is double -strict $late]} {
            return [expr {($early + $late) / 2}]
        }
    }
    return ""
}

# Drivers on the clock path of a pin back to the clk port, nearest first, or
# nothing where the walk is lost. A clock mux or gate has more than one input,
# and the walk takes the one in clk's network.
set driver_chains [dict create]
proc clock_drivers {pin} {
    global driver_chains
    set visited {}
    while 1 {
        set net [get_nets -quiet -of_objects $pin]
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} {
            set port [get_ports -quiet -of_objects $net]
            if {[llength $driver] || [llength $port] != 1 || [get_full_name $port] ne "clk"} {
                return ""
            }
            set rest clk
            break
        }
        set name [get_full_name $driver]
        if {[dict exists $driver_chains $name]} {
            set rest [dict get $driver_chains $name]
            break
        }
        lappend visited $name
        set inputs {}
        foreach input [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"] {
            if {"clk" in [lmap clock [get_property $input clocks] {get_name $clock}]} {
                lappend inputs $input
            }
        }
        if {[llength $inputs] != 1} {
            return ""
        }
        set pin [lindex $inputs 0]
    }
    foreach name [lreverse $visited] {
        set rest [linsert $rest 0 $name]
        dict set driver_chains $name $rest
    }
    return $rest
}

# The tile alone picks the register nearest its own mean arrival, so each
# tile's reference is taken from that tile's registers only, not from the
# flat mean.
set means [dict create]
dict for {group values} $by_group {
    dict set means $group [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}
set nearest [dict create]
dict for {instance arrival} $arrivals {
    set tile [group_of $instance]
    if {$tile eq "top"} continue
    set gap [expr {abs($arrival - [dict get $means $tile])}]
    if {![dict exists $nearest $tile]} {
        dict set nearest $tile [list $gap $instance]
        continue
    }
    lassign [dict get $nearest $tile] least name
    if {$gap < $least || ($gap == $least && [string compare $instance $name] < 0)} {
        dict set nearest $tile [list $gap $instance]
    }
}
set references [dict create]
dict for {tile entry} $nearest {
    dict set references $tile [dict get $arrivals [lindex $entry 1]]
    figure bound_reference_$tile [lindex $entry 1]
}

# Hold time of every top register that captures a tile output, the larger of
# its rising and falling data
set outputs {}
set output_ends {}
dict for {name crossing} $crossings {
    lassign $crossing pin direction launches captures
    if {$direction eq "out"} {
        lappend outputs $pin
        foreach capture $captures {
            lappend output_ends [dict get $capture_ends $capture]
        }
    }
}
set output_ends [get_pins [lsort -unique $output_ends]]
set hold_times [dict create]
foreach edge {rise fall} {
    foreach end [find_timing_paths -path_delay min -from $core -through $outputs -${edge}_to $output_ends \
            -endpoint_path_count 1 -group_path_count 1000000] {
        set name [get_full_name [get_property $end endpoint]]
        set instance [string range $name 0 [string last / $name]-1]
        set hold [sta::time_sta_ui [$end margin]]
        if {![dict exists $hold_times $instance] || $hold > [dict get $hold_times $instance]} {
            dict set hold_times $instance $hold
        }
    }
}

# Top part of the tile's clock path, by top register and tile
set splits [dict create]
proc split_delay {register tile_pin} {
    global splits
    if {![dict exists $splits $register,$tile_pin]} {
        set clock_pin [get_pins -quiet $register/CLK]
        set top_chain [expr {[llength $clock_pin] == 1 ? [clock_drivers $clock_pin] : ""}]
        set tile_chain [clock_drivers [get_pins $tile_pin]]
        set delay ""
        if {[llength $top_chain] && [llength $tile_chain]} {
            foreach driver $tile_chain {
                if {$driver in $top_chain} {
                    set shared [clock_midpoint $driver]
                    set own [clock_midpoint $tile_pin]
                    if {$shared ne "" && $own ne ""} {
                        set delay [expr {$own - $shared}]
                    }
                    break
                }
            }
        }
        dict set splits $register,$tile_pin $delay
    }
    return [dict get $splits $register,$tile_pin]
}

set bound_rows {}
set unchecked {}
set ungrouped 0
dict for {name crossing} $crossings {
    lassign $crossing pin direction launches captures
    set port [get_property $pin name]
    set tile_path [string range $name 0 [string last / $name]-1]
    set tile [group_of $name]
    if {$direction eq "out"} {
        set group outputs
    } elseif {[regexp {^(tbl_|idx_(valid|swap|slot|plane|first|last))} $port]} {
        set group broadcast
    } elseif {[regexp {^(idx_data|rst_n|drn_pop)} $port]} {
        set group beside
    } else {
        incr ungrouped
        continue
    }

    set delay ""
    set port_direction [expr {$direction eq "in" ? "input" : "output"}]
    foreach entry $port_delays {
        lassign $entry side pattern value
        if {$side eq $port_direction && [string match $pattern $port]} {
            set delay $value
        }
    }
    if {$delay eq ""} {
        lappend unchecked "$group $name no minimum delay in $tile_sdc"
        continue
    }

    set worst {}
    set missing {}
    foreach launch $launches {
        foreach capture $captures {
            set skew [expr {[dict get $arrivals $capture] - [dict get $arrivals $launch]}]
            if {$direction eq "in"} {
                set register $launch
                set offset [expr {[dict get $arrivals $capture] - [dict get $references $tile]}]
            } else {
                set register $capture
                set offset [expr {[dict get $arrivals $launch] - [dict get $references $tile]}]
            }
            set split [split_delay $register $tile_path/clk]
            if {$split eq ""} {
                lappend missing "clock path of $register"
                continue
            }
            if {$direction eq "in"} {
                if {![dict exists $top_sides $name]} {
                    lappend missing "top side"
                    continue
                }
                set top_side [dict get $top_sides $name]
                set hold -
                set bound [expr {$top_side - 0.95 * $skew - 0.1 * $split + 0.95 * $offset}]
            } else {
                if {![dict exists $hold_times $capture]} {
                    lappend missing "hold time of $capture"
                    continue
                }
                set top_side -
                set hold [dict get $hold_times $capture]
                set bound [expr {-$hold - 1.05 * $skew - 1.05 * $offset - 0.1 * $split - $output_credit}]
            }
            set margin [expr {$bound - $delay}]
            if {$worst eq "" || $margin < [lindex $worst 0]} {
                set worst [list $margin $name $group $top_side $skew $split $offset $hold $delay $bound $launch $capture]
            }
        }
    }
    if {[llength $missing] || $worst eq ""} {
        lappend unchecked "$group $name [expr {[llength $missing] ? [lindex $missing 0] : {no register pair}}]"
        continue
    }
    lappend bound_rows $worst
}

set bound_rows [lsort -real -index 0 $bound_rows]
figure bound_sdc_unread [llength $unread]
figure bound_ungrouped $ungrouped
foreach group {beside broadcast outputs} {
    set group_rows [lsearch -all -inline -index 2 $bound_rows $group]
    set breaking 0
    foreach row $group_rows {
        if {[lindex $row 0] < 0} {
            incr breaking
        }
    }
    figure bound_${group}_pins [llength $group_rows]
    figure bound_${group}_breaking $breaking
    figure bound_${group}_unchecked [llength [lsearch -all $unchecked "$group *"]]
    if {[llength $group_rows]} {
        lassign [lindex $group_rows 0] margin name
        figure bound_${group}_worst [format "%.2f %s" $margin $name]
    }
}

set worst_rows [lrange $bound_rows 0 19]
foreach group {beside broadcast outputs} {
    set row [lsearch -inline -index 2 $bound_rows $group]
    if {$row ne "" && $row ni $worst_rows} {
        lappend worst_rows $row
    }
}
set text [format "%8s %8s %8s %8s %8s %8s %8s %8s  %s\n" margin Q s p o h d bound pin]
foreach row $worst_rows {
    lassign $row margin name group top_side skew split offset hold delay bound launch capture
    if {$top_side ne "-"} {
        set top_side [format %.2f $top_side]
    }
    if {$hold ne "-"} {
        set hold [format %.2f $hold]
    }
    append text [format "%8.2f %8s %8.2f %8.2f %8.2f %8s %8.2f %8.2f  %s (%s, %s -> %s)\n" $margin $top_side \
        $skew $split $offset $hold $delay $bound $name $group $launch $capture]
}
detail "tile pins nearest their port bound, and the worst of each group (ps, margin is the bound less the tile's minimum delay d)" $text
detail "tile pins not checked against their port bound" [join [concat $unread [lrange $unchecked 0 99]] \n]

# PORT BUDGET REFERENCE

# The mode's port budgets count from the register nearest the mean arrival.
# Flat, that mean takes in the tiles' registers as well, where the top's own
# run sees its own registers only.
set reference [lindex [at_mean_arrival clk] end]
figure port_reference [get_full_name $reference]
set top_arrivals [dict get $by_group top]
figure mean_arrival_top [format %.2f [expr {[tcl::mathop::+ {*}$top_arrivals] / [llength $top_arrivals]}]]
figure mean_arrival_all [format %.2f [expr {[tcl::mathop::+ {*}$everything] / [llength $everything]}]]

figure complete 1
close $figures
close $details
file rename -force $build/figures.tsv.next $build/figures.tsv
