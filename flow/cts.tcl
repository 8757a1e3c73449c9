# Clock trees of iser_sched
source flow/open.tcl

# Time the tree's wires on M5, whose resistance is well under the kit's default clock estimate.
set_wire_rc -clock -layer $clock_wire_layer

# Take the SRAM clock pins off the tree, so that it is balanced at the registers alone. They
# are hung back on it below, ahead of the registers.
set block [ord::get_db_block]
set macro_clock_pins {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $macro_masters [[$inst getMaster] getName]] < 0} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[string match *clk [[$iterm getMTerm] getName]]} {
            lappend macro_clock_pins [list $iterm [[$iterm getNet] getName]]
            $iterm disconnect
        }
    }
}
puts "cts: [llength $macro_clock_pins] SRAM clock pins taken off the tree"

# Move the clock gates that stand apart from their flops onto them (flow/clock_gates.tcl), and
# fix them there once legalized. Placement leaves some gates up to 70 um from their flops. The
# tree builder places unfixed gates itself and put the write gates of the buffer banks back, so
# the moved gates are fixed, and the others stay free, since with every gate fixed it built 3,029
# buffers in place of 2,055. The move is made here and not at placement, where the repairs that
# followed drew the output registers of dispatch and response 20 um away from their fixed gates.
source flow/clock_gates.tcl
set moved_gates [move_gates_to_flops $block $clock_gate_reach]
detailed_placement
foreach gate $moved_gates {
    $gate setPlacementStatus FIRM
}

# Build the trees of clk and ring_clk.
source flow/hooks.tcl
set cts_args [list -buf_list $clock_buffers -root_buf $clock_root_buffer]
run_hook cts_options
clock_tree_synthesis {*}$cts_args
set ::clock_tree_built 1

# Fix every gate now that the tree stands, since timing repair moves cells along late paths.
foreach gate [$block getInsts] {
    if {[string match ICG* [[$gate getMaster] getName]]} {
        $gate setPlacementStatus FIRM
    }
}
read_sdc $sdc_file
estimate_parasitics -placement

# Find the registers' mean arrival on clk at the slow corner.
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
set mean [register_mean]
puts [format "cts: registers on clk arrive at %.1f ps on average" $mean]

# List the buffers of the ungated tree of clk with their output arrivals, walking down from the
# port through buffers alone. Nets behind a clock gate are left out, since an SRAM hung there
# would lose its clock whenever the gate is off.
set taps {}
set queue [list [[$block findBTerm clk] getNet]]
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[lsearch -exact [list {*}$clock_buffers $clock_root_buffer] [[$inst getMaster] getName]] < 0} {
            continue
        }
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL"} {
            continue
        }
        lappend queue $output
        lassign [$inst getLocation] x y
        lappend taps [list $output [get_property [get_pins [$inst getName]/Y] arrival_max_rise] $x $y]
    }
}
puts "cts: [llength $taps] buffers on the ungated tree of clk"

# Give each SRAM a clock buffer of its own beside its clock pins.
set buffer_master [[ord::get_db] findMaster $macro_clock_buffer]
set sram_clocks {}
foreach entry $macro_clock_pins {
    lassign $entry iterm clock_net
    set inst [$iterm getInst]
    set name [$inst getName]
    if {![dict exists $sram_clocks $name]} {
        set index [dict size $sram_clocks]
        set buffer [odb::dbInst_create $block $buffer_master sram_clock_buffer_$index]
        set net [odb::dbNet_create $block sram_clock_$index]
        $net setSigType CLOCK
        [$buffer findITerm Y] connect $net
        set box [$iterm getBBox]
        set clearance [expr {round($macro_clock_clearance * [$block getDbUnitsPerMicron])}]
        if {[$inst getOrient] in {MY R180}} {
            $buffer setLocation [expr {[$box xMax] + $clearance}] [$box yMin]
        } else {
            $buffer setLocation [expr {[$box xMin] - $clearance - 1000}] [$box yMin]
        }
        $buffer setPlacementStatus PLACED
        dict set sram_clocks $name [list $buffer $net 0.0 ""]
    }
    $iterm connect [lindex [dict get $sram_clocks $name] 1]
}

# Feed each SRAM buffer from the tree net, within reach, that puts its pins nearest the middle of
# the advance window. A few candidates are tried by timing each, since the wire to a far net adds as
# much delay as a buffer.
lassign $macro_clock_advance advance_min advance_max
set reach [expr {int($macro_clock_reach * 1000)}]
proc sram_arrival {net} {
    set latest 0.0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
    }
    return $latest
}
set middle [expr {($advance_min + $advance_max) / 2.0}]
dict for {name entry} $sram_clocks {
    lassign $entry buffer net
    lassign [$buffer getLocation] buffer_x buffer_y

    # Each try corrects the estimate of the delay from the tap to the SRAM pins. Where no net in
    # reach lands within 10 ps of the middle of the window, the search looks two and three times
    # as far.
    set input [$buffer findITerm A]
    set delay $macro_clock_delay
    set tried {}
    set best ""
    set best_error 1e18
    foreach scale {1 2 3} {
        set reachable {}
        foreach candidate $taps {
            lassign $candidate tap_net arrival x y
            if {abs($x - $buffer_x) + abs($y - $buffer_y) <= $scale * $reach} {
                lappend reachable [list $tap_net $arrival]
            }
        }
        for {set try 0} {$try < $macro_clock_tries} {incr try} {
            set choice ""
            set choice_error 1e18
            foreach candidate $reachable {
                lassign $candidate tap_net arrival
                set error [expr {abs($mean - $arrival - $delay - $middle)}]
                if {[lsearch -exact $tried [$tap_net getName]] < 0 && $error < $choice_error} {
                    set choice_error $error
                    set choice $candidate
                }
            }
            if {$choice eq ""} {
                break
            }
            lassign $choice tap_net arrival
            lappend tried [$tap_net getName]
            if {[$input getNet] ne "NULL"} {
                $input disconnect
            }
            $input connect $tap_net
            estimate_parasitics -placement
            set sram [sram_arrival $net]
            set delay [expr {$sram - $arrival}]
            set error [expr {abs($mean - $sram - $middle)}]
            if {$error < $best_error} {
                set best_error $error
                set best $tap_net
            }
            if {$error < 3.0} {
                break
            }
        }
        if {$best_error < 10.0} {
            break
        }
    }
    if {$best eq ""} {
        error "cts: no tree net within reach of $name"
    }
    $input disconnect
    $input connect $best
}

# Report the SRAM clock pins against the registers' mean.
estimate_parasitics -placement
set mean [register_mean]
set outside 0
dict for {name entry} $sram_clocks {
    lassign $entry buffer net
    set arrival [sram_arrival $net]
    set advance [expr {$mean - $arrival}]
    if {$advance < $advance_min || $advance > $advance_max} {
        incr outside
    }
    puts [format "cts: %-56s on %-26s %6.1f ps, %5.1f ps ahead" $name \
        [[[$buffer findITerm A] getNet] getName] $arrival $advance]
}
puts "cts: $outside SRAMs outside the advance window of $advance_min to $advance_max ps"

# Hang each spare flop on the nearest ungated leaf of its own clock (flow/spare_clocks.tcl).
source flow/spare_clocks.tcl
set tree_buffers [lsort -unique [list {*}$clock_buffers $clock_root_buffer {*}$clock_slew_sizes]]
hang_spare_flops $block $tree_buffers
remove_empty_leaves $block $tree_buffers
estimate_parasitics -placement
repair_leaf_slew $block $clock_slew_sizes $clock_slew_scene $clock_slew_target

# Repair setup and hold on the tree's arrivals, then legalize.
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
repair_hold $hold_margin
detailed_placement

# Legalizing moves flops, so the spare flops are hung again, and their hold repaired.
hang_spare_flops $block $tree_buffers
remove_empty_leaves $block $tree_buffers
estimate_parasitics -placement
repair_leaf_slew $block $clock_slew_sizes $clock_slew_scene $clock_slew_target
repair_hold $hold_margin

# Buffer each input port that still drives anything but a buffer. Hold repair has put a delay
# cell behind most data inputs by now, and that cell serves as the port's buffer.
set bare_inputs 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in {clk ring_clk} || $net eq "NULL"} {
        continue
    }
    set bare 0
    foreach iterm [$net getITerms] {
        if {![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
            set bare 1
        }
    }
    if {$bare} {
        insert_buffer -net [get_nets [string map {[ \\[ ] \\]} [$net getName]]] -buffer_cell $port_buffer_cell \
            -buffer_name input_port -net_name input_port
        incr bare_inputs
    }
}
puts "cts: $bare_inputs input ports buffered"
detailed_placement
check_placement -report_file_name $stage_dir/placement_faults.rpt

# reports
estimate_parasitics -placement
report_design_area
report_clock_skew -scenes ss
report_clock_skew -scenes ff
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay max -scenes ss -group_path_count 20 -fields {fanout capacitance slew} \
    -digits 1 > $stage_dir/setup_paths.rpt
report_checks -path_delay min -scenes ff -group_path_count 20 -digits 1 > $stage_dir/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/electrical.rpt

# save
write_db $stage_dir/iser_sched.odb
write_def $stage_dir/iser_sched.def
puts "cts: wrote $stage_dir/iser_sched.odb"
