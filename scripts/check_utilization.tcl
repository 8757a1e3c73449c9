# Utilization check

set design_db [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/iser_sched/detail_place/iser_sched.odb"}]

# The outline was fixed at RTL freeze, at 58.0% of the placed design. Later netlists keep it, so
# the check holds the outline and reports the utilization, which may only fall below the plan.
set core_width 317.466
set core_height 198.720
set planned_percent 58.0
set highest_percent 59.0

# Print the verdict with its figure and stop.
proc finish {ok figure} {
    puts "[expr {$ok ? "PASS" : "FAIL"}]  utilization  $figure"
    exit [expr {$ok ? 0 : 1}]
}

# read the design
puts "check_utilization: reading $design_db"
if {![file exists $design_db]} {
    finish 0 "not measured: no file $design_db"
}
if {[catch {read_db $design_db} message]} {
    finish 0 "not measured: $message"
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

# add up the macros, the taps and the other cells, fill aside
set areas {macros 0.0 taps 0.0 cells 0.0}
set counts {macros 0 taps 0 cells 0}
set unplaced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {$type eq "CORE_SPACER"} {
        continue
    }
    if {![$inst isPlaced]} {
        incr unplaced
    }
    set kind [expr {[$master isBlock] ? "macros" : ($type eq "CORE_WELLTAP" ? "taps" : "cells")}]
    dict set areas $kind [expr {[dict get $areas $kind] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    dict incr counts $kind
}
puts [format "check_utilization: core %.2f by %.2f um, %.1f um2" [expr {[$core dx] / double($dbu)}] \
    [expr {[$core dy] / double($dbu)}] $core_area]
foreach kind {macros cells taps} {
    puts [format "check_utilization: %-6s %7d, %9.1f um2, %5.1f%% of the core" $kind [dict get $counts $kind] \
        [dict get $areas $kind] [expr {100.0 * [dict get $areas $kind] / $core_area}]]
}
if {$unplaced > 0} {
    finish 0 "not measured: $unplaced instances are not placed"
}

# judge the outline, then (cells + macros) / core, with the taps among the cells
set width [expr {[$core dx] / double($dbu)}]
set height [expr {[$core dy] / double($dbu)}]
set used [expr {[dict get $areas macros] + [dict get $areas cells] + [dict get $areas taps]}]
set share [expr {100.0 * $used / $core_area}]
set outline_kept [expr {abs($width - $core_width) < 0.001 && abs($height - $core_height) < 0.001}]
finish [expr {$outline_kept && $share <= $highest_percent}] \
    [format "core %.3f x %.3f um (fixed %.3f x %.3f), %.1f%% of the core in cells, taps and macros (%.0f%% at RTL freeze, at most %.0f%%)" \
    $width $height $core_width $core_height $share $planned_percent $highest_percent]
