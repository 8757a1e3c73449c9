# Read-back of the hand-off views
source flow/settings.tcl
set view_dir $::env(VIEW_DIR)
set kind $::env(VIEW_READ)
set case $::env(VIEW_CASE)
set failures {}
puts "read_views: $kind $case from $view_dir"

if {$kind eq "macro"} {
    # the abstract and this corner's timing view, as the one macro of an empty top
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    read_lef $view_dir/iser_sched.lef
    read_liberty $view_dir/iser_sched_$case.lib
    set top_file $view_dir/read_back/top_$case.v
    file mkdir [file dirname $top_file]
    set stream [open $top_file w]
    puts $stream "module read_back_top;\n  iser_sched u_block ();\nendmodule"
    close $stream
    read_verilog $top_file
    link_design read_back_top

    # count the abstract's pins
    set master [[ord::get_db] findMaster iser_sched]
    set lef_pins {}
    set supply_pins 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            incr supply_pins
        } else {
            lappend lef_pins [$mterm getName]
        }
    }
    set width [ord::dbu_to_microns [$master getWidth]]
    set height [ord::dbu_to_microns [$master getHeight]]
    puts [format "read_views: LEF macro %.3f x %.3f um, %d signal pins, %d supply pins" \
        $width $height [llength $lef_pins] $supply_pins]

    # find each signal pin in the timing view
    set block_cell [get_cells u_block]
    set lib_cell [get_lib_cells iser_sched_$case/iser_sched]
    set missing {}
    foreach name $lef_pins {
        set pin [get_pins -quiet u_block/$name]
        if {$pin eq "" || [$pin liberty_port] eq "NULL"} {
            lappend missing $name
        }
    }
    set edges [llength [get_timing_edges -of_objects $block_cell]]
    puts [format "read_views: Liberty iser_sched_%s, area %.1f um2, %d timing edges, %d of %d LEF pins found" \
        $case [get_property $lib_cell area] $edges [expr {[llength $lef_pins] - [llength $missing]}] [llength $lef_pins]]
    if {[llength $missing]} {
        lappend failures "[llength $missing] LEF pins have no Liberty pin, such as [join [lrange $missing 0 4] {, }]"
    }
    if {$edges == 0} {
        lappend failures "the timing view has no arc"
    }
} elseif {$kind eq "timing"} {
    # CASE is MODE_CORNER: the netlist and SPEF under one mode's SDC at one corner
    if {![regexp {^(func|shift)_(ss|ff)$} $case -> mode corner]} {
        puts "read_views: FAIL  unknown timing case $case"
        exit 1
    }
    set kit_corner [string toupper $corner]
    foreach vt $thresholds {
        read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${kit_corner}_nldm_220122.lib.gz
        foreach group {SIMPLE AO OA} {
            read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}VT_${kit_corner}_nldm_211120.lib.gz
        }
        read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${kit_corner}_nldm_220123.lib
    }
    foreach macro $macro_masters {
        read_liberty $lib_dir/$macro.lib
    }
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    foreach vt $thresholds {
        read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach macro $macro_masters {
        read_lef $platform_dir/lef/$macro.lef
    }

    # netlist, parasitics and this mode's constraints
    read_verilog $view_dir/iser_sched.v
    link_design iser_sched
    read_spef $view_dir/iser_sched.spef
    if {$mode eq "func"} {
        read_sdc $view_dir/iser_sched.sdc
    } else {
        read_sdc $view_dir/iser_sched_$mode.sdc
    }
    # The constraints set the port loads after the wires were read: read them again for the loads.
    read_spef $view_dir/iser_sched.spef

    # report what was read
    puts [format "read_views: netlist %d instances, %d nets, %d ports; %d clocks" \
        [sta::network_leaf_instance_count] [sta::network_net_count] [llength [get_ports *]] [llength [all_clocks]]]
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    if {![regexp {Found ([0-9]+) unannotated drivers} $annotation -> unannotated]} {
        lappend failures "no parasitic annotation report"
        set unannotated "?"
    }

    # Spare cells and unused macro outputs drive no load, so only a driver with a load counts.
    set loaded {}
    foreach line [split $annotation "\n"] {
        if {![regexp {^\s+(\S+)$} $line -> name]} {
            continue
        }
        set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
        if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
            lappend loaded $name
        }
    }
    puts "read_views: SPEF leaves $unannotated drivers unannotated, [llength $loaded] of them with a load"
    if {[llength $loaded]} {
        lappend failures "[llength $loaded] loaded drivers have no parasitics, such as [join [lrange $loaded 0 4] {, }]"
    }
    if {[llength [all_clocks]] == 0} {
        lappend failures "the constraints define no clock"
    }

    # Judge the worst setup and hold slack: each must be read, and at least 0.
    foreach {check delay} {setup max hold min} {
        sta::redirect_string_begin
        report_worst_slack -$delay -digits 1
        set text [sta::redirect_string_end]
        if {![regexp "worst slack $delay (-?\[0-9.\]+)" $text -> slack]} {
            lappend failures "no worst $check slack in [string trim $text]"
            continue
        }
        # the endpoint of the worst path among the path groups
        sta::redirect_string_begin
        report_checks -path_delay $delay -format end -digits 1
        set ends [sta::redirect_string_end]
        set endpoint ""
        foreach line [split $ends "\n"] {
            if {[regexp {^(\S+)(?:\s+\(\S+\))?\s+-?[0-9.]+\s+-?[0-9.]+\s+(-?[0-9.]+) \((MET|VIOLATED)\)} $line -> name end_slack]
                && ($endpoint eq "" || $end_slack < $worst_end)} {
                set endpoint $name
                set worst_end $end_slack
            }
        }
        if {$endpoint eq ""} {
            lappend failures "no $check endpoint in the path report"
            set endpoint "?"
        }
        puts [format "read_views: %s %s at %s: worst slack %s ps, at %s" $mode $check $kit_corner $slack $endpoint]
        if {$slack < 0} {
            lappend failures "$check slack $slack ps at $kit_corner, at $endpoint"
        }
    }
} else {
    lappend failures "unknown view kind $kind"
}

if {[llength $failures]} {
    foreach failure $failures {
        puts "read_views: FAIL  $failure"
    }
    exit 1
}
puts "read_views: PASS  $kind $case"
