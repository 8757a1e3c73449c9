# Sticky reject
# reject_sticky <= !rst & (reject_pulse | (reject_sticky & !(status_clear & clear_data[5])))
# The register is a spare scan flop on ring_clk, which has QN alone, so its D logic is built from
# the inverted outputs of the ring node's registers.
set ring_registers u_ring_node.u_ring_registers
set status_bits 5
set reply_cone_depth 8

# take the sources from the named registers and the ring input pins
set reset_n [output_net [register u_ring_node.reset_stage.reset_out]]
expect_literal $reset_n u_ring_node.reset_stage.reset_out 0
set pulse_n [output_net [register u_ring_node.reject_pulse]]
expect_literal $pulse_n u_ring_node.reject_pulse 0
set write_n [output_net [register u_ring_node.status_write]]
expect_literal $write_n u_ring_node.status_write 0
set valid [port_net ring_in_valid]
set data_bit [port_net {ring_in_data[5]}]

# take a ring_clk spare flop beside the error status register
set sum_x 0
set sum_y 0
for {set bit 0} {$bit < $status_bits} {incr bit} {
    lassign [centre [register $ring_registers.error_status\[$bit\]]] x y
    incr sum_x $x
    incr sum_y $y
}
set status_point [list [expr {$sum_x / $status_bits}] [expr {$sum_y / $status_bits}]]
set flop [take_spare {flop0 flop1} $status_point ring_clk]
name_register $flop $ring_registers.reject_sticky
set sticky_n [output_net $flop]
set point [centre $flop]
puts "stepping_b: reject_sticky is [$flop getName], QN on [$sticky_n getName]"

# clear on a valid write of one to bit 5
set valid_bit_n [new_net sticky_valid_bit_n]
spare_gate nand2 $point [list A $valid B $data_bit Y $valid_bit_n]
set clear [new_net sticky_clear]
spare_gate nor2 $point [list A $write_n B $valid_bit_n Y $clear]

# set on the pulse, else hold unless cleared
set set_or_hold [new_net sticky_set_or_hold]
spare_gate aoi22 $point [list A1 $pulse_n A2 $sticky_n B1 $pulse_n B2 $clear Y $set_or_hold]

# apply the synchronous reset
set next_n [new_net sticky_next_n]
spare_gate nand2 $point [list A $reset_n B $set_or_hold Y $next_n]
set next [new_net sticky_next]
spare_gate inv $point [list A $next_n Y $next]
connect_pin $flop D $next

# Find the net that carries bit N of the reply queue's push entry: the one nearest the D pins of
# both queue entries and the data word register whose cone holds the given registers, which are
# the bit's sources in a local read and in a core reply.
proc reply_data_net {bit sources} {
    set ends [list "u_ring_node.reply_queue\[0\]\[$bit\]" "u_ring_node.reply_queue\[1\]\[$bit\]" \
        "u_ring_node.send_data\[$bit\]"]
    set depths {}
    foreach end $ends {
        set queue [list [list [[[register $end] findITerm D] getNet] 0]]
        set seen {}
        while {[llength $queue]} {
            lassign [lindex $queue 0] net depth
            set queue [lrange $queue 1 end]
            if {[dict exists $seen [$net getName]] || $depth > $::reply_cone_depth} {
                continue
            }
            dict set seen [$net getName] 1
            dict lappend depths [$net getName] $depth
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || [[[$driver getInst] getMaster] isSequential]} {
                continue
            }
            foreach input [input_iterms [$driver getInst]] {
                lappend queue [list [$input getNet] [expr {$depth + 1}]]
            }
        }
    }
    set best ""
    dict for {name found} $depths {
        if {[llength $found] != [llength $ends]} {
            continue
        }
        set net [$::block findNet $name]
        set cone [fanin_registers $net $::reply_cone_depth]
        set complete 1
        foreach source $sources {
            if {$source ni $cone} {
                set complete 0
            }
        }
        set total [tcl::mathop::+ {*}$found]
        if {$complete && ($best eq "" || $total < [lindex $best 0])} {
            set best [list $total $net]
        }
    }
    if {$best eq ""} {
        error "stepping_b: no reply data net of bit $bit"
    }
    return [lindex $best 1]
}

# Find the read select of the error status register: the other literals of the product term
# that takes an error status bit into its reply data net. Bits 1 to 4 must give the same. Bit 0
# is left out, since the ID register reads 1 there and synthesis folds its select in.
set select {}
for {set bit 1} {$bit < $status_bits} {incr bit} {
    set status $ring_registers.error_status\[$bit\]
    set data [reply_data_net $bit [list $status $ring_registers.reject_count\[$bit\] u_ring_access.access_rdata\[$bit\]]]
    set term ""
    set queue [list [list $data 0]]
    while {[llength $queue] && $term eq ""} {
        lassign [lindex $queue 0] net depth
        set queue [lrange $queue 1 end]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [[[$driver getInst] getMaster] isSequential] || $depth > 3} {
            continue
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        foreach input [input_iterms $inst] {
            if {[literal [$input getNet]] ne [list $status 1]} {
                lappend queue [list [$input getNet] [expr {$depth + 1}]]
                continue
            }
            set pin [[$input getMTerm] getName]
            set holding {}
            foreach product [product_terms $master] {
                if {$pin in $product} {
                    lappend holding $product
                }
            }
            if {[llength $holding] != 1} {
                error "stepping_b: $status enters $master/$pin in [llength $holding] product terms"
            }
            set term {}
            foreach literal [lindex $holding 0] {
                if {$literal eq $pin} {
                    continue
                }
                set positive [expr {![string match !* $literal]}]
                set other [$inst findITerm [string trimleft $literal !]]
                lappend term [list [[$other getNet] getName] $positive]
            }
            set term [lsort $term]
            break
        }
    }
    if {$term eq ""} {
        error "stepping_b: no read term of $status"
    }
    if {$bit == 1} {
        set select $term
    } elseif {$term ne $select} {
        error "stepping_b: $status is read under $term, bit 1 under $select"
    }
}
if {[llength $select] < 1 || [llength $select] > 2} {
    error "stepping_b: the read select has [llength $select] literals, not 1 or 2"
}
puts "stepping_b: error status read select [join $select {, }]"

# read back in bit 5: the data net ORed with the sticky bit under the read select
set reply_data [reply_data_net 5 [list $ring_registers.reject_count\[5\] u_ring_access.access_rdata\[5\]]]
set reply_loads {}
foreach iterm [$reply_data getITerms] {
    if {[$iterm isInputSignal]} {
        lappend reply_loads $iterm
    }
}
puts "stepping_b: reply data bit 5 is [$reply_data getName], [llength $reply_loads] loads"
set point [centre [[$reply_data getFirstOutput] getInst]]
set select_nets {}
foreach literal $select {
    lassign $literal name positive
    lappend select_nets [polarity_net [$block findNet $name] $positive $point]
}
if {[llength $select_nets] == 2} {
    set select_n [new_net sticky_select_n]
    spare_gate nand2 $point [list A [lindex $select_nets 0] B [lindex $select_nets 1] Y $select_n]
} else {
    set select_n [polarity_net [lindex $select_nets 0] 0 $point]
}
set read_bit [new_net sticky_read]
spare_gate nor2 $point [list A $sticky_n B $select_n Y $read_bit]
set data_n [new_net sticky_reply_data_n]
spare_gate nor2 $point [list A $reply_data B $read_bit Y $data_n]
set data [new_net sticky_reply_data]
spare_gate inv $point [list A $data_n Y $data]
foreach iterm $reply_loads {
    connect_pin [$iterm getInst] [[$iterm getMTerm] getName] $data
}
