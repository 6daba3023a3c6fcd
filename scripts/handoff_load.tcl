set handoff $::env(HANDOFF)
set corner $::env(CORNER)
set out $::env(OUT)
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(THREADS)
file mkdir $out

set figures [open $out/load_$corner.txt.next w]
set failures 0

proc figure {name value} {
    puts $::figures "${name}_$::corner $value"
}

proc fail {text} {
    puts $::figures "FAIL $::corner $text"
    incr ::failures
}

proc finish {} {
    puts $::figures "load_$::corner [expr {$::failures ? "FAIL" : "PASS"}]"
    close $::figures
    file rename -force $::out/load_$::corner.txt.next $::out/load_$::corner.txt
    exit [expr {$::failures ? 1 : 0}]
}

# INPUTS

set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap vt {L R SL} {file join $platform lef asap7sc7p5t_28_${vt}_1x_220121a.lef}]
# The corner's cell libraries are named after the slow ones, as the flow and
# the views read them: the platform holds two FF files of SIMPLE RVT, one of
# them a link to the other.
set cell_libs {}
foreach vt {LVT RVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        set slow [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
        set file [string map [list _SS_ _${corner}_] [lindex $slow 0]]
        if {[llength $slow] != 1 || ![file isfile $file]} {
            fail "cell library $group $vt $corner: [llength $slow] slow files, $file"
            continue
        }
        lappend cell_libs $file
    }
}
set tile_lef $handoff/lut_tile/lut_tile.lef
set top_lef $handoff/lut_engine/lut_engine.lef
set tile_lib $handoff/lut_tile/lut_tile_$corner.lib
set top_lib $handoff/lut_engine/lut_engine_$corner.lib
set top_netlist $handoff/lut_engine/lut_engine.v
set top_spef $handoff/lut_engine/lut_engine.spef
set top_sdc $handoff/lut_engine/lut_engine_func.sdc

# Nothing is read if an input is missing, so the figures never come from a
# partial load.
foreach file [list $tech_lef {*}$cell_lefs $tile_lef $top_lef $tile_lib $top_lib $top_netlist $top_spef $top_sdc] {
    if {![file isfile $file] || [file size $file] == 0} {
        fail "missing $file"
    }
}
if {$failures} {
    finish
}

# LIBRARIES

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $tile_lef
read_lef $top_lef
foreach lib $cell_libs {
    read_liberty $lib
}
read_liberty $tile_lib
read_liberty $top_lib

# The abstracts' signal pins against the timing views' pins, for both blocks
proc signal_mterms {name} {
    foreach lib [[ord::get_db] getLibs] {
        set master [$lib findMaster $name]
        if {$master ne "NULL"} {
            set names {}
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] ni {POWER GROUND}} {
                    lappend names [$mterm getName]
                }
            }
            return [lsort $names]
        }
    }
    return {}
}

foreach {block lib_name} [list lut_tile lut_tile_$corner lut_engine lut_engine_$corner] {
    set lef_pins [signal_mterms $block]
    set lib_pins [lsort [lmap pin [get_lib_pins -quiet $lib_name/$block/*] {get_name $pin}]]
    figure ${block}_lef_signal_pins [llength $lef_pins]
    figure ${block}_lib_pins [llength $lib_pins]
    if {[llength $lef_pins] == 0} {
        fail "$block: no LEF macro or no signal pins"
    }
    if {[llength $lib_pins] == 0} {
        fail "$block: no cell $block in library $lib_name"
    }
    if {$lef_pins ne $lib_pins} {
        set only_lef [lmap pin $lef_pins {expr {$pin in $lib_pins ? [continue] : $pin}}]
        set only_lib [lmap pin $lib_pins {expr {$pin in $lef_pins ? [continue] : $pin}}]
        fail "$block: LEF and Liberty pins differ, [llength $only_lef] only in LEF ([lrange $only_lef 0 4]),\
            [llength $only_lib] only in Liberty ([lrange $only_lib 0 4])"
    }
}

# NETLIST

read_verilog $top_netlist
if {[catch {link_design lut_engine} message]} {
    fail "link_design lut_engine: $message"
    finish
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    fail "link_design lut_engine made no design"
    finish
}

# Every instance needs a timing view, but for the cells that LEF itself
# declares physical only (well taps, spacers, end caps).
set physical_classes {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST COVER}
set instances 0
set physical [dict create]
set unlinked [dict create]
foreach inst [$block getInsts] {
    incr instances
    set master [$inst getMaster]
    set cell [get_cells -quiet [$inst getName]]
    set liberty [expr {$cell eq "" ? "NULL" : [get_property $cell liberty_cell]}]
    if {$liberty ne "NULL"} {
        continue
    }
    if {[$master getType] in $physical_classes} {
        dict incr physical [$master getName]
    } else {
        dict incr unlinked [$master getName]
    }
}
figure instances $instances
set count 0
dict for {name n} $physical {
    incr count $n
}
figure physical_only_instances "$count [join [lmap {name n} $physical {list $name:$n}]]"
set count 0
dict for {name n} $unlinked {
    incr count $n
}
figure unlinked_instances "$count[expr {$count ? " [join [lmap {name n} $unlinked {list $name:$n}]]" : ""}]"
if {$count} {
    fail "$count instances have no timing view: [join [lmap {name n} $unlinked {list $name:$n}]]"
}

# Each tile instance must link to the tile's view of this corner.
set tiles [get_cells -quiet -filter "ref_name == lut_tile" *]
set linked 0
foreach tile $tiles {
    set liberty [get_property $tile liberty_cell]
    if {$liberty ne "NULL" && [get_name [get_property $liberty library]] eq "lut_tile_$corner"} {
        incr linked
    }
}
figure tile_instances [llength $tiles]
figure tile_instances_linked $linked
if {[llength $tiles] != 8 || $linked != 8} {
    fail "[llength $tiles] lut_tile instances, $linked of them linked to lut_tile_$corner, against 8"
}

# The top's ports against its own abstract
set ports [lsort [lmap bterm [$block getBTerms] {
    expr {[$bterm getSigType] in {POWER GROUND} ? [continue] : [$bterm getName]}
}]]
figure netlist_ports [llength $ports]
if {$ports ne [signal_mterms lut_engine]} {
    fail "the netlist's ports differ from the LEF's signal pins of lut_engine"
}

# PARASITICS

proc annotation {} {
    with_output_to_variable text {report_parasitic_annotation -report_unannotated}
    set count -1
    set partial -1
    regexp {Found (\d+) unannotated drivers} $text -> count
    regexp {Found (\d+) partially unannotated drivers} $text -> partial
    set pins {}
    set section {}
    foreach line [split $text \n] {
        if {[regexp {^Found \d+ (partially )?unannotated} $line -> part]} {
            set section [expr {$part eq "" ? "none" : "partial"}]
        } elseif {$section eq "none" && [regexp {^\s+(\S.*)$} $line -> name]} {
            lappend pins [string map {\\ {}} [string trim $name]]
        }
    }
    return [list $count $partial $pins]
}

lassign [annotation] drivers
read_spef $top_spef
lassign [annotation] left partial pins
figure nets [llength [get_nets -quiet *]]
figure drivers $drivers
figure annotated_drivers [expr {$drivers - $left}]
figure unannotated_drivers $left
figure partially_annotated_drivers $partial

# A driver without a net or without loads needs no parasitics (the full
# adders' unused inner outputs), so only the loaded ones count against the
# file.
set loaded {}
foreach name $pins {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
        # A name that cannot be found counts against the file.
        lappend loaded $name
        continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net in {"" NULL}} {
        continue
    }
    if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] \
            + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0} {
        lappend loaded $name
    }
}
figure unannotated_drivers_without_loads [expr {[llength $pins] - [llength $loaded]}]
figure unannotated_drivers_with_loads [llength $loaded]
if {$drivers <= 0 || $drivers == $left} {
    fail "the SPEF annotated no driver ($left of $drivers left)"
}
if {[llength $loaded]} {
    fail "[llength $loaded] loaded drivers have no parasitics, first [lrange $loaded 0 4]"
}
if {$partial != 0} {
    fail "$partial drivers are only partly annotated"
}

# CONSTRAINTS AND TIMING

if {[catch {read_sdc $top_sdc} message]} {
    fail "read_sdc $top_sdc: $message"
    finish
}
figure clocks [join [lsort [lmap clock [all_clocks] {get_name $clock}]] ,]

proc worst {min_max} {
    set paths [find_timing_paths -path_delay $min_max -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
        return {none none}
    }
    set path [lindex $paths 0]
    return [list [format %.1f [get_property $path slack]] [get_full_name [get_property $path endpoint]]]
}

# The corner's own check, setup at SS and hold at FF, decides; the other side
# is given for comparison.
foreach {side min_max} {setup max hold min} {
    lassign [worst $min_max] slack endpoint
    figure worst_$side "$slack $endpoint"
    set decides [expr {($side eq "setup" && $corner eq "SS") || ($side eq "hold" && $corner eq "FF")}]
    if {$decides && ($slack eq "none" || $slack < 0)} {
        fail "worst $side slack $slack at $endpoint"
    }
}

# Each check on its own, with its listing in a side file. Unclocked register
# pins, several clocks on one register, loops and generated clocks without a
# master mean the constraints did not bind to the netlist; the other checks
# are given by their counts.
set listing [open $out/check_setup_$corner.txt w]
foreach check {no_clock multiple_clock loops generated_clocks unconstrained_endpoints no_input_delay no_output_delay clock_gating} {
    with_output_to_variable text {check_setup -verbose -$check}
    puts $listing "# check_setup -$check\n$text"
    set count 0
    foreach line [split $text \n] {
        if {[regexp {^Warning: There (?:are|is) (\d+)} $line -> n]} {
            incr count $n
        } elseif {[regexp {^(Warning|Error)} $line]} {
            incr count
        }
    }
    figure check_setup_$check $count
    if {$count && $check in {no_clock multiple_clock loops generated_clocks}} {
        fail "check_setup -$check: $count"
    }
}
close $listing

finish
