# Hold buffer census
# Counts the hold buffers of a routed database by the class of the hold path that each one
# delays: the start and end groups of the worst hold path through it, the kinds of pin that it
# feeds, and whether the capturing clock passes a clock gate. Run as a flow stage (FLOW_STAGE, FLOW_STAGE_DIR, FLOW_INPUT) with the
# extracted wires in CENSUS_SPEF.
source flow/open.tcl
set_wire_rc -clock -layer $clock_wire_layer
set ::clock_tree_built 1
read_sdc $sdc_file
foreach corner $corners {
    read_spef -corner $corner $::env(CENSUS_SPEF)
}
set block [ord::get_db_block]

# Return the group of a path's start or end: a port's interface, a macro, or the register's unit.
proc group_of {pin} {
    if {[get_property $pin is_port]} {
        set name [get_full_name $pin]
        foreach {pattern group} {
            rx_* receive ring_* ring scan_* scan doorbell_* south desc_* south fetch_* south
            task_cpl_* south wreq_* north rsp_* north send_cpl_* north check_* north verdict_* north
            rst_n reset ring_rst_n reset
        } {
            if {[string match $pattern $name]} {
                return "port:$group"
            }
        }
        return "port:other"
    }
    set instance [get_property $pin instance]
    set cell [get_property [get_property $instance liberty_cell] name]
    set unit [lindex [split [get_full_name $instance] .] 0]
    if {[string match fake* $cell]} {
        return "sram:$unit"
    }
    return "reg:$unit"
}

# Return whether the clock of an end register passes a clock gate, walking up the tree.
proc capture_gated {pin} {
    if {[get_property $pin is_port]} {
        return port
    }
    set inst [$::block findInst [get_full_name [get_property $pin instance]]]
    set clock_term [$inst findITerm CLK]
    if {$clock_term eq "NULL"} {
        set clock_term [$inst findITerm clk]
    }
    if {$clock_term eq "NULL"} {
        return unknown
    }
    set net [$clock_term getNet]
    while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
        set driver [[$net getFirstOutput] getInst]
        set cell [[$driver getMaster] getName]
        if {[string match ICG* $cell]} {
            return gated
        }
        if {![string match BUF* $cell] && ![string match INV* $cell]} {
            return unknown
        }
        set net [[$driver findITerm A] getNet]
    }
    return ungated
}

# Return the kinds of the loads that a hold buffer delays, through any further hold buffers.
proc load_kinds {inst} {
    set kinds {}
    set queue [list $inst]
    while {[llength $queue]} {
        set buffer [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set net [[$buffer findITerm Y] getNet]
        if {$net eq "NULL"} {
            continue
        }
        if {[llength [$net getBTerms]]} {
            dict set kinds output 1
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set load [$iterm getInst]
            set cell [[$load getMaster] getName]
            if {[string match hold* [$load getName]]} {
                lappend queue $load
            } elseif {[string match fake* $cell]} {
                dict set kinds sram_input 1
            } elseif {[string match SDF* $cell]} {
                dict set kinds [expr {[[$iterm getMTerm] getName] eq "SI" ? "scan_in" : "data"}] 1
            } else {
                dict set kinds logic 1
            }
        }
    }
    join [lsort [dict keys $kinds]] +
}

# Return the capture clock's arrival less the launch clock's between two registers, else "".
proc clock_skew {start end} {
    if {[get_property $start is_port] || [get_property $end is_port]} {
        return ""
    }
    set launch [get_pins -quiet [get_full_name [get_property $start instance]]/CLK]
    set capture [get_pins -quiet [get_full_name [get_property $end instance]]/CLK]
    if {![llength $launch] || ![llength $capture]} {
        return ""
    }
    expr {[get_property $capture arrival_min_rise] - [get_property $launch arrival_min_rise]}
}

# classify each hold buffer by the worst hold path through it
puts "hold_census: classifying the hold buffers of $design_input"
set classes {}
set skews {}
set skew_counts {}
set slacks {}
set count 0
set unclassified 0
foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]]} {
        continue
    }
    incr count
    set paths [find_timing_paths -through [get_pins [$inst getName]/Y] -path_delay min -group_path_count 1]
    if {![llength $paths]} {
        incr unclassified
        continue
    }
    set path [lindex $paths 0]
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set class [list [group_of $start] [group_of $end] [load_kinds $inst] [capture_gated $end]]
    dict incr classes $class
    dict set slacks $class [expr {([dict exists $slacks $class] ? [dict get $slacks $class] : 0.0) + [get_property $path slack]}]
    set skew [clock_skew $start $end]
    if {$skew ne ""} {
        dict set skews $class [expr {([dict exists $skews $class] ? [dict get $skews $class] : 0.0) + $skew}]
        dict incr skew_counts $class
    }
    if {$count % 2000 == 0} {
        puts "hold_census: $count buffers classified"
    }
}

# report, largest class first, with the mean hold slack through the buffers and the mean skew
# from launch to capture clock pin
puts "hold_census: $count hold buffers, $unclassified on no timed path"
set rows {}
dict for {class number} $classes {
    set skew -
    if {[dict exists $skew_counts $class]} {
        set skew [format %.1f [expr {[dict get $skews $class] / [dict get $skew_counts $class]}]]
    }
    set slack [format %.1f [expr {[dict get $slacks $class] / $number}]]
    lappend rows [list $number {*}$class $slack $skew]
}
puts [format "%7s  %-28s %-28s %-16s %-9s %-10s %s" count start end loads capture "slack (ps)" "skew (ps)"]
foreach row [lsort -integer -decreasing -index 0 $rows] {
    puts [format "%7d  %-28s %-28s %-16s %-9s %-10s %s" {*}$row]
}
