# Placed cell census
# Counts the placed instances of a database by what they do, for the size figures of the
# specification. Reads CHECK_DB.

set design_db [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/iser_sched/final/iser_sched.odb"}]
puts "cell_census: reading $design_db"
read_db $design_db
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Return the class of an instance from its name, master and connections.
proc class_of {inst} {
    set name [$inst getName]
    set master [$inst getMaster]
    set cell [$master getName]
    if {[$master isBlock]} {
        return macro
    }
    if {[string match TAPCELL* $cell]} {
        return tap
    }
    if {[string match DECAP* $cell] || [string match FILLER* $cell]} {
        return fill
    }
    if {[string match spare_* $name]} {
        return spare
    }
    if {[string match clkbuf_* $name] || [string match sram_clock_buffer_* $name] || [string match clkload* $name]} {
        return clock_tree
    }
    if {[string match ICG* $cell]} {
        return clock_gate
    }
    if {[string match hold* $name]} {
        return hold_buffer
    }
    if {[string match input* $name] || [string match output* $name]} {
        return port_buffer
    }
    if {[string match SDF* $cell] || [string match DFF* $cell] || [string match ASYNC_DFF* $cell]} {
        return register
    }

    # An inverter on a flop's only output restores the true value, since the scan flops have
    # QN alone.
    if {[string match INV* $cell]} {
        set input [[$inst findITerm A] getNet]
        if {$input ne "NULL"} {
            set driver [$input getFirstOutput]
            if {$driver ne "NULL" && [string match SDF* [[[$driver getInst] getMaster] getName]]} {
                return register_inverter
            }
        }
    }
    if {[string match rebuffer* $name] || [string match split* $name] || [string match wire* $name] ||
        [string match max_* $name] || [string match place* $name]} {
        return repair_buffer
    }
    return logic
}

# count by class
set counts {}
set areas {}
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        continue
    }
    set class [class_of $inst]
    set master [$inst getMaster]
    dict incr counts $class
    dict set areas $class [expr {([dict exists $areas $class] ? [dict get $areas $class] : 0.0) + \
        double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# report
set placed 0
foreach class {register register_inverter clock_gate logic repair_buffer port_buffer clock_tree hold_buffer spare macro tap fill} {
    set count [expr {[dict exists $counts $class] ? [dict get $counts $class] : 0}]
    set area [expr {[dict exists $areas $class] ? [dict get $areas $class] : 0.0}]
    puts [format "cell_census: %-18s %8d  %10.1f um2" $class $count $area]
    if {$class ni {tap fill}} {
        incr placed $count
    }
}
puts "cell_census: $placed placed instances, taps and fill aside"
