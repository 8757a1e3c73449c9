# Slot reserve
# The flag takes slots[0] | upper_or. The slots[0] term is the input of the OR tree in front of
# s4_slot whose cone holds the slots[0] bit of the CAM entries and none of the upper bits; that
# input is tied low. Synthesis and repair merge the tree differently in each tile, so the pin is
# found by its cone and never by a net name.
set slot_lsb 96
set count_bits 12
set slot_cone_depth 16

# find the slot flag of every tile
set flags {}
dict for {name inst} $registers {
    if {[regexp {^u_bank_field\.gen_tile\[([0-9]+)\]\.tile\.pipeline\.s4_slot$} $name -> tile]} {
        dict set flags $tile $inst
    }
}
if {![dict size $flags]} {
    error "stepping_b: no s4_slot registers"
}

foreach tile [lsort -integer [dict keys $flags]] {
    set flag [dict get $flags $tile]

    # sort the tile's slot count bits
    set low {}
    set high {}
    set prefix "u_bank_field.gen_tile\[$tile\].tile.pipeline.cam.gen_entry\["
    dict for {name inst} $registers {
        if {[string first $prefix $name] != 0 || ![regexp {\.stored_word\[([0-9]+)\]$} $name -> bit]} {
            continue
        }
        if {$bit == $slot_lsb} {
            lappend low $name
        } elseif {$bit > $slot_lsb && $bit < $slot_lsb + $count_bits} {
            lappend high $name
        }
    }
    if {![llength $low] || ![llength $high]} {
        error "stepping_b: tile $tile has no slot count registers"
    }

    # walk back from D through the gates whose cone holds both
    set found ""
    set queue [list [list [$flag findITerm D] {}]]
    while {[llength $queue] && $found eq ""} {
        lassign [lindex $queue 0] iterm path
        set queue [lrange $queue 1 end]
        set cone [fanin_registers [$iterm getNet] $slot_cone_depth]
        set has_low 0
        set has_high 0
        foreach name $cone {
            if {$name in $low} {
                set has_low 1
            } elseif {$name in $high} {
                set has_high 1
            }
        }
        if {!$has_low} {
            continue
        }
        if {!$has_high && [llength $path]} {
            set found [list $iterm $path]
            break
        }
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL" || [[[$driver getInst] getMaster] isSequential]} {
            continue
        }
        foreach input [input_iterms [$driver getInst]] {
            lappend queue [list $input [list {*}$path $input]]
        }
    }
    if {$found eq ""} {
        error "stepping_b: tile $tile has no slots\[0\] input in front of s4_slot"
    }

    # A 1 on each pin of the way must set the flag, or a low tie would not drop the term.
    lassign $found pin path
    foreach step $path {
        set master [[[$step getInst] getMaster] getName]
        if {![or_input $master [[$step getMTerm] getName]]} {
            error "stepping_b: tile $tile, [[$step getInst] getName]/[[$step getMTerm] getName] ($master) is no OR input"
        }
    }

    # tie it to the nearest spare group's tie-low net
    set gate [$pin getInst]
    set tie [nearest_tie [centre $gate]]
    puts [format "stepping_b: tile %d, slots\[0\] enters %s/%s (%s) from %s, tied to %s" $tile [$gate getName] \
        [[$pin getMTerm] getName] [[$gate getMaster] getName] [[$pin getNet] getName] [$tie getName]]
    connect_pin $gate [[$pin getMTerm] getName] $tie
}
