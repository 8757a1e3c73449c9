# Setup timing census
# Sorts the setup endpoints of a layout by unit, with the failing count and worst slack of each,
# the worst path of each unit and a slack histogram, at the slow corner. Run as a flow stage
# (FLOW_STAGE, FLOW_STAGE_DIR, FLOW_INPUT, FLOW_CORNERS=ss, FLOW_SDC empty) with the constraints
# in CENSUS_SDC and, on a routed database, the extracted wires in CENSUS_SPEF. Without
# CENSUS_SPEF the wires are estimated from the placement, or from the global route where the
# database has one.
source flow/open.tcl

# Stop with a failure, so that make and the record see that no census was taken.
proc census_fails {message} {
    puts "FAIL  timing_census  $message"
    exit 1
}

# read the constraints and wires
set census_sdc [expr {[info exists ::env(CENSUS_SDC)] ? $::env(CENSUS_SDC) : ""}]
if {$census_sdc eq "" || ![file exists $census_sdc]} {
    census_fails "no constraints file '$census_sdc'"
}
set_wire_rc -clock -layer $clock_wire_layer
set ::clock_tree_built 1
if {[catch {read_sdc $census_sdc} message]} {
    census_fails "constraints not read: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
    census_fails "no placed design in $design_input"
}
set wire_source placement
if {[info exists ::env(CENSUS_SPEF)] && $::env(CENSUS_SPEF) ne ""} {
    if {![file exists $::env(CENSUS_SPEF)]} {
        census_fails "no parasitics file $::env(CENSUS_SPEF)"
    }
    foreach corner $corners {
        if {[catch {read_spef -corner $corner $::env(CENSUS_SPEF)} message]} {
            census_fails "parasitics not read: $message"
        }
    }
    set wire_source "extracted ([file tail $::env(CENSUS_SPEF)])"
} elseif {[$block getGCellGrid] ne "NULL" && [llength [$block getNets]] && [catch {estimate_parasitics -global_routing}] == 0} {
    set wire_source "global route"
} else {
    estimate_parasitics -placement
}
set period [get_property [get_clocks clk] period]
puts "timing_census: $design_input, wires from $wire_source, clk at $period ps"

# Return the unit of an endpoint: a port's interface, or the hierarchy above the register,
# with tile and bank numbers folded together.
proc unit_of {pin} {
    set name [get_full_name $pin]
    if {[get_property $pin is_port]} {
        foreach {pattern group} {
            rx_out* "rx_out ports" rx_* "rx ports" ring_* "ring ports" scan_* "scan ports"
            wreq_* "north ports" rsp_* "north ports" send_cpl_* "north ports" check_* "north ports"
            verdict_* "north ports" doorbell_* "south ports" desc_* "south ports" fetch_* "south ports"
            task_cpl_* "south ports"
        } {
            if {[string match $pattern $name]} {
                return $group
            }
        }
        return "other ports"
    }
    set parts [split [get_full_name [get_property $pin instance]] .]
    regsub -all {\[[0-9]+\]} [lrange $parts 0 end-1] {[*]} path
    set path [string map {\\ ""} $path]
    set unit [join [lrange $path 0 1] .]
    if {[llength $path] < 2} {
        # a register of the level itself: name it by its base name
        regsub {\[[0-9]+\].*$|\$.*$} [lindex $parts end] "" base
        set unit [join [concat $path [list $base]] .]
    }
    return $unit
}

# Return the part of a unit where the register sits, one level below the unit.
proc part_of {pin} {
    if {[get_property $pin is_port]} {
        return "-"
    }
    set parts [split [get_full_name [get_property $pin instance]] .]
    regsub -all {\[[0-9]+\]} [lrange $parts 0 end-1] {[*]} path
    set path [string map {\\ ""} $path]
    if {[llength $path] < 3} {
        return "-"
    }
    return [join [lrange $path 2 end] .]
}

# collect the worst path to every endpoint with less than the histogram's top slack
set slack_top 60.0
set paths [find_timing_paths -path_delay max -group_path_count 200000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint -slack_max $slack_top]
if {![llength $paths]} {
    census_fails "no timing path found below $slack_top ps"
}
puts "timing_census: [llength $paths] endpoints below +$slack_top ps"
set bins {-80 -60 -40 -30 -20 -10 0 10 20 30 40 60}
set histogram {}
set failing {}
set worst {}
set worst_path {}
set near {}
set near_margin 20.0
set parts {}
set total_negative 0.0
set failing_count 0
set worst_slack 1e9
foreach path $paths {
    set slack [get_property $path slack]
    set end [get_property $path endpoint]
    if {$slack eq "" || $end eq ""} {
        census_fails "a path without slack or endpoint"
    }
    set bin [lindex $bins end]
    foreach edge $bins {
        if {$slack < $edge} {
            set bin $edge
            break
        }
    }
    dict incr histogram $bin
    if {$slack < $worst_slack} {
        set worst_slack $slack
    }
    if {$slack >= $near_margin} {
        continue
    }
    set unit [unit_of $end]
    dict incr near $unit
    if {![dict exists $worst $unit] || $slack < [dict get $worst $unit]} {
        dict set worst $unit $slack
        dict set worst_path $unit $path
    }
    if {$slack >= 0} {
        continue
    }
    set total_negative [expr {$total_negative + $slack}]
    incr failing_count
    dict incr failing $unit
    dict incr parts [list $unit [part_of $end]]
}

# table of units, worst first
puts ""
puts [format "WNS %.1f ps, TNS %.2f ns, %d failing endpoints" $worst_slack [expr {$total_negative / 1000.0}] $failing_count]
puts ""
puts [format "%-44s %8s %8s %11s" unit failing "below +[format %.0f $near_margin]" "worst (ps)"]
foreach unit [lsort -command {apply {{a b} {
    expr {[dict get $::worst $a] < [dict get $::worst $b] ? -1 : 1}
}}} [dict keys $worst]] {
    set count [expr {[dict exists $failing $unit] ? [dict get $failing $unit] : 0}]
    puts [format "%-44s %8d %8d %11.1f" $unit $count [dict get $near $unit] [dict get $worst $unit]]
}

# failing endpoints by part of each unit, largest first
puts ""
puts [format "%-44s %-40s %8s" unit part failing]
set rows {}
dict for {key count} $parts {
    lappend rows [list $count {*}$key]
}
foreach row [lsort -integer -decreasing -index 0 $rows] {
    lassign $row count unit part
    puts [format "%-44s %-40s %8d" $unit $part $count]
}

# slack histogram of every endpoint below the top
puts ""
puts [format "%-16s %8s" "slack below (ps)" endpoints]
foreach edge $bins {
    set count [expr {[dict exists $histogram $edge] ? [dict get $histogram $edge] : 0}]
    puts [format "%-16s %8d" $edge $count]
}

# clock arrival at the register clock pins of clk, split by whether a clock gate is above them
set arrivals {gated {} ungated {}}
foreach pin [get_pins -hierarchical */CLK] {
    if {![get_property $pin is_register_clock]} {
        continue
    }
    if {[lsearch -exact [get_property [get_property $pin clocks] name] clk] < 0} {
        continue
    }
    set cell [get_property [get_property [get_property $pin instance] liberty_cell] name]
    if {[string match ICG* $cell] || [string match fake* $cell]} {
        continue
    }
    set kind ungated
    set net [get_nets -of_objects $pin]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    while {[llength $driver]} {
        set driver_cell [get_property [get_property [get_property $driver instance] liberty_cell] name]
        if {[string match ICG* $driver_cell]} {
            set kind gated
            break
        }
        set input [get_pins -quiet [get_full_name [get_property $driver instance]]/A]
        if {![llength $input]} {
            break
        }
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $input] -filter "direction == output"]
    }
    dict lappend arrivals $kind [get_property $pin arrival_max_rise]
}
puts ""
puts [format "%-24s %8s %8s %8s %8s" "clk arrival (ps)" registers min mean max]
foreach kind {ungated gated} {
    set values [dict get $arrivals $kind]
    if {![llength $values]} {
        census_fails "no $kind register clock pins on clk"
    }
    puts [format "%-24s %8d %8.1f %8.1f %8.1f" $kind [llength $values] [tcl::mathfunc::min {*}$values] \
        [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}

# the worst path of each unit, with its clock arrivals
foreach unit [lsort -command {apply {{a b} {
    expr {[dict get $::worst $a] < [dict get $::worst $b] ? -1 : 1}
}}} [dict keys $worst]] {
    set path [dict get $worst_path $unit]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    puts ""
    puts "worst path of $unit: [format %.1f [get_property $path slack]] ps"
    report_checks -path_delay max -from [get_property $path startpoint] -to [get_property $path endpoint] \
        -format full_clock -fields {fanout cap slew} -digits 1
}
# the worst path of the layout, where no endpoint fails
if {$failing_count == 0} {
    puts ""
    puts "worst path: [format %.1f $worst_slack] ps"
    report_checks -path_delay max -group_path_count 1 -format full_clock -fields {fanout cap slew} -digits 1
}
puts "PASS  timing_census  [format "WNS %.1f ps, %d failing endpoints" $worst_slack $failing_count]"
