# Clock domain crossings and asynchronous inputs

# Return the registers of one clock among those that patterns of flat names find.
proc registers_on {clock patterns} {
    set clocked {}
    foreach cell [all_registers -clock $clock -cells] {
        dict set clocked [get_full_name $cell] 1
    }
    set found {}
    foreach cell [get_cells $patterns] {
        if {[dict exists $clocked [get_full_name $cell]]} {
            lappend found $cell
        }
    }
    return $found
}

# Return the data pins of registers, without their clock and scan pins.
proc data_pins {cells} {
    set pins {}
    foreach cell $cells {
        foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
            if {![regexp {/(CLK|SI|SE)$} [get_full_name $pin]]} {
                lappend pins $pin
            }
        }
    }
    return $pins
}

# Receiving registers, by their clock: the first stage of every synchronizer, and the halves
# of the ring access and event crossings that capture words held still by the other clock.
# The bounds end at their data pins. A scan chain stays on one clock, and scan_en, which
# reaches the SE pins from both clocks' references, is timed as a port in the shift mode.
set sync_first_stages {*_sync.stage[0]*}
set core_receivers [data_pins [registers_on clk [list $sync_first_stages u_ring_access.*]]]
set ring_receivers [data_pins [registers_on ring_clk [list $sync_first_stages u_ring_node.*]]]

# Bound the crossings and reset pins by one functional core clock period (ps), in both modes.
set crossing_bound 714

# Bound the reset pins, which reach only the first stage of their synchronizers.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# Drop hold on the reset pins, which may change at any time against either clock.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Bound the crossings into ring_clk: single bits into synchronizers, and the access replies and
# event messages that a synchronized handshake releases while the core holds them still.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to $ring_receivers
# Drop hold on the crossings into ring_clk, whose launch and capture edges are unrelated.
set_false_path -hold -from [get_clocks clk] -to $ring_receivers

# Bound the crossings into clk: single bits into synchronizers, and the ring access request
# that a synchronized handshake releases while the ring node holds it still.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks ring_clk] -to $core_receivers
# Drop hold on the crossings into clk, whose launch and capture edges are unrelated.
set_false_path -hold -from [get_clocks ring_clk] -to $core_receivers
