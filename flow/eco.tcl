# Timing ECO on the routed iser_sched
source flow/open.tcl
set_wire_rc -clock -layer $clock_wire_layer
set ::clock_tree_built 1
read_sdc $sdc_file
set block [ord::get_db_block]

# Extract the routes and time them at both corners.
proc extract_and_read {stage_dir} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    write_spef $stage_dir/extracted.spef
    foreach corner {ss ff} {
        read_spef -corner $corner $stage_dir/extracted.spef
    }
}
extract_and_read $stage_dir

# Read the constraints again on the extracted wires. The port budgets count from the register at
# the mean clock arrival, which sign-off picks on extracted wires, and the one picked on the wire
# estimates put the input ports' hold about 6 ps off once no port buffer stood in front of them.
read_sdc $sdc_file
set setup_before [sta::worst_slack -max]
set hold_before [sta::worst_slack -min]
puts [format "eco: routed, setup %.1f ps, hold %.1f ps" $setup_before $hold_before]

# Find the SRAM clock buffers whose pins left the advance window on the routed wires, and the
# size of each that brings them nearest its middle.
proc register_mean {} {
    set arrivals {}
    foreach pin [get_pins -hierarchical */CLK] {
        if {![get_property $pin is_register_clock]} {
            continue
        }
        if {[lsearch -exact [get_property [get_property $pin clocks] name] clk] < 0} {
            continue
        }
        if {[string match ICG* [get_property [get_property [get_property $pin instance] liberty_cell] name]]} {
            continue
        }
        lappend arrivals [get_property $pin arrival_max_rise]
    }
    return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}
proc sram_advance {buffer mean} {
    set latest 0.0
    foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
        if {![$iterm isOutputSignal]} {
            set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
        }
    }
    return [expr {$mean - $latest}]
}
lassign $macro_clock_advance advance_min advance_max
set middle [expr {($advance_min + $advance_max) / 2.0}]
set mean [register_mean]
set resized {}
foreach buffer [$block getInsts] {
    if {![string match sram_clock_buffer_* [$buffer getName]]} {
        continue
    }
    set advance [sram_advance $buffer $mean]
    if {$advance >= $advance_min + $macro_clock_trim && $advance <= $advance_max - $macro_clock_trim} {
        continue
    }
    set original [[$buffer getMaster] getName]
    set best [list [expr {abs($advance - $middle)}] $original $advance]
    foreach size $macro_clock_sizes {
        $buffer swapMaster [[ord::get_db] findMaster $size]
        set trial [sram_advance $buffer $mean]
        if {abs($trial - $middle) < [lindex $best 0]} {
            set best [list [expr {abs($trial - $middle)}] $size $trial]
        }
    }
    $buffer swapMaster [[ord::get_db] findMaster $original]
    if {[lindex $best 1] ne $original} {
        dict set resized $buffer [lindex $best 1]
        puts [format "eco: %s %.1f ps ahead as %s, %.1f ps as %s" [$buffer getName] $advance $original \
            [lindex $best 2] [lindex $best 1]]
    }
}

# Shrink the hold cells on the latest paths where the routed wires leave more hold slack than
# the margin. Hold is repaired on the estimates after the tree, which pad some input ports by
# twice what the extracted wires need, and those paths then set the worst setup slack.
set shrunk {}
foreach path [find_timing_paths -path_delay max -slack_max $hold_trim_setup -group_path_count 1000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint] {
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
            continue
        }
        set inst [$block findInst [get_full_name [get_property $pin instance]]]
        set original [[$inst getMaster] getName]
        set size [lsearch -exact $hold_cells $original]
        if {$size <= 0 || [dict exists $shrunk $inst]} {
            continue
        }
        foreach smaller [lrange $hold_cells 0 [expr {$size - 1}]] {
            $inst swapMaster [[ord::get_db] findMaster $smaller]
            if {[get_property $pin slack_min] >= $eco_hold_margin} {
                dict set shrunk $inst $smaller
                break
            }
        }
        if {![dict exists $shrunk $inst]} {
            $inst swapMaster [[ord::get_db] findMaster $original]
        } else {
            puts [format "eco: %s %s to %s on a path at %.1f ps" [$inst getName] $original $smaller \
                [get_property $path slack]]
        }
    }
}
puts "eco: [dict size $shrunk] hold cells shrunk"

# Give a clock gate whose enable arrives late the faster threshold of the tree. The gates stand
# high in the tree, so an enable from an input port has about 180 ps less than a register would,
# and the regular-threshold gate asks 15 ps more setup than the low-threshold one.
set faster_gates {}
foreach path [find_timing_paths -path_delay max -slack_max $hold_trim_setup -group_path_count 1000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set end [get_property $path endpoint]
    if {[get_property $end is_port]} {
        continue
    }
    set gate [$block findInst [get_full_name [get_property $end instance]]]
    if {[regexp {^(ICGx[0-9]+)_ASAP7_75t_R$} [[$gate getMaster] getName] -> size]} {
        $gate swapMaster [[ord::get_db] findMaster ${size}_ASAP7_75t_L]
        dict set faster_gates $gate 1
        puts [format "eco: %s to LVT, its enable at %.1f ps" [$gate getName] [get_property $path slack]]
    }
}

# Repair only where the routed design holds less than the ECO's setup or hold margin; otherwise
# the database passes through.
if {$setup_before < $eco_setup_margin || $hold_before < $eco_hold_margin || [dict size $resized] > 0 || [dict size $shrunk] > 0 || [dict size $faster_gates] > 0} {
    # Note where every cell stands, to find the nets that the repair touches.
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }

    remove_fillers
    global_route -start_incremental
    dict for {buffer size} $resized {
        $buffer swapMaster [[ord::get_db] findMaster $size]
    }
    if {$setup_before < $eco_setup_margin} {
        repair_timing -setup -setup_margin $eco_setup_margin -skip_last_gasp
    }
    if {$hold_before < $eco_hold_margin} {
        repair_hold $eco_hold_margin
    }
    detailed_placement

    # Destroy the wires of every net on a cell that is new, resized or moved.
    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set now [list [[$inst getMaster] getName] [$inst getLocation]]
        if {[dict exists $before $name] && [dict get $before $name] eq $now} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set touched [$net getName] $net
            }
        }
    }
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "eco: [dict size $touched] nets rerouted"
    global_route -end_incremental
    detailed_route -output_drc $stage_dir/route_drc.rpt \
        -bottom_routing_layer [lindex [split $signal_layers -] 0] \
        -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1
    filler_placement $fill_cells
    global_connect
    extract_and_read $stage_dir
    read_sdc $sdc_file
}

# reports
report_design_area
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay max -scenes ss -group_path_count 20 -fields {fanout capacitance slew} \
    -digits 1 > $stage_dir/setup_paths.rpt
report_checks -path_delay min -scenes ff -group_path_count 20 -digits 1 > $stage_dir/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/electrical.rpt
check_placement -report_file_name $stage_dir/placement_faults.rpt

# save
write_db $stage_dir/iser_sched.odb
write_def $stage_dir/iser_sched.def
puts "eco: wrote $stage_dir/iser_sched.odb"
