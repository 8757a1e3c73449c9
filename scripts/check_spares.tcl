# Spare cell check

set design_db [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/iser_sched/final/iser_sched.odb"}]
set lowest_percent 2.0
set highest_percent 3.0
set max_pitch 40.0

# roles of a group and the cell each one must be
set roles {nand2 NAND2 nor2 NOR2 inv INV mux_and AO22 mux_select INV xor2 XOR2 aoi22 AOI22 buf BUF flop0 SDFH flop1 SDFH}

# Print the verdict with its figure and stop.
proc finish {ok figure} {
    puts "[expr {$ok ? "PASS" : "FAIL"}]  spare_cells  $figure"
    exit [expr {$ok ? 0 : 1}]
}

# Print up to five faults of one kind.
proc show {faults} {
    foreach fault [lrange $faults 0 4] {
        puts "check_spares:   $fault"
    }
    if {[llength $faults] > 5} {
        puts "check_spares:   and [expr {[llength $faults] - 5}] more"
    }
}

# Return true for a buffer or an inverter.
proc is_repeater {inst} {
    regexp {^(BUF|INV|HB[0-9])} [[$inst getMaster] getName]
}

# Return the driver of a net: {port NAME}, {cell INST} or {none {}}.
proc driver {net} {
    if {$net eq "NULL"} {
        return {none {}}
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list cell [$iterm getInst]]
        }
    }
    return {none {}}
}

# Return the first driver before a net that is no buffer or inverter.
proc source_of {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        lassign [driver $net] kind object
        if {$kind ne "cell" || ![is_repeater $object]} {
            return [list $kind $object]
        }
        set net [[$object findITerm A] getNet]
    }
    return {none {}}
}

# Return the loads of a net past buffers and inverters: port names and {pin ITERM} items.
proc sinks_of {net} {
    set sinks {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend sinks [list port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_repeater $inst] && [$inst getFirstOutput] ne "NULL" && [[$inst getFirstOutput] getNet] ne "NULL"} {
            lappend sinks {*}[sinks_of [[$inst getFirstOutput] getNet]]
        } else {
            lappend sinks [list pin $iterm]
        }
    }
    return $sinks
}

# Trace a clock net to its port: {port gated}, where gated means a clock gate on the way.
proc clock_root {net} {
    global clock_roots
    if {[info exists clock_roots($net)]} {
        return $clock_roots($net)
    }
    lassign [driver $net] kind object
    if {$kind eq "port"} {
        set result [list $object 0]
    } elseif {$kind eq "cell" && [string match ICG* [[$object getMaster] getName]]} {
        set result [list [lindex [clock_root [[$object findITerm CLK] getNet]] 0] 1]
    } elseif {$kind eq "cell" && [is_repeater $object]} {
        set result [clock_root [[$object findITerm A] getNet]]
    } else {
        set result {none 1}
    }
    set clock_roots($net) $result
    return $result
}

# Return the place of a net's driver in um.
proc driver_point {net} {
    global dbu
    lassign [driver $net] kind object
    if {$kind eq "cell"} {
        set box [$object getBBox]
    } elseif {$kind eq "port"} {
        set box [[lindex [[[ord::get_db_block] findBTerm $object] getBPins] 0] getBBox]
    } else {
        return {}
    }
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc centre {inst} {
    global dbu
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# read the design
puts "check_spares: reading $design_db"
if {![file exists $design_db]} {
    finish 0 "not measured: no file $design_db"
}
if {[catch {read_db $design_db} message]} {
    finish 0 "not measured: $message"
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# find the groups by name, spare_<x>_<y>_<role>
set groups {}
set spare_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
        continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[regexp {^spare_([0-9]+)_([0-9]+)_(\w+)$} [$inst getName] -> x y role]} {
        dict set groups "spare_${x}_$y" $role $inst
        set spare_area [expr {$spare_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
if {[dict size $groups] == 0} {
    finish 0 "not measured: no spare groups"
}
set share [expr {100.0 * $spare_area / $cell_area}]
set area_ok [expr {$share >= $lowest_percent && $share <= $highest_percent}]
puts [format "check_spares: %d groups, %.1f um2, %.2f%% of the other cell area (%.0f%% to %.0f%%)" [dict size $groups] \
    $spare_area $share $lowest_percent $highest_percent]

# check the cells of each group and their tied inputs
set content_faults {}
foreach group [dict keys $groups] {
    foreach {role base} $roles {
        if {![dict exists $groups $group $role]} {
            lappend content_faults "$group has no $role"
            continue
        }
        set inst [dict get $groups $group $role]
        if {![string match ${base}x* [[$inst getMaster] getName]]} {
            lappend content_faults "$group $role is a [[$inst getMaster] getName]"
        }
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {![$iterm isInputSignal] || ([string match flop* $role] && $pin ne "D")} {
                continue
            }
            lassign [driver [$iterm getNet]] kind source
            if {$kind ne "cell" || (![string match TIE* [[$source getMaster] getName]] && [$source getName] ne "${group}_mux_select")} {
                lappend content_faults "$group $role pin $pin is not tied"
            }
        }
    }
}
puts "check_spares: [llength $content_faults] faults in the cells of the groups"
show $content_faults

# measure the distances between groups and from every row
set centres {}
foreach group [dict keys $groups] {
    set xs {}
    set ys {}
    foreach inst [dict values [dict get $groups $group]] {
        lassign [centre $inst] x y
        lappend xs $x
        lappend ys $y
    }
    lappend centres [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}] \
        [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]]
}
set widest 0.0
foreach here $centres {
    set nearest {}
    foreach there $centres {
        if {$there eq $here} {
            continue
        }
        set distance [expr {hypot([lindex $there 0] - [lindex $here 0], [lindex $there 1] - [lindex $here 1])}]
        if {$nearest eq "" || $distance < $nearest} {
            set nearest $distance
        }
    }
    if {$nearest ne "" && $nearest > $widest} {
        set widest $nearest
    }
}

# Sample every tenth row each 5 um, so that no stretch of rows lies beyond the pitch unseen.
set farthest 0.0
set far_point ""
set row_index 0
foreach row [$block getRows] {
    if {[incr row_index] % 10 != 1} {
        continue
    }
    set box [$row getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    for {set x [expr {[$box xMin] / double($dbu)}]} {$x <= [$box xMax] / double($dbu)} {set x [expr {$x + 5.0}]} {
        set nearest {}
        foreach point $centres {
            set distance [expr {hypot([lindex $point 0] - $x, [lindex $point 1] - $y)}]
            if {$nearest eq "" || $distance < $nearest} {
                set nearest $distance
            }
        }
        if {$nearest > $farthest} {
            set farthest $nearest
            set far_point [format "(%.1f, %.1f)" $x $y]
        }
    }
}
set spacing_ok [expr {[llength $centres] > 1 && $widest <= $max_pitch && $farthest <= $max_pitch}]
puts [format "check_spares: neighbouring groups at most %.1f um apart, rows within %.1f um of a group, farthest at %s (%.0f um)" \
    $widest $farthest $far_point $max_pitch]

# list the clock leaves: nets that clock a flop, with their clock and gating
# A leaf is placed by its driver and its ordinary flops, so that a spare flop is judged
# against the wire that passes nearest to it.
puts "check_spares: finding the clock leaves"
set bucket 10.0
set leaves {}
set ring_registers {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
        continue
    }
    if {![dict exists $leaves $net]} {
        lassign [clock_root $net] clock gated
        dict set leaves $net [list $clock $gated]
        set point [driver_point $net]
        if {$point ne ""} {
            dict lappend points $net $point
        }
    }
    if {![string match spare_* [$inst getName]]} {
        dict lappend points $net [centre $inst]
        if {[lindex [dict get $leaves $net] 0] eq "ring_clk"} {
            lappend ring_registers [centre $inst]
        }
    }
}
set open_leaves {clk 0 ring_clk 0}
dict for {net leaf} $leaves {
    lassign $leaf clock gated
    if {$gated || $clock ni {clk ring_clk} || ![dict exists $points $net]} {
        continue
    }
    dict incr open_leaves $clock
    foreach point [dict get $points $net] {
        lassign $point x y
        dict lappend buckets "$clock [expr {int($x / $bucket)}] [expr {int($y / $bucket)}]" [list $net $x $y]
    }
}
puts "check_spares: [dict size $leaves] clock leaves, [dict get $open_leaves clk] ungated on clk,\
    [dict get $open_leaves ring_clk] on ring_clk"

# Return the distance from a point to the nearest pin of a leaf.
proc leaf_distance {net x y} {
    upvar points points
    set nearest {}
    foreach point [dict get $points $net] {
        set distance [expr {hypot([lindex $point 0] - $x, [lindex $point 1] - $y)}]
        if {$nearest eq "" || $distance < $nearest} {
            set nearest $distance
        }
    }
    return $nearest
}

# Return the nearest pin of another ungated leaf of a clock within a radius: {distance net}.
proc other_leaf {clock net x y radius} {
    upvar buckets buckets bucket bucket
    set best [list $radius {}]
    set reach [expr {int(ceil($radius / $bucket))}]
    set column [expr {int($x / $bucket)}]
    set row [expr {int($y / $bucket)}]
    for {set i [expr {$column - $reach}]} {$i <= $column + $reach} {incr i} {
        for {set j [expr {$row - $reach}]} {$j <= $row + $reach} {incr j} {
            if {![dict exists $buckets "$clock $i $j"]} {
                continue
            }
            foreach point [dict get $buckets "$clock $i $j"] {
                lassign $point other point_x point_y
                if {$other eq $net} {
                    continue
                }
                set distance [expr {hypot($point_x - $x, $point_y - $y)}]
                if {$distance < [lindex $best 0]} {
                    set best [list $distance $other]
                }
            }
        }
    }
    return $best
}

# check each spare flop: its leaf, its chain and its D
set flop_faults {}
set leaf_faults {}
set ring_groups {}
foreach group [dict keys $groups] {
    foreach role {flop0 flop1} {
        if {![dict exists $groups $group $role]} {
            continue
        }
        set inst [dict get $groups $group $role]
        set net [[$inst findITerm CLK] getNet]
        if {$net eq "NULL" || ![dict exists $leaves $net]} {
            lappend flop_faults "$group $role has no clock"
            continue
        }
        lassign [dict get $leaves $net] clock gated
        if {$gated || $clock ni {clk ring_clk}} {
            lappend flop_faults "$group $role is on [expr {$gated ? "a gated leaf of " : ""}]$clock"
            continue
        }
        if {$clock eq "ring_clk"} {
            dict set ring_groups $group 1
        }

        # Find the nearest leaf of the same clock. Another leaf counts as nearer only by more than
        # 1 nm, one database unit, because a flop can lie exactly as far from two leaves and the
        # two distances then differ in their last bits alone.
        lassign [centre $inst] x y
        set own [leaf_distance $net $x $y]
        if {$own eq ""} {
            lappend flop_faults "$group $role is alone on its leaf"
        } else {
            lassign [other_leaf $clock $net $x $y [expr {$own - 0.001}]] nearest other
            if {$other ne ""} {
                lappend leaf_faults [format "%s %s is %.1f um from its leaf and %.1f um from another of %s" \
                    $group $role $own $nearest $clock]
            }
        }

        # chain on both sides
        lassign [source_of [[$inst findITerm SI] getNet]] kind source
        if {!($kind eq "port" && [string match scan_in* $source]) &&
            !($kind eq "cell" && [string match SDF* [[$source getMaster] getName]])} {
            lappend flop_faults "$group $role SI comes from no scan flop or scan_in"
        }
        set next {}
        set output [[$inst findITerm QN] getNet]
        if {$output ne "NULL"} {
            foreach sink [sinks_of $output] {
                lassign $sink kind object
                if {($kind eq "port" && [string match scan_out* $object]) || ($kind eq "pin" && [[$object getMTerm] getName] eq "SI")} {
                    lappend next $sink
                }
            }
        }
        if {[llength $next] != 1} {
            lappend flop_faults "$group $role QN feeds [llength $next] scan inputs or scan_out"
        }
    }
}

# a ring_clk group beside the ring registers
set ring_distance {}
foreach group [dict keys $ring_groups] {
    lassign [centre [dict get $groups $group flop0]] x y
    foreach point $ring_registers {
        set distance [expr {hypot([lindex $point 0] - $x, [lindex $point 1] - $y)}]
        if {$ring_distance eq "" || $distance < $ring_distance} {
            set ring_distance $distance
        }
    }
}
if {$ring_distance eq "" || $ring_distance > $max_pitch} {
    lappend flop_faults "no group on ring_clk within $max_pitch um of the ring registers"
}
puts [format "check_spares: %d of %d spare flops on a leaf other than the nearest of their clock" [llength $leaf_faults] \
    [expr {2 * [dict size $groups]}]]
show $leaf_faults
puts [format "check_spares: %d other faults in the spare flops, ring_clk in %d groups, the nearest %s um from a ring register" \
    [llength $flop_faults] [dict size $ring_groups] [expr {$ring_distance eq "" ? "none" : [format %.1f $ring_distance]}]]
show $flop_faults

set ok [expr {$area_ok && $spacing_ok && [llength $content_faults] == 0 && [llength $leaf_faults] == 0 && [llength $flop_faults] == 0}]
finish $ok [format "%d groups, %.2f%% of the cell area, at most %.1f um apart and %.1f um from any row, %d cell faults, %d flops off the nearest leaf, %d other flop faults" \
    [dict size $groups] $share $widest $farthest [llength $content_faults] [llength $leaf_faults] [llength $flop_faults]]
