# Clock gate placement check

set design_db [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/iser_sched/final/iser_sched.odb"}]
set work_dir [expr {[info exists ::env(CHECK_WORK)] ? $::env(CHECK_WORK) : "build/iser_sched/checks"}]
set report_file [expr {[info exists ::env(CHECK_REPORT)] ? $::env(CHECK_REPORT) : "$work_dir/clock_gates.rpt"}]

# A gate is near its flops when it stands no farther from their centroid than the flops do on
# average, or within the floor below, which covers a few rows of legalizing.
set near_floor 5.0

# Print the verdict with its figure and stop.
proc finish {ok figure} {
    puts "[expr {$ok ? "PASS" : "FAIL"}]  clock_gates  $figure"
    exit [expr {$ok ? 0 : 1}]
}

# Return the centre of an instance in microns.
proc centre_of {inst dbu} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# read the design
puts "check_clock_gates: reading $design_db"
if {![file exists $design_db]} {
    finish 0 "not measured: no file $design_db"
}
if {[catch {read_db $design_db} message]} {
    finish 0 "not measured: $message"
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# walk each gate's output through buffers and inverters to its flops
set rows {}
set unplaced 0
foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} {
        continue
    }
    if {![$gate isPlaced]} {
        incr unplaced
        continue
    }
    set flops {}
    set buffers 0
    set others 0
    set output [[$gate findITerm GCLK] getNet]
    set nets [expr {$output eq "NULL" ? {} : [list $output]}]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV|CKINV)} $master]} {
                incr buffers
                set next [[$inst findITerm Y] getNet]
                if {$next ne "NULL"} {
                    lappend nets $next
                }
            } elseif {[regexp {^(SDF|DFF)} $master]} {
                lappend flops [centre_of $inst $dbu]
            } else {
                incr others
            }
        }
    }
    if {![llength $flops]} {
        lappend rows [list [$gate getName] 0 $buffers $others 0.0 0.0 0]
        continue
    }

    # distance to the flops' centroid against their mean distance from it
    set sum_x 0.0
    set sum_y 0.0
    foreach point $flops {
        lassign $point x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set centroid_x [expr {$sum_x / [llength $flops]}]
    set centroid_y [expr {$sum_y / [llength $flops]}]
    set spread 0.0
    foreach point $flops {
        lassign $point x y
        set spread [expr {$spread + hypot($x - $centroid_x, $y - $centroid_y)}]
    }
    set spread [expr {$spread / [llength $flops]}]
    lassign [centre_of $gate $dbu] gate_x gate_y
    set distance [expr {hypot($gate_x - $centroid_x, $gate_y - $centroid_y)}]
    set near [expr {$distance <= max($near_floor, $spread)}]
    lappend rows [list [$gate getName] [llength $flops] $buffers $others $distance $spread $near]
}
if {![llength $rows]} {
    finish 0 "not measured: no placed clock gate"
}

# one line for each gate, farthest first
set lines [list [format "%-84s %6s %8s %9s %9s %5s" gate flops buffers "dist_um" "spread_um" near]]
foreach row [lsort -real -decreasing -index 4 $rows] {
    lassign $row name flop_count buffers others distance spread near
    lappend lines [format "%-84s %6d %8d %9.1f %9.1f %5s" $name $flop_count $buffers $distance $spread \
        [expr {$near ? "yes" : "no"}]]
}
file mkdir [file dirname $report_file]
set channel [open $report_file w]
puts $channel [join $lines \n]
close $channel
puts "check_clock_gates: wrote $report_file"
foreach line [lrange $lines 0 20] {
    puts "check_clock_gates: $line"
}

# summary and verdict
set distances [lsort -real [lmap row $rows {lindex $row 4}]]
set count [llength $rows]
set far [llength [lsearch -all -exact -index 6 $rows 0]]
set empty [llength [lsearch -all -exact -index 1 $rows 0]]
set strays [tcl::mathop::+ {*}[lmap row $rows {lindex $row 3}]]
set flop_total [tcl::mathop::+ {*}[lmap row $rows {lindex $row 1}]]
set buffer_total [tcl::mathop::+ {*}[lmap row $rows {lindex $row 2}]]
set bare [llength [lsearch -all -exact -index 2 $rows 0]]
puts [format "check_clock_gates: %d gates clock %d flops through %d tree buffers, %d gates drive their flops directly" \
    $count $flop_total $buffer_total $bare]
puts [format "check_clock_gates: distance to the flops' centroid median %.1f um, 90th percentile %.1f um, largest %.1f um" \
    [lindex $distances [expr {$count / 2}]] [lindex $distances [expr {$count * 9 / 10}]] [lindex $distances end]]
set faults [expr {$far + $empty + $unplaced + ($strays > 0)}]
finish [expr {$faults == 0}] [format "%d of %d gates near their flops (within their mean spread or %.0f um), %d without flops, %d unplaced, %d other cells below gates" \
    [expr {$count - $far}] $count $near_floor $empty $unplaced $strays]
