# Floorplan and scan target check

set design_db [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/iser_sched/detail_place/iser_sched.odb"}]
set chain_listing [expr {[info exists ::env(CHECK_CHAINS)] ? $::env(CHECK_CHAINS) : "build/iser_sched/scan_stitch/chains.txt"}]
set limits_file [expr {[info exists ::env(CHECK_LIMITS)] ? $::env(CHECK_LIMITS) : "signoff/iser_sched.limits.toml"}]
set flow_dir [expr {[info exists ::env(CHECK_FLOW)] ? $::env(CHECK_FLOW) : "flow"}]

set passed 0
set failed 0

# Print one target with its figure, and count it.
proc target {name ok figure} {
    global passed failed
    if {$ok} {
        incr passed
        puts [format "PASS  %-22s %s" $name $figure]
    } else {
        incr failed
        puts [format "FAIL  %-22s %s" $name $figure]
    }
}

# Return the text of a file.
proc read_text {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

# Run one measurement; an error in it fails the target.
proc measure {name body} {
    if {[catch {uplevel 1 $body} message]} {
        target $name 0 "not measured: [lindex [split $message \n] 0]"
    }
}

# Print a few examples under a failed target.
proc examples {items} {
    foreach item [lrange $items 0 4] {
        puts "        $item"
    }
    if {[llength $items] > 5} {
        puts "        and [expr {[llength $items] - 5}] more"
    }
}

# read the design
puts "check_targets: reading $design_db"
if {![file exists $design_db]} {
    target design 0 "no file $design_db"
    puts "check_targets: $passed passed, $failed failed"
    exit 1
}
if {[string match *.def $design_db]} {
    set platform $::env(FLOW_HOME)/platforms/asap7/lef
    set lefs [expr {[info exists ::env(CHECK_LEFS)] ? $::env(CHECK_LEFS) : [concat $platform/asap7_tech_1x_201209.lef \
            [glob $platform/asap7sc7p5t_28_*_1x_220121a.lef] $platform/fakeregfile_128x64.lef $platform/fakeram_256x128.lef \
            $platform/fakeram7_256x32.lef]}]
    foreach lef $lefs {
        read_lef $lef
    }
    read_def $design_db
} else {
    read_db $design_db
}
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}

# measure the utilization
measure utilization {
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE_SPACER"} {
            set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
        }
    }
    set share [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
    target utilization [expr {$share >= 50.0 && $share <= 66.0}] \
        [format "%.1f%% of the core, cells, taps and macros (58%% at RTL freeze, 50%% to 66%%)" $share]
}

# measure the outline
measure aspect_ratio {
    set width [expr {[$die dx] / $dbu}]
    set height [expr {[$die dy] / $dbu}]
    set ratio [expr {$width / $height}]
    target aspect_ratio [expr {$ratio >= 1.52 && $ratio <= 1.68}] \
        [format "%.3f:1, die %.2f by %.2f um (1.6:1 within 5%%, long side east-west)" $ratio $width $height]
}

# read the flow settings
# They are read in an interpreter of their own, so that their names stay apart from these.
set settings [interp create]
measure settings {
    $settings eval [list source $flow_dir/settings.tcl]
    set width_setting [$settings eval {set core_width}]
    set height_setting [$settings eval {set core_height}]
    set halo_setting [$settings eval {set macro_halo}]
    target settings [expr {$width_setting == 317.466 && $height_setting == 198.720 && $halo_setting > 0}] \
        "core_width $width_setting um (317.466), core_height $height_setting um (198.720), macro_halo $halo_setting um"
}

# Return each macro's keep-out as {x0 y0 x1 y1 name}: its own halo, else the row halo of the settings.
proc keep_outs {} {
    upvar macros macros halo_setting halo_setting dbu dbu
    set zones {}
    foreach inst $macros {
        set box [$inst getBBox]
        set halo [$inst getHalo]
        if {$halo ne "NULL"} {
            set grow [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]
        } else {
            set grow [lrepeat 4 [expr {round($halo_setting * $dbu)}]]
        }
        lappend zones [list [expr {[$box xMin] - [lindex $grow 0]}] [expr {[$box yMin] - [lindex $grow 1]}] \
            [expr {[$box xMax] + [lindex $grow 2]}] [expr {[$box yMax] + [lindex $grow 3]}] [$inst getName]]
    }
    return $zones
}

# check the keep-outs
measure macro_halos {
    set zones [keep_outs]
    set crossed {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        foreach zone $zones {
            lassign $zone x0 y0 x1 y1 name
            if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
                dict set crossed $name [$row getName]
            }
        }
    }
    target macro_halos [expr {[llength $macros] > 0 && [dict size $crossed] == 0}] \
        "[expr {[llength $macros] - [dict size $crossed]}] of [llength $macros] macros keep their halo ($halo_setting um) free of rows"
    examples [lmap {name row} $crossed {format "%s reaches row %s" $name $row}]
}

measure halo_clear {
    set zones [keep_outs]
    set intruders {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
            continue
        }
        set box [$inst getBBox]
        foreach zone $zones {
            lassign $zone x0 y0 x1 y1 name
            if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
                lappend intruders "[$inst getName] in the halo of $name"
                break
            }
        }
    }
    target halo_clear [expr {[llength $intruders] == 0}] "[llength $intruders] standard cells inside a macro or its halo"
    examples $intruders
}

# check pin sides and layers
set pin_sides {
    rx_in* west
    rx_out* east
    wreq_* north rsp_* north send_cpl_* north check_* north verdict_* north
    clk south rst_n south ring_clk south ring_rst_n south scan_en south scan_in* south scan_out* south
    doorbell_* south desc_* south fetch_* south task_cpl_* south ring_in_* south ring_out_* south
}
set side_layers {west {M4 M6} east {M4 M6} north {M5 M7} south {M5 M7}}
set bus_layers {rx_in* M6 rx_out* M6}
measure pins {
    set faults {}
    set counted 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set name [$bterm getName]
        incr counted
        set expected ""
        foreach {pattern side} $pin_sides {
            if {[string match $pattern $name]} {
                set expected $side
                break
            }
        }
        set allowed [expr {$expected eq "" ? {} : [dict get $side_layers $expected]}]
        foreach {pattern layer} $bus_layers {
            if {[string match $pattern $name]} {
                set allowed [list $layer]
            }
        }
        set shapes 0
        foreach bpin [$bterm getBPins] {
            if {[$bpin getPlacementStatus] ni {PLACED FIXED LOCKED FIRM COVER}} {
                continue
            }
            foreach box [$bpin getBoxes] {
                incr shapes
                set distances [list west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
                    south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
                set side [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
                set gap [lindex [lsort -integer -stride 2 -index 1 $distances] 1]
                set layer [[$box getTechLayer] getName]
                if {$expected eq ""} {
                    lappend faults "$name has no side in the interface table"
                } elseif {$gap > 0} {
                    lappend faults "$name is [expr {$gap / $dbu}] um inside the die edge"
                } elseif {$side ne $expected} {
                    lappend faults "$name is on the $side side, not $expected"
                } elseif {$layer ni $allowed} {
                    lappend faults "$name is on $layer, not [join $allowed /]"
                }
            }
        }
        if {$shapes == 0} {
            lappend faults "$name has no placed pin"
        }
    }
    target pins [expr {$counted > 0 && [llength $faults] == 0}] \
        "[llength $faults] faults in $counted ports (west and east M4/M6, rx bus M6, north and south M5/M7)"
    examples $faults
}

# check macro orientations
measure macro_orientation {
    set faults {}
    foreach inst $macros {
        if {[$inst getOrient] ni {R0 MX MY R180} || ![$inst isPlaced]} {
            lappend faults "[$inst getName] [$inst getOrient] [$inst getPlacementStatus]"
        }
    }
    target macro_orientation [expr {[llength $macros] > 0 && [llength $faults] == 0}] \
        "[llength $faults] of [llength $macros] macros placed in an orientation other than R0, MX, MY or R180"
    examples $faults
}

# Trace a clock net to its port through buffers, inverters and clock gates: {port gated}.
proc clock_port {net} {
    global clock_ports
    if {$net eq "NULL"} {
        return {none 0}
    }
    if {[info exists clock_ports($net)]} {
        return $clock_ports($net)
    }
    set result {none 0}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set result [list [$bterm getName] 0]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set inst [$iterm getInst]
            set gate [string match ICG* [[$inst getMaster] getName]]
            set input [$inst findITerm [expr {$gate ? "CLK" : "A"}]]
            if {$input ne "NULL"} {
                lassign [clock_port [$input getNet]] port gated
                set result [list $port [expr {$gate || $gated}]]
            }
        }
    }
    set clock_ports($net) $result
    return $result
}

# Return the loads of a net past buffers and inverters, each as {pin|port object inversions}.
proc loads_of {net {inversions 0}} {
    set loads {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend loads [list port $bterm $inversions]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set output [$inst getFirstOutput]
        if {[regexp {^(BUF|INV|CKINV|HB[0-9])} $master] && $output ne "NULL" && [$output getNet] ne "NULL"} {
            lappend loads {*}[loads_of [$output getNet] [expr {$inversions + [regexp {^(CK)?INV} $master]}]]
        } else {
            lappend loads [list pin $iterm $inversions]
        }
    }
    return $loads
}

# Return what drives a net past buffers and inverters: an instance, a port name or none.
proc driver_of {net} {
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName]]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return {none {}}
        }
        if {![regexp {^(BUF|INV|CKINV|HB[0-9])} [[$driver getMaster] getName]]} {
            return [list cell $driver]
        }
        set net [[$driver findITerm A] getNet]
    }
    return {none {}}
}

# Return true where a flop's D comes straight from another clock or an asynchronous input.
proc first_stage {inst} {
    set clock [lindex [clock_port [[$inst findITerm CLK] getNet]] 0]
    lassign [driver_of [[$inst findITerm D] getNet]] kind source
    if {$kind eq "port"} {
        return [expr {$source in {rst_n ring_rst_n}}]
    }
    if {$kind ne "cell" || [$source findITerm CLK] eq "NULL"} {
        return 0
    }
    set source_clock [lindex [clock_port [[$source findITerm CLK] getNet]] 0]
    expr {$source_clock ne "none" && $source_clock ne $clock}
}

# trace the chains from scan_in
puts "check_targets: tracing the scan chains against $chain_listing"
set chains {}
set chain_faults {}
set visited {}
for {set chain 0} {$chain < 16} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        lappend chain_faults "scan_in\[$chain\] is missing or unconnected"
        continue
    }
    set net [$port getNet]
    set flops {}
    set inversions 0
    set ending ""
    while {$ending eq ""} {
        set scan_loads {}
        set ports {}
        foreach load [loads_of $net] {
            lassign $load kind object inverted
            if {$kind eq "port"} {
                lappend ports [list [$object getName] $inverted]
            } elseif {[[$object getMTerm] getName] eq "SI"} {
                lappend scan_loads [list [$object getInst] $inverted]
            }
        }
        if {[llength $scan_loads] == 1} {
            lassign [lindex $scan_loads 0] inst inverted
            if {[dict exists $visited $inst]} {
                set ending "a loop at [$inst getName]"
                break
            }
            dict set visited $inst $chain
            lappend flops $inst
            incr inversions [expr {$inverted + 1}]
            set net [[$inst findITerm QN] getNet]
            if {$net eq "NULL"} {
                set ending "an open output at [$inst getName]"
            }
        } elseif {[llength $scan_loads] == 0 && [llength [lsearch -all -glob -index 0 $ports scan_out*]] == 1} {
            lassign [lsearch -inline -glob -index 0 $ports scan_out*] ending inverted
            incr inversions $inverted
        } elseif {[llength $scan_loads] == 0 && [llength $ports] == 0} {
            set ending "a dead end at [expr {[llength $flops] ? [[lindex $flops end] getName] : "the port"}]"
        } else {
            set ending "a fork into [llength $scan_loads] scan inputs and [llength $ports] ports"
        }
    }
    if {$ending ne "scan_out\[$chain\]"} {
        lappend chain_faults "chain $chain from scan_in\[$chain\] ends in $ending after [llength $flops] flops"
    }
    set clocks {}
    foreach inst $flops {
        dict incr clocks [lindex [clock_port [[$inst findITerm CLK] getNet]] 0]
    }
    dict set chains $chain [list $flops $clocks $ending [expr {$inversions % 2}]]
}

measure scan_chains {
    set complete 0
    set lengths {}
    foreach chain [dict keys $chains] {
        lassign [dict get $chains $chain] flops clocks ending
        if {$ending eq "scan_out\[$chain\]"} {
            incr complete
        }
        lappend lengths [llength $flops]
    }
    target scan_chains [expr {$complete == 16}] "$complete of 16 chains run from scan_in\[i\] to scan_out\[i\]"
    examples $chain_faults
    if {[dict size $chains] > 0} {
        puts "        lengths: $lengths"
    }
}

measure chain_balance {
    set core_lengths {}
    for {set chain 0} {$chain < 15} {incr chain} {
        lappend core_lengths [llength [lindex [dict get $chains $chain] 0]]
    }
    set shortest [tcl::mathfunc::min {*}$core_lengths]
    set longest [tcl::mathfunc::max {*}$core_lengths]
    set mean [expr {[tcl::mathop::+ {*}$core_lengths] / 15.0}]
    set spread [expr {max(4, ceil(0.01 * $mean))}]
    target chain_balance [expr {$shortest > 0 && $longest - $shortest <= $spread}] \
        "chains 0 to 14 hold $shortest to $longest flops (within [expr {int($spread)}])"
}

measure chain_clocks {
    set faults {}
    foreach chain [dict keys $chains] {
        set clocks [lindex [dict get $chains $chain] 1]
        set expected [expr {$chain == 15 ? "ring_clk" : "clk"}]
        if {[dict keys $clocks] ne [list $expected]} {
            lappend faults "chain $chain has $clocks, not only $expected"
        }
    }
    target chain_clocks [expr {[dict size $chains] == 16 && [llength $faults] == 0}] \
        "[llength $faults] chains cross a clock (0 to 14 on clk, 15 on ring_clk)"
    examples $faults
}

measure chain_ends {
    set faults {}
    foreach chain [dict keys $chains] {
        set last [lindex [dict get $chains $chain] 0 end]
        if {$last ne "" && [first_stage $last]} {
            lappend faults "chain $chain ends on the synchronizer first stage [$last getName]"
        }
    }
    target chain_ends [expr {[dict size $chains] == 16 && [llength $faults] == 0}] \
        "[llength $faults] chains end on a synchronizer's first stage"
    examples $faults
}

measure scan_coverage {
    set outside {}
    set plain {}
    set scan_flops 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master]} {
            incr scan_flops
            if {![dict exists $visited $inst]} {
                lappend outside [$inst getName]
            }
        } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
            lappend plain "[$inst getName] ($master)"
        }
    }
    target scan_coverage [expr {$scan_flops > 0 && [llength $outside] == 0 && [llength $plain] == 0}] \
        "[expr {$scan_flops - [llength $outside]}] of $scan_flops scan flops in a chain, [llength $plain] flops without scan"
    examples [concat $outside $plain]
}

# Trace a net back through buffers to a port, with a cache for the wide enable nets: {port inversions}.
proc enable_source {net} {
    global enable_sources
    if {$net eq "NULL"} {
        return {none 0}
    }
    if {[info exists enable_sources($net)]} {
        return $enable_sources($net)
    }
    set result {none 0}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set result [list [$bterm getName] 0]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV|CKINV|HB[0-9])} $master]} {
                lassign [enable_source [[$inst findITerm A] getNet]] port inversions
                set result [list $port [expr {$inversions + [regexp {^(CK)?INV} $master]}]]
            }
        }
    }
    set enable_sources($net) $result
    return $result
}

measure scan_enable {
    set faults {}
    set scan_flops 0
    foreach inst [$block getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]]} {
            continue
        }
        incr scan_flops
        lassign [enable_source [[$inst findITerm SE] getNet]] port inversions
        if {$port ne "scan_en" || $inversions % 2} {
            lappend faults "[$inst getName] SE comes from [expr {$inversions % 2 ? "an inverted " : ""}]$port"
        }
    }
    target scan_enable [expr {$scan_flops > 0 && [llength $faults] == 0}] \
        "[expr {$scan_flops - [llength $faults]}] of $scan_flops scan flops take SE from scan_en"
    examples $faults
}

measure chain_listing {
    set listed {}
    foreach line [split [read_text $chain_listing] \n] {
        if {[string match #* $line] || [string trim $line] eq ""} {
            continue
        }
        lassign $line chain order name clock
        dict lappend listed $chain [list $name $clock]
    }
    set faults {}
    foreach chain [dict keys $chains] {
        lassign [dict get $chains $chain] flops
        set traced {}
        foreach inst $flops {
            lappend traced [list [string map {\\ {}} [$inst getName]] [lindex [clock_port [[$inst findITerm CLK] getNet]] 0]]
        }
        if {![dict exists $listed $chain] || [dict get $listed $chain] ne $traced} {
            lappend faults "chain $chain differs from the listing"
        }
    }
    target chain_listing [expr {[dict size $chains] == 16 && [llength $faults] == 0}] \
        "[llength $faults] chains differ from the listing"
    examples $faults
}

# check the routing layers
measure routing_layers {
    set limits [read_text $limits_file]
    if {![regexp {top_layer\s*=\s*"(\w+)"} $limits -> signal_top] || ![regexp {top_supply_layer\s*=\s*"(\w+)"} $limits -> supply_top]} {
        error "no routing layers in $limits_file"
    }
    set tech [[ord::get_db] getTech]
    set signal_level [[$tech findLayer $signal_top] getRoutingLevel]
    set supply_level [[$tech findLayer $supply_top] getRoutingLevel]
    set signal_layers [$settings eval {set signal_layers}]
    set clock_layers [$settings eval {set clock_layers}]
    set strap_layers {}
    foreach {- layer} [regexp -all -inline -line {^\s*add_pdn_stripe\s.*-layer\s+\{?(M[0-9]+)} [read_text $flow_dir/pdn.tcl]] {
        lappend strap_layers $layer
    }
    set strap_layers [lsort -unique $strap_layers]
    set upper {}
    foreach layer $strap_layers {
        if {[string match M* $layer] && [[$tech findLayer $layer] getRoutingLevel] > $signal_level} {
            lappend upper $layer
        }
    }
    set ok [expr {[lindex [split $signal_layers -] end] eq $signal_top && \
            [[$tech findLayer [lindex [split $clock_layers -] end]] getRoutingLevel] <= $signal_level && $upper eq {M8 M9}}]
    target routing_layers $ok "signals $signal_layers, clocks $clock_layers, supply straps above $signal_top on [join $upper /] (limits $signal_top and $supply_top)"
}

measure supply_grid {
    set strap_layers {}
    foreach net [$block getNets] {
        if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia]} {
                    dict incr strap_layers [[$box getTechLayer] getName]
                }
            }
        }
    }
    set upper {}
    set above {}
    foreach layer [lsort [dict keys $strap_layers]] {
        set level [[$tech findLayer $layer] getRoutingLevel]
        if {$level > $supply_level} {
            lappend above $layer
        } elseif {$level > $signal_level} {
            lappend upper $layer
        }
    }
    target supply_grid [expr {$upper eq {M8 M9} && [llength $above] == 0}] \
        "supply wires of the design above $signal_top on [expr {[llength $upper] ? [join $upper /] : "none"}], above $supply_top on [expr {[llength $above] ? [join $above /] : "none"}]"
}

# find the spare groups
set roles {nand2 NAND2 nor2 NOR2 inv INV mux_and AO22 mux_select INV xor2 XOR2 aoi22 AOI22 buf BUF flop0 SDFH flop1 SDFH}
set groups {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_([0-9]+)_([0-9]+)_(\w+)$} [$inst getName] -> x y role]} {
        dict set groups "spare_${x}_$y" $role $inst
    }
}
measure spare_area {
    set spare 0.0
    set cells 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
            continue
        }
        set area [expr {double([$master getWidth]) * [$master getHeight]}]
        if {[string match spare_* [$inst getName]]} {
            set spare [expr {$spare + $area}]
        } else {
            set cells [expr {$cells + $area}]
        }
    }
    set share [expr {100.0 * $spare / $cells}]
    target spare_area [expr {$share >= 2.0 && $share <= 3.0}] \
        [format "%.2f%% of the cell area in %d groups, %.1f um2 (2%% to 3%%)" $share [dict size $groups] [expr {$spare / $dbu / $dbu}]]
}

measure spare_groups {
    set faults {}
    foreach group [dict keys $groups] {
        set members [dict get $groups $group]
        foreach {role base} $roles {
            if {![dict exists $members $role]} {
                lappend faults "$group has no $role"
                continue
            }
            set inst [dict get $members $role]
            set master [[$inst getMaster] getName]
            if {![string match ${base}x* $master]} {
                lappend faults "$group $role is a $master"
            }
            if {[string match flop* $role]} {
                continue
            }
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set pin [[$iterm getMTerm] getName]
                set driver ""
                if {[$iterm getNet] ne "NULL"} {
                    foreach other [[$iterm getNet] getITerms] {
                        if {[$other isOutputSignal]} {
                            set driver [$other getInst]
                        }
                    }
                }
                if {$driver eq ""} {
                    lappend faults "$group $role pin $pin is open"
                } elseif {![string match TIE* [[$driver getMaster] getName]] && [$driver getName] ne "${group}_mux_select"} {
                    lappend faults "$group $role pin $pin is driven by [$driver getName], not a tie"
                }
            }
        }
    }
    target spare_groups [expr {[dict size $groups] > 0 && [llength $faults] == 0}] \
        "[llength $faults] faults in [dict size $groups] groups (NAND2, NOR2, INV, MUX2 as AO22 and INV, XOR2, AOI22, BUF, two scan flops)"
    examples $faults
}

measure spare_dont_touch {
    if {[string match *.def $design_db]} {
        error "a DEF holds no dont_touch"
    }
    set faults {}
    foreach group [dict keys $groups] {
        dict for {role inst} [dict get $groups $group] {
            if {[string match flop* $role] == [$inst isDoNotTouch]} {
                lappend faults "$group $role [expr {[$inst isDoNotTouch] ? "has" : "lacks"}] dont_touch"
            }
        }
    }
    target spare_dont_touch [expr {[dict size $groups] > 0 && [llength $faults] == 0}] \
        "[llength $faults] spare cells with the wrong dont_touch (gates have it, flops must not)"
    examples $faults
}

measure spare_flops {
    set faults {}
    set ring_groups 0
    foreach group [dict keys $groups] {
        set group_clocks {}
        foreach role {flop0 flop1} {
            if {![dict exists $groups $group $role]} {
                continue
            }
            set inst [dict get $groups $group $role]
            lassign [clock_port [[$inst findITerm CLK] getNet]] clock gated
            lappend group_clocks $clock
            if {$clock ni {clk ring_clk} || $gated} {
                lappend faults "$group $role is on [expr {$gated ? "a gated " : ""}]$clock"
            }
            if {![dict exists $visited $inst]} {
                lappend faults "$group $role is in no chain"
            }
            lassign [driver_of [[$inst findITerm D] getNet]] kind source
            if {$kind ne "cell" || ![string match TIE* [[$source getMaster] getName]]} {
                lappend faults "$group $role D is not tied"
            }
        }
        if {"ring_clk" in $group_clocks} {
            incr ring_groups
        }
    }
    set ring_registers {}
    foreach inst [$block getInsts] {
        if {[string match SDF* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]] &&
            [lindex [clock_port [[$inst findITerm CLK] getNet]] 0] eq "ring_clk"} {
            lappend ring_registers [$inst getLocation]
        }
    }
    foreach group [dict keys $groups] {
        if {![dict exists $groups $group flop0]} {
            continue
        }
        set inst [dict get $groups $group flop0]
        if {[lindex [clock_port [[$inst findITerm CLK] getNet]] 0] ne "ring_clk"} {
            continue
        }
        lassign [$inst getLocation] x y
        set nearest {}
        foreach location $ring_registers {
            set distance [expr {hypot([lindex $location 0] - $x, [lindex $location 1] - $y) / $dbu}]
            if {$nearest eq "" || $distance < $nearest} {
                set nearest $distance
            }
        }
        if {$nearest eq "" || $nearest > 40.0} {
            lappend faults "$group is on ring_clk but [expr {$nearest eq "" ? "no" : [format %.0f $nearest]}] um from the ring registers"
        }
    }
    target spare_flops [expr {$ring_groups > 0 && [llength $faults] == 0}] \
        "[llength $faults] faults in the spare flops, $ring_groups groups on ring_clk"
    examples $faults
}

measure spare_spacing {
    set centres {}
    foreach group [dict keys $groups] {
        set xs {}
        set ys {}
        foreach inst [dict values [dict get $groups $group]] {
            set box [$inst getBBox]
            lappend xs [$box xMin] [$box xMax]
            lappend ys [$box yMin] [$box yMax]
        }
        lappend centres [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0 / $dbu}] \
            [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0 / $dbu}]]
    }
    set widest 0.0
    foreach centre $centres {
        set nearest {}
        foreach other $centres {
            if {$other eq $centre} {
                continue
            }
            set distance [expr {hypot([lindex $other 0] - [lindex $centre 0], [lindex $other 1] - [lindex $centre 1])}]
            if {$nearest eq "" || $distance < $nearest} {
                set nearest $distance
            }
        }
        if {$nearest ne "" && $nearest > $widest} {
            set widest $nearest
        }
    }
    set farthest 0.0
    set far_point {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        set y [expr {[$box yMin] / $dbu}]
        if {int(round($y / 0.27)) % 20 != 0} {
            continue
        }
        for {set x [expr {[$box xMin] / $dbu}]} {$x <= [$box xMax] / $dbu} {set x [expr {$x + 5.0}]} {
            set nearest {}
            foreach centre $centres {
                set distance [expr {hypot([lindex $centre 0] - $x, [lindex $centre 1] - $y)}]
                if {$nearest eq "" || $distance < $nearest} {
                    set nearest $distance
                }
            }
            if {$nearest ne "" && $nearest > $farthest} {
                set farthest $nearest
                set far_point [format "(%.1f, %.1f)" $x $y]
            }
        }
    }
    target spare_spacing [expr {[llength $centres] > 1 && $widest <= 40.0 && $farthest <= 40.0}] \
        [format "neighbouring groups at most %.1f um apart, every row within %.1f um of a group %s (40 um)" $widest $farthest $far_point]
}

puts "check_targets: $passed passed, $failed failed"
if {$failed > 0} {
    exit 1
}
