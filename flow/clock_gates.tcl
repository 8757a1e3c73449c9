# Clock gate placement
# A gate stands apart from its flops when it is farther from their centroid than the flops are on
# average, and farther than the reach given. Such a gate is moved onto the centroid, where the
# caller fixes it once it is legalized, so that the tree below it stays among its flops. The flops
# are found through the tree buffers that already stand below the gate, and fixed gates stay.
proc move_gates_to_flops {block reach} {
    set dbu [$block getDbUnitsPerMicron]
    set moved {}
    foreach gate [$block getInsts] {
        if {![string match ICG* [[$gate getMaster] getName]] || [$gate getPlacementStatus] eq "FIRM"} {
            continue
        }

        # find the flops below the gate
        set points {}
        set nets [list [[$gate findITerm GCLK] getNet]]
        while {[llength $nets]} {
            set nets [lassign $nets net]
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {[string match BUF* [[$inst getMaster] getName]]} {
                    lappend nets [[$inst findITerm Y] getNet]
                } else {
                    set box [$inst getBBox]
                    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2.0}] \
                        [expr {([$box yMin] + [$box yMax]) / 2.0}]]
                }
            }
        }
        if {![llength $points]} {
            continue
        }

        # compare the gate's distance from the centroid with the flops' own
        set centroid_x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
        set centroid_y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
        set spread 0.0
        foreach point $points {
            set spread [expr {$spread + hypot([lindex $point 0] - $centroid_x, [lindex $point 1] - $centroid_y)}]
        }
        set spread [expr {$spread / [llength $points]}]
        set box [$gate getBBox]
        set width [expr {[$box xMax] - [$box xMin]}]
        set height [expr {[$box yMax] - [$box yMin]}]
        set distance [expr {hypot([$box xMin] + $width / 2.0 - $centroid_x, [$box yMin] + $height / 2.0 - $centroid_y)}]
        if {$distance > max($spread, $reach * $dbu)} {
            $gate setLocation [expr {round($centroid_x - $width / 2.0)}] [expr {round($centroid_y - $height / 2.0)}]
            lappend moved $gate
        }
    }
    puts "$::stage: [llength $moved] clock gates moved to their flops"
    return $moved
}
