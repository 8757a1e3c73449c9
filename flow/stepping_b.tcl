# Stepping B metal-only ECO
source flow/open.tcl
set_wire_rc -clock -layer $clock_wire_layer
set ::clock_tree_built 1
read_sdc $sdc_file
set db [ord::get_db]
set block [ord::get_db_block]
if {![info exists ::env(FLOW_ECO_CHANGES)] || $::env(FLOW_ECO_CHANGES) eq ""} {
    error "stepping_b: FLOW_ECO_CHANGES names no change"
}
set changes $::env(FLOW_ECO_CHANGES)
set gate_limit 30
puts "stepping_b: changes $changes"

# note every cell as it stands
set base_cells {}
foreach inst [$block getInsts] {
    dict set base_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Extract the routes and time them at both corners, as the timing ECO does.
proc extract_and_read {stage_dir} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    write_spef $stage_dir/extracted.spef
    foreach corner {ss ff} {
        read_spef -corner $corner $stage_dir/extracted.spef
    }
}
extract_and_read $stage_dir
set setup_before [sta::worst_slack -max]
set hold_before [sta::worst_slack -min]
puts [format "stepping_b: base, setup %.1f ps, hold %.1f ps" $setup_before $hold_before]

# The RTL name of a register cell: its name unescaped and without the suffix of synthesis
proc rtl_name {inst} {
    lindex [split [string map {\\\[ [ \\\] ]} [$inst getName]] \$] 0
}

# index the registers by their RTL name
set registers {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock]} {
        dict set registers [rtl_name $inst] $inst
    }
}
puts "stepping_b: [dict size $registers] registers"

proc register {name} {
    if {![dict exists $::registers $name]} {
        error "stepping_b: no register $name"
    }
    return [dict get $::registers $name]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    error "stepping_b: [$inst getName] drives no net"
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Liberty function of a cell output, as written and as a Tcl expression over the array v
set functions {}
proc liberty_function {master} {
    if {![dict exists $::functions $master]} {
        set function ""
        set cell [lindex [get_lib_cells */$master] 0]
        if {$cell ne ""} {
            foreach pin [get_lib_pins -of_objects $cell] {
                if {[get_property $pin direction] eq "output"} {
                    set function [get_property $pin function]
                }
            }
        }
        dict set ::functions $master $function
    }
    return [dict get $::functions $master]
}

proc cell_function {master} {
    set function [liberty_function $master]
    regsub -all {[A-Za-z_][A-Za-z0-9_]*} $function {$v(&)} function
    return [string map {* && + ||} $function]
}

proc cell_inputs {master} {
    lsort -unique [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} [liberty_function $master]]
}

# Return the product terms of a function written as a sum of products, each a list of literals.
proc product_terms {master} {
    set terms {}
    foreach term [split [string map {( "" ) ""} [liberty_function $master]] +] {
        lappend terms [split $term *]
    }
    return $terms
}

# An input is an OR input when a 1 on it sets the output whatever the other inputs hold.
proc or_input {master pin} {
    set others [lsearch -all -inline -not -exact [cell_inputs $master] $pin]
    set function [cell_function $master]
    for {set code 0} {$code < (1 << [llength $others])} {incr code} {
        set v($pin) 1
        set bit 0
        foreach other $others {
            set v($other) [expr {($code >> $bit) & 1}]
            incr bit
        }
        if {![expr $function]} {
            return 0
        }
    }
    return 1
}

# Follow a net up through buffers and inverters to a register or a port, and return that
# source with the polarity of the net against it (1 for equal). A register's QN counts as
# inverted.
proc literal {net} {
    set polarity 1
    for {set step 0} {$step < 40} {incr step} {
        if {[llength [$net getBTerms]]} {
            return [list [[lindex [$net getBTerms] 0] getName] $polarity]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return [list [$net getName] $polarity]
        }
        set inst [$driver getInst]
        set inputs [input_iterms $inst]
        if {[[$inst getMaster] isSequential]} {
            if {[[$driver getMTerm] getName] eq "QN"} {
                set polarity [expr {!$polarity}]
            }
            return [list [rtl_name $inst] $polarity]
        }
        if {[llength $inputs] != 1} {
            return [list [$net getName] $polarity]
        }
        if {[string match !* [cell_function [[$inst getMaster] getName]]]} {
            set polarity [expr {!$polarity}]
        }
        set net [[lindex $inputs 0] getNet]
    }
    error "stepping_b: no source found above [$net getName]"
}

# Stop unless a net is the given source in the given polarity.
proc expect_literal {net source polarity} {
    set found [literal $net]
    if {$found ne [list $source $polarity]} {
        error "stepping_b: [$net getName] is $found, not $source at polarity $polarity"
    }
}

proc input_iterms {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs $iterm
        }
    }
    return $inputs
}

# Return the net of a port as its input buffers pass it on, in the port's polarity.
proc port_net {name} {
    set net [[$::block findBTerm $name] getNet]
    while {[llength [$net getITerms]] == 1} {
        set load [[lindex [$net getITerms] 0] getInst]
        if {[cell_function [[$load getMaster] getName]] ne {$v(A)}} {
            break
        }
        set net [output_net $load]
    }
    return $net
}

# Return the registers in the fan-in of a net, up to a depth of gates.
set fanin_memo {}
proc fanin_registers {net depth} {
    set key "[$net getId] $depth"
    if {[dict exists $::fanin_memo $key]} {
        return [dict get $::fanin_memo $key]
    }
    set found {}
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        set inst [$driver getInst]
        if {[[$inst getMaster] isSequential]} {
            set found [list [rtl_name $inst]]
        } elseif {$depth > 0 && ![[$inst getMaster] isBlock]} {
            foreach input [input_iterms $inst] {
                lappend found {*}[fanin_registers [$input getNet] [expr {$depth - 1}]]
            }
            set found [lsort -unique $found]
        }
    }
    dict set ::fanin_memo $key $found
    return $found
}

# spare groups by their tie cell
set spare_groups {}
foreach inst [$block getInsts] {
    if {[regexp {^(spare_[0-9]+_[0-9]+)_tie$} [$inst getName] -> prefix]} {
        dict set spare_groups $prefix [centre $inst]
    }
}
puts "stepping_b: [dict size $spare_groups] spare groups"

# Follow a clock pin's net up through the tree to its port.
proc clock_port {net} {
    for {set step 0} {$step < 40} {incr step} {
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inputs [input_iterms [$driver getInst]]
        if {[llength $inputs] != 1} {
            return ""
        }
        set net [[lindex $inputs 0] getNet]
    }
    return ""
}

# Take the unused spare cell of one of the roles nearest a point; a flop must be on the clock
# given.
set taken {}
proc take_spare {roles point {clock ""}} {
    lassign $point x y
    set best ""
    dict for {prefix place} $::spare_groups {
        foreach role $roles {
            set inst [$::block findInst ${prefix}_$role]
            if {$inst eq "NULL" || [dict exists $::taken [$inst getName]]} {
                continue
            }
            if {$clock ne "" && [clock_port [[$inst findITerm CLK] getNet]] ne $clock} {
                continue
            }
            set distance [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $inst $role]
            }
        }
    }
    if {$best eq ""} {
        error "stepping_b: no spare [join $roles { or }] left"
    }
    lassign $best distance inst role
    dict set ::taken [$inst getName] [list $::change $role [[$inst getMaster] getName]]
    return $inst
}

# Return the tie-low net of the spare group nearest a point.
proc nearest_tie {point} {
    lassign $point x y
    set best ""
    dict for {prefix place} $::spare_groups {
        set distance [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $prefix]
        }
    }
    return [$::block findNet [lindex $best 1]_tie_lo]
}

# Move one pin to a net, and note both nets for rerouting. Spare cells and their tie nets are
# dont_touch, which blocks any change of connection, so the flag is lifted around the edit.
set touched {}
set rewired {}
proc connect_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    set held {}
    foreach object [list $inst $old $net] {
        if {$object ne "NULL" && [$object isDoNotTouch]} {
            lappend held $object
            $object setDoNotTouch 0
        }
    }
    if {$old ne "NULL"} {
        $iterm disconnect
        dict set ::touched [$old getName] $old
    }
    $iterm connect $net
    dict set ::touched [$net getName] $net
    foreach object $held {
        $object setDoNotTouch 1
    }
    set old_name [expr {$old eq "NULL" ? "-" : [$old getName]}]
    lappend ::rewired [list $::change [$inst getName]/$pin $old_name [$net getName]]
}

# Wire a spare gate near a point, pin by pin.
proc spare_gate {role point connections} {
    set inst [take_spare $role $point]
    dict for {pin net} $connections {
        connect_pin $inst $pin $net
    }
    return $inst
}

# Return a net of the given polarity against a net: the net itself, the output of an inverter
# that it already drives, or that of a spare inverter.
proc polarity_net {net polarity point} {
    if {$polarity} {
        return $net
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [cell_function [[$inst getMaster] getName]] eq {!$v(A)}} {
            return [output_net $inst]
        }
    }
    set inverse [new_net [$net getName]_n]
    spare_gate inv $point [list A $net Y $inverse]
    return $inverse
}

proc new_net {name} {
    set net [odb::dbNet_create $::block stepping_b_$name]
    if {$net eq "NULL"} {
        error "stepping_b: net stepping_b_$name exists"
    }
    return $net
}

# Spare flops stand in for registers of the changed RTL; the equivalence check pairs them by
# this list.
set register_names {}
proc name_register {inst rtl_name} {
    lappend ::register_names [list [$inst getName] $rtl_name]
}

# apply the changes, each from its own script
global_route -start_incremental
foreach change $changes {
    set script flow/stepping_b_$change.tcl
    if {![file exists $script]} {
        error "stepping_b: no change $change ($script)"
    }
    puts "stepping_b: applying $change"
    source $script
}

# count the spare cells of each change
set failed 0
foreach change $changes {
    set gates {}
    set flops {}
    dict for {name use} $taken {
        lassign $use owner role master
        if {$owner ne $change} {
            continue
        }
        if {[string match flop* $role]} {
            lappend flops $name
        } else {
            lappend gates $name
        }
    }
    set cells [expr {[llength $gates] + [llength $flops]}]
    puts [format "stepping_b: %s takes %d spare gates and %d spare flops, %d cells against the limit of %d" \
        $change [llength $gates] [llength $flops] $cells $gate_limit]
    foreach name [concat $gates $flops] {
        puts "stepping_b:   $change [lindex [dict get $taken $name] 2] $name"
    }
    if {$cells > $gate_limit} {
        puts "stepping_b: FAIL $change takes more than $gate_limit spare cells"
        set failed 1
    }
}
puts "stepping_b: [llength $rewired] pins rewired"

# Compare the cells with the base: none may be added, removed, resized or moved.
set added 0
set resized 0
set moved 0
set present {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set present $name 1
    if {![dict exists $base_cells $name]} {
        incr added
        puts "stepping_b: added $name"
        continue
    }
    lassign [dict get $base_cells $name] master x y orient
    if {[[$inst getMaster] getName] ne $master} {
        incr resized
        puts "stepping_b: resized $name"
    }
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
        incr moved
        puts "stepping_b: moved $name"
    }
}
set removed [expr {[dict size $base_cells] - ([dict size $present] - $added)}]
puts "stepping_b: against the base, $added cells added, $removed removed, $resized resized, $moved moved"
if {$added + $removed + $resized + $moved > 0} {
    puts "stepping_b: FAIL the change is not metal-only"
    set failed 1
}

# reroute the touched nets alone
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "stepping_b: [dict size $touched] touched nets to reroute"
global_route -end_incremental
detailed_route -output_drc $stage_dir/route_drc.rpt \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1
set violations [drt::detailed_route_num_drvs]
puts "stepping_b: $violations router DRC violations"
if {$violations > 0} {
    puts "stepping_b: FAIL router DRC"
    set failed 1
}

# every net with two pins or more has a wire
set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        continue
    }
    if {[$net getWire] eq "NULL"} {
        incr unrouted
        puts "stepping_b: net [$net getName] has no wire"
    }
}
if {$unrouted} {
    puts "stepping_b: FAIL $unrouted nets are not routed"
    set failed 1
}

# time the result on the extracted wires
extract_and_read $stage_dir
set setup_after [sta::worst_slack -max]
set hold_after [sta::worst_slack -min]
puts [format "stepping_b: after the change, setup %.1f ps (base %.1f), hold %.1f ps (base %.1f)" \
    $setup_after $setup_before $hold_after $hold_before]
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay max -scenes ss -group_path_count 20 -fields {fanout capacitance slew} \
    -digits 1 > $stage_dir/setup_paths.rpt
report_checks -path_delay min -scenes ff -group_path_count 20 -digits 1 > $stage_dir/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/electrical.rpt
if {$setup_after < 0 || $hold_after < 0} {
    puts "stepping_b: FAIL negative slack"
    set failed 1
}

# time the paths through every rewired pin
set report [open $stage_dir/changed_paths.rpt w]
foreach item $rewired {
    set pin [get_pins -quiet [lindex $item 1]]
    foreach {delay scene} {max ss min ff} {
        set paths [find_timing_paths -through $pin -path_delay $delay -scenes $scene]
        foreach path $paths {
            set slack [get_property $path slack]
            puts $report [format "%s %s %s slack %.1f ps" [lindex $item 0] [lindex $item 1] $delay $slack]
        }
        if {![llength $paths]} {
            puts $report [format "%s %s %s unconstrained" [lindex $item 0] [lindex $item 1] $delay]
        }
    }
}
close $report

# list the spare cells, the rewired pins and the register names
set listing [open $stage_dir/stepping_b.txt w]
puts $listing "# change spare_cell role master"
dict for {name use} $taken {
    lassign $use owner role master
    puts $listing "$owner $name $role $master"
}
puts $listing "# change pin old_net new_net"
foreach item $rewired {
    puts $listing [join $item]
}
close $listing
set listing [open $stage_dir/register_names.txt w]
puts $listing "# layout_instance rtl_register"
foreach item $register_names {
    puts $listing [join $item]
}
close $listing

if {$failed} {
    puts "stepping_b: FAIL"
    exit 1
}

# save, with the netlist as the final stage writes it
write_db $stage_dir/iser_sched.odb
write_def $stage_dir/iser_sched.def
write_verilog -remove_cells [list {*}$fill_cells $tap_master] $stage_dir/iser_sched.v
puts "stepping_b: PASS, wrote $stage_dir/iser_sched.odb"
