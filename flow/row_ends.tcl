# Row ends at macros

# Return the offsets (um) of the M5 strap pairs that cover the ends of rows stopped by a macro,
# leaving out the ends that a rail strap already covers, since the two pairs would cross nets.
proc row_end_straps {block pair_width} {
    set dbu [$block getDbUnitsPerMicron]
    set ends {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        set left [expr {[$box xMin] / double($dbu)}]
        set right [expr {[$box xMax] / double($dbu)}]
        if {$left > $pair_width} {
            dict set ends [format %.3f $left] 1
        }
        if {$right < $::core_width - $pair_width} {
            dict set ends [format %.3f [expr {$right - $pair_width}]] 1
        }
    }
    set offsets {}
    foreach offset [lsort -real [dict keys $ends]] {
        set phase [expr {fmod($offset - $::rail_strap_offset, $::rail_strap_pitch)}]
        if {$phase > $pair_width + 0.2 && $phase < $::rail_strap_pitch - $pair_width - 0.2} {
            lappend offsets $offset
        }
    }
    return $offsets
}
