# Spare flop clocks
# Hang each spare flop on the nearest ungated leaf of its own clock, so that an ECO that takes it
# sees the same clock as the registers around it. A leaf stands where its driver and its own
# registers are.
proc centre_of {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc ungated_nets {block port buffers} {
    set nets {}
    set queue [list [[$block findBTerm $port] getNet]]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        dict set nets [$net getName] $net
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [lsearch -exact $buffers [[$inst getMaster] getName]] >= 0} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend queue $output
                }
            }
        }
    }
    return $nets
}
proc hang_spare_flops {block buffers} {
    set bucket_size [expr {10 * [$block getDbUnitsPerMicron]}]
    set moved 0
    set spares 0
    foreach clock_port {clk ring_clk} {
        set buckets {}
        set spare_flops {}
        dict for {name net} [ungated_nets $block $clock_port $buffers] {
            set points {}
            set spare_flops_here {}
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {![$iterm isInputSignal] || ![string match SDF* [[$inst getMaster] getName]]} {
                    continue
                }
                if {[string match spare_* [$inst getName]]} {
                    lappend spare_flops $iterm
                    lappend spare_flops_here $iterm
                } else {
                    lappend points [centre_of $inst]
                }
            }

            # A leaf clocks registers or spare flops. One that the tree builder made for spare
            # flops alone stands where its driver is.
            if {![llength $points] && ![llength $spare_flops_here]} {
                continue
            }
            lappend points [centre_of [[$net getFirstOutput] getInst]]
            foreach point $points {
                lassign $point x y
                dict lappend buckets "[expr {$x / $bucket_size}] [expr {$y / $bucket_size}]" [list $net $x $y]
            }
        }
        foreach iterm $spare_flops {
            incr spares
            lassign [centre_of [$iterm getInst]] x y
            set column [expr {$x / $bucket_size}]
            set row [expr {$y / $bucket_size}]
            set best ""
            set best_distance 1e18
            for {set reach 1} {$best_distance > ($reach - 1) * $bucket_size && $reach < 40} {incr reach} {
                set best ""
                set best_distance 1e18
                for {set i [expr {$column - $reach}]} {$i <= $column + $reach} {incr i} {
                    for {set j [expr {$row - $reach}]} {$j <= $row + $reach} {incr j} {
                        if {![dict exists $buckets "$i $j"]} {
                            continue
                        }
                        foreach point [dict get $buckets "$i $j"] {
                            lassign $point net point_x point_y
                            set distance [expr {hypot($point_x - $x, $point_y - $y)}]
                            if {$distance < $best_distance} {
                                set best_distance $distance
                                set best $net
                            }
                        }
                    }
                }
            }
            if {$best ne "" && $best ne [$iterm getNet]} {
                $iterm disconnect
                $iterm connect $best
                incr moved
            }
        }
    }
    puts "$::stage: $moved of $spares spare flops moved to their nearest clock leaf"
}

# Remove the leaf buffers that the moves left without a load.
proc remove_empty_leaves {block buffers} {
    set removed 0
    foreach inst [$block getInsts] {
        if {[lsearch -exact $buffers [[$inst getMaster] getName]] < 0} {
            continue
        }
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL" || [llength [$output getITerms]] > 1 || [llength [$output getBTerms]]} {
            continue
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        incr removed
    }
    puts "$::stage: $removed clock buffers without a load removed"
}

# Return the greatest slew at the register clock pins of a net in one scene.
proc leaf_slew {net scene} {
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || ![regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
            continue
        }
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        sta::with_output_to_variable line {
            report_slews -scenes $scene -digits 2 $pin
        }
        foreach {all min max} [regexp -all -inline {([0-9.]+):([0-9.]+)} $line] {
            set worst [expr {max($worst, $max)}]
        }
    }
    return $worst
}

# Size up each leaf driver whose register clock pins see more than the slew target in the scene
# given. The spare flops load some leaves after the tree builder has sized them. Nets that reach
# clock gates alone keep the builder's sizes, because their slew lies in the wire between gates
# far apart, which a BUFx24 left at 50 to 66 ps, and the limit holds at the registers.
proc repair_leaf_slew {block sizes scene target} {
    set resized 0
    set worst_left 0.0
    foreach inst [$block getInsts] {
        if {![string match clkbuf_* [$inst getName]]} {
            continue
        }
        set net [[$inst findITerm Y] getNet]
        if {$net eq "NULL"} {
            continue
        }
        set clock_pins 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
                incr clock_pins
            }
        }
        if {!$clock_pins} {
            continue
        }
        set slew [leaf_slew $net $scene]
        set index [lsearch -exact $sizes [[$inst getMaster] getName]]
        while {$slew > $target && $index >= 0 && $index < [llength $sizes] - 1} {
            incr index
            replace_cell [$inst getName] [lindex $sizes $index]
            set slew [leaf_slew $net $scene]
            incr resized
        }
        if {$slew > $target} {
            puts [format "%s: %s (%s) leaves %.1f ps at its clock pins" $::stage [$inst getName] \
                [[$inst getMaster] getName] $slew]
        }
        set worst_left [expr {max($worst_left, $slew)}]
    }
    puts [format "%s: %d leaf driver sizes stepped up, worst clock pin slew %.1f ps at %s" \
        $::stage $resized $worst_left $scene]
}
