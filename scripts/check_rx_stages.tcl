# Receive bus stage check

set design_db [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/iser_sched/final/iser_sched.odb"}]
set bus_width 704

# Print the verdict with its figure and stop.
proc finish {ok figure} {
    puts "[expr {$ok ? "PASS" : "FAIL"}]  rx_stages  $figure"
    exit [expr {$ok ? 0 : 1}]
}

# Return true for a buffer or an inverter, which pass a bit on unchanged or inverted.
proc is_repeater {inst} {
    regexp {^(BUF|INV|CKINV|HB[0-9])} [[$inst getMaster] getName]
}

# Return the functional loads of a net past buffers and inverters, each as {kind object inversions}.
# Scan inputs and scan_out ports are left out, since the chains share the flops' outputs.
proc loads_of {net {inversions 0}} {
    set loads {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && ![string match scan_out* [$bterm getName]]} {
            lappend loads [list port $bterm $inversions]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SI"} {
            continue
        }
        set inst [$iterm getInst]
        set output [$inst getFirstOutput]
        if {[is_repeater $inst] && $output ne "NULL" && [$output getNet] ne "NULL"} {
            lappend loads {*}[loads_of [$output getNet] [expr {$inversions + [regexp {^(CK)?INV} [[$inst getMaster] getName]]}]]
        } else {
            lappend loads [list pin $iterm $inversions]
        }
    }
    return $loads
}

# Trace a clock pin back through buffers and inverters to a port: {port gated}.
proc clock_source {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list [$bterm getName] 0]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![is_repeater $driver]} {
            return [list [expr {$driver eq "" ? "none" : [$driver getName]}] 1]
        }
        set net [[$driver findITerm A] getNet]
    }
    return {none 1}
}

# Follow one stage: from a net to the single flop D that it feeds.
proc next_flop {net} {
    set loads [loads_of $net]
    if {[llength $loads] != 1} {
        return [list {} 0 "[llength $loads] loads"]
    }
    lassign [lindex $loads 0] kind object inversions
    if {$kind ne "pin" || [[$object getMTerm] getName] ne "D" || [[$object getInst] findITerm QN] eq "NULL"} {
        return [list {} 0 "a load that is no flop D"]
    }
    return [list [$object getInst] $inversions ""]
}

# read the design
puts "check_rx_stages: reading $design_db"
if {![file exists $design_db]} {
    finish 0 "not measured: no file $design_db"
}
if {[catch {read_db $design_db} message]} {
    finish 0 "not measured: $message"
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# trace every bit from rx_in to rx_out
set faults {}
set positions {1 {} 2 {}}
for {set bit 0} {$bit < $bus_width} {incr bit} {
    set input [$block findBTerm "rx_in\[$bit\]"]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
        lappend faults "rx_in\[$bit\] is missing or unconnected"
        continue
    }
    set net [$input getNet]
    set inversions 0
    set stages {}
    set fault ""
    foreach stage {1 2} {
        lassign [next_flop $net] flop inverted fault
        if {$fault ne ""} {
            set fault "stage $stage of bit $bit: $fault"
            break
        }
        lassign [clock_source [[$flop findITerm CLK] getNet]] clock gated
        if {$clock ne "clk" || $gated} {
            set fault "stage $stage of bit $bit ([$flop getName]) is clocked from $clock[expr {$gated ? ", not from clk through buffers alone" : ""}]"
            break
        }
        lappend stages $flop
        incr inversions [expr {$inverted + 1}]
        dict lappend positions $stage [expr {[lindex [$flop getLocation] 0] / double($dbu)}]
        set net [[$flop findITerm QN] getNet]
        if {$net eq "NULL"} {
            set fault "stage $stage of bit $bit has an open output"
            break
        }
    }
    if {$fault eq ""} {
        set loads [loads_of $net]
        if {[llength $loads] != 1 || [lindex $loads 0 0] ne "port" || [[lindex $loads 0 1] getName] ne "rx_out\[$bit\]"} {
            set fault "the second stage of bit $bit drives [llength $loads] loads, not rx_out\[$bit\] alone"
        } elseif {($inversions + [lindex $loads 0 2]) % 2} {
            set fault "bit $bit reaches rx_out inverted"
        }
    }
    if {$fault ne ""} {
        lappend faults $fault
    }
    if {$bit % 176 == 175} {
        puts "check_rx_stages: [expr {$bit + 1}] of $bus_width bits traced, [llength $faults] faults"
    }
}

# print where the stages sit
foreach stage {1 2} {
    set xs [dict get $positions $stage]
    if {[llength $xs] > 0} {
        puts [format "check_rx_stages: stage %d, %d flops at x %.1f to %.1f um" $stage [llength $xs] \
            [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
    }
}
foreach fault [lrange $faults 0 4] {
    puts "check_rx_stages: $fault"
}
if {[llength $faults] > 5} {
    puts "check_rx_stages: and [expr {[llength $faults] - 5}] more"
}
finish [expr {[llength $faults] == 0}] \
    "[expr {$bus_width - [llength $faults]}] of $bus_width bits pass exactly two ungated clk registers, with nothing but buffers and inverters around them"
