# Floorplan of iser_sched
source flow/open.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# sum the cell and macro areas of the netlist
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Estimate the utilization of the fixed outline for the cells as placed: the scan swap grows every
# DFFHQN to its SDFH twin, and the spare cells and the repairs come on top.
set row_height 0.27
set site_width 0.054
set scan_growth 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFFHQNx([0-9]+)(_ASAP7_75t_.*)$} [$master getName] -> drive vt]} {
        set twin [[ord::get_db] findMaster SDFHx$drive$vt]
        set scan_growth [expr {$scan_growth + double([$twin getWidth] - [$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
}
set placed_cell_area [expr {($cell_area + $scan_growth) * (1.0 + $spare_share) + $cell_area * $repair_share}]
puts [format "floorplan: cells %.0f um2, scan growth %.0f um2, placed cells about %.0f um2, macros %.0f um2, core %.3f x %.3f um, about %.1f%% utilized" \
    $cell_area $scan_growth $placed_cell_area $macro_area $core_width $core_height \
    [expr {100.0 * ($placed_cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -die_area "0 0 $core_width $core_height" -core_area "0 0 $core_width $core_height" -site $site
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

proc snap {value step} {
    expr {$step * round($value / $step)}
}

# Return the macros of one master, ordered by the index in their wrapper's instance path.
proc macros_of {block master levels} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        set name [$inst getName]
        set owner [join [lrange [split $name .] 0 end-$levels] .]
        if {![regexp {(\d+)\D*$} $owner -> index]} {
            error "floorplan: no index in the instance path $name"
        }
        lappend found [list $index $name]
    }
    lsort -integer -index 0 [lsort -dictionary -index 1 $found]
}

proc place_at {name x y orientation} {
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    [[ord::get_db_block] findInst $name] setPlacementStatus LOCKED
}

# macro sizes from their LEF
foreach master $macro_masters {
    set lib_master [[ord::get_db] findMaster $master]
    set macro_width($master) [expr {double([$lib_master getWidth]) / $dbu}]
    set macro_height($master) [expr {double([$lib_master getHeight]) / $dbu}]
}

# Place the attribute macros as facing pairs stacked on one channel, flush with the west edge.
# Each pair faces its pins (the kit puts them on the west edge in R0) into the channel.
set attribute_width $macro_width(fakeram7_256x32)
set attribute_height $macro_height(fakeram7_256x32)
set attributes [macros_of $block fakeram7_256x32 2]
set attribute_pairs [expr {([llength $attributes] + 1) / 2}]
set attribute_stack [expr {$attribute_pairs * $attribute_height + ($attribute_pairs - 1) * $macro_stack_gap}]
set attribute_bottom [snap [expr {($core_height - $attribute_stack) / 2}] 2.16]
set column 0
foreach entry $attributes {
    set pair [expr {$column / 2}]
    set y [expr {$attribute_bottom + $pair * ($attribute_height + $macro_stack_gap)}]
    if {$column % 2 == 0} {
        place_at [lindex $entry 1] 0 $y MY
    } else {
        place_at [lindex $entry 1] [expr {$attribute_width + $attribute_channel}] $y R0
    }
    incr column
}
set attribute_right [expr {2 * $attribute_width + $attribute_channel}]

# Place the buffer table as rows of two facing pairs, flush with the north and east edges.
set buffer_width $macro_width(fakeram_256x128)
set buffer_height $macro_height(fakeram_256x128)
set buffer_pair [expr {2 * $buffer_width + $buffer_channel}]
set buffer_left [expr {$core_width - 2 * $buffer_pair}]
set buffers [macros_of $block fakeram_256x128 2]
set buffer_rows [expr {([llength $buffers] + 3) / 4}]
set buffer_stack [expr {$buffer_rows * $buffer_height + ($buffer_rows - 1) * $macro_stack_gap}]
if {$buffer_stack > $core_height} {
    error [format "floorplan: buffer table %.2f um high, core %.2f um" $buffer_stack $core_height]
}
set column 0
foreach entry $buffers {
    set row [expr {$column / 4}]
    set slot [expr {$column % 4}]
    set x [expr {$buffer_left + ($slot / 2) * $buffer_pair + ($slot % 2) * ($buffer_width + $buffer_channel)}]
    set y [expr {$core_height - ($buffer_rows - $row) * $buffer_height - ($buffer_rows - $row - 1) * $macro_stack_gap}]
    place_at [lindex $entry 1] $x $y [expr {$slot % 2 ? "R0" : "MY"}]
    incr column
}

# Place the bank field west of the gap column. A tile holds its bank's two register files
# facing its channel; neighbouring tiles abut at the pinless backs.
set regfile_width $macro_width(fakeregfile_128x64)
set regfile_height $macro_height(fakeregfile_128x64)
set tile_width [expr {2 * $regfile_width + $bank_channel}]
set bank_right [expr {$buffer_left - $gap_column}]
set tiles {}
foreach entry [macros_of $block fakeregfile_128x64 2] {
    dict lappend tiles [lindex $entry 0] [lindex $entry 1]
}
set banks [dict size $tiles]
dict for {bank names} $tiles {
    if {[llength $names] != 2} {
        error "floorplan: bank $bank has [llength $names] register files, expected 2"
    }
}

# Arrange the tiles in the grid that leaves the widest dispatch column and bands. Every grid
# that leaves either under the minimum channel is refused.
set arrangement {}
for {set tile_rows 1} {$tile_rows <= $banks} {incr tile_rows} {
    if {$banks % $tile_rows != 0} continue
    set tile_columns [expr {$banks / $tile_rows}]
    set dispatch_width [expr {$bank_right - $tile_columns * $tile_width - $attribute_right}]
    set band_height [expr {($core_height - $tile_rows * $regfile_height) / 2}]
    set margin [expr {min($dispatch_width, $band_height)}]
    puts [format "floorplan: %d rows of %d tiles leave a dispatch column of %.2f um and bands of %.2f um" \
        $tile_rows $tile_columns $dispatch_width $band_height]
    if {$margin >= $minimum_channel && ($arrangement eq "" || $margin > [lindex $arrangement 0])} {
        set arrangement [list $margin $tile_rows $tile_columns]
    }
}
if {$arrangement eq ""} {
    error [format "floorplan: no arrangement of %d bank tiles leaves %.0f um columns and bands" $banks $minimum_channel]
}
lassign $arrangement margin tile_rows tile_columns
set bank_left [expr {$bank_right - $tile_columns * $tile_width}]
set bank_bottom [snap [expr {($core_height - $tile_rows * $regfile_height) / 2}] 2.16]
set bank_top [expr {$bank_bottom + $tile_rows * $regfile_height}]
set dispatch_width [expr {$bank_left - $attribute_right}]
dict for {bank names} $tiles {
    set x [expr {$bank_left + ($bank % $tile_columns) * $tile_width}]
    set y [expr {$bank_bottom + ($bank / $tile_columns) * $regfile_height}]
    lassign [lsort $names] west east
    place_at $west $x $y MY
    place_at $east [expr {$x + $regfile_width + $bank_channel}] $y R0
}
puts [format "floorplan: %d banks in %d rows of %d tiles, dispatch column %.2f um, bank field x %.2f to %.2f, y %.2f to %.2f" \
    $banks $tile_rows $tile_columns $dispatch_width $bank_left $bank_right $bank_bottom $bank_top]

# cut rows around the macros and place taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Place the two receive stages by hand, each bit on the row level with its pins: the west
# stage at the west edge of the dispatch column, the east stage at the east edge of the gap
# column. Left to the placer, both stages drift towards one edge and the far port misses its
# 400 ps. Each slot is 26 sites wide, room for the scan flop that replaces the flop.
set slot_sites 26
set site_dbu [expr {round($site_width * $dbu)}]
proc rows_across {block x} {
    set found {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMin] <= $x && $x < [$box xMax]} {
            dict set found [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
        }
    }
    return $found
}
proc place_stage {block pattern rows side y_of_bit slot_dbu margin_dbu} {
    set row_dbu [expr {round($::row_height * [$block getDbUnitsPerMicron])}]
    set used {}
    foreach cell [get_cells $pattern] {
        set name [get_full_name $cell]
        regexp {\[(\d+)\]} $name -> bit
        set y [expr {$row_dbu * int([dict get $y_of_bit $bit] / $row_dbu)}]
        if {![dict exists $rows $y]} { error "floorplan: no row at [expr {$y / 1000.0}] um for $name" }
        lassign [dict get $rows $y] row_left row_right orient
        dict incr used $y
        set slot [dict get $used $y]
        set inst [$block findInst $name]
        if {$side eq "west"} {
            set x [expr {$row_left + $margin_dbu + ($slot - 1) * $slot_dbu}]
        } else {
            set x [expr {$row_right - $margin_dbu - $slot * $slot_dbu}]
        }
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
    }
    puts "floorplan: [llength [get_cells $pattern]] receive flops placed on the $side side"
}

# Place the receive bus straight across on M6, rx_in[i] west and rx_out[i] east at one height,
# level with the bank field, where the macros leave M6 free of cell routing.
set m6_pitch 0.064
set m6_offset 0.016
set receive_pitch [expr {$receive_pin_tracks * $m6_pitch}]
set receive_bits [llength [get_ports rx_in*]]
set field_middle [expr {($bank_bottom + $bank_top) / 2}]
set first_track [expr {round(($field_middle - $receive_bits * $receive_pitch / 2 - $m6_offset) / $m6_pitch)}]
set y_of_bit {}
for {set bit 0} {$bit < $receive_bits} {incr bit} {
    set y [expr {$m6_offset + ($first_track + $bit * $receive_pin_tracks) * $m6_pitch}]
    place_pin -pin_name "rx_in\[$bit\]" -layer M6 -location [list 0 $y] -force_to_die_boundary
    place_pin -pin_name "rx_out\[$bit\]" -layer M6 -location [list $core_width $y] -force_to_die_boundary
    dict set y_of_bit $bit [expr {round($y * $dbu)}]
}
set slot_dbu [expr {$slot_sites * $site_dbu}]
set west_rows [rows_across $block [expr {round(($attribute_right + $macro_halo + 1) * $dbu)}]]
set east_rows [rows_across $block [expr {round(($buffer_left - $macro_halo - 1) * $dbu)}]]
set margin_dbu [expr {4 * $site_dbu}]
place_stage $block {u_rx_pipe.stage_west*} $west_rows west $y_of_bit $slot_dbu $margin_dbu
place_stage $block {u_rx_pipe.stage_east*} $east_rows east $y_of_bit $slot_dbu $margin_dbu

# clocks: core clock at the middle of the south edge, ring clock at the south-west
place_pin -pin_name clk -layer M5 -location [list [snap [expr {$core_width / 2}] 0.048] 0] -force_to_die_boundary
set ring_x [snap [expr {$bank_left + 10}] 0.048]
place_pin -pin_name ring_clk -layer M5 -location [list $ring_x 0] -force_to_die_boundary

# Place the other pins by interface. The south edge carries the host side, with descriptors at
# the dispatch column, the ring node and test pins at the west end of the south band, doorbells
# and fetch requests in the band and task completions below the buffer table. The north edge
# carries the network side, with work requests at the dispatch column, responses and send
# completions over the north band, and buffer checks and verdicts over the buffer table.
proc edge_span {edge from to} {
    format "%s:%.3f-%.3f" $edge $from $to
}
set band_left [expr {$attribute_right + $dispatch_width / 2}]
set band_right $buffer_left
set band_middle [expr {($band_left + $band_right) / 2}]
set_io_pin_constraint -pin_names [get_ports {desc_*}] -region [edge_span bottom 2 $band_left]
set_io_pin_constraint -pin_names [get_ports {ring_in_* ring_out_* rst_n ring_rst_n scan_*}] \
    -region [edge_span bottom $band_left [expr {$band_left + 20}]]
set_io_pin_constraint -pin_names [get_ports {doorbell_* fetch_*}] \
    -region [edge_span bottom [expr {$band_left + 24}] [expr {$band_middle - 4}]]
set_io_pin_constraint -pin_names [get_ports {task_cpl_*}] -region [edge_span bottom $buffer_left [expr {$core_width - 2}]]
set_io_pin_constraint -pin_names [get_ports {wreq_*}] -region [edge_span top 2 $band_left]
set_io_pin_constraint -pin_names [get_ports {rsp_*}] -region [edge_span top $band_left [expr {$band_middle + 20}]]
set_io_pin_constraint -pin_names [get_ports {send_cpl_*}] -region [edge_span top [expr {$band_middle + 20}] $band_right]
set_io_pin_constraint -pin_names [get_ports {check_* verdict_*}] -region [edge_span top $buffer_left [expr {$core_width - 2}]]
# Keep the north and south pins off the M5 rail straps, which the power grid runs to the edge.
set strap_exclusions {}
for {set x $rail_strap_offset} {$x < $core_width} {set x [expr {$x + $rail_strap_pitch}]} {
    foreach edge {top bottom} {
        lappend strap_exclusions -exclude [edge_span $edge [expr {max(0, $x - 0.3)}] [expr {$x + 0.6}]]
    }
}

# Place the north and south pins where a released layout has them, when the settings name one.
# The pin placer orders the pins of each region by the netlist, so a new synthesis would move them.
proc pin_at {name layer x_min y_min x_max y_max} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || [llength [$bterm getBPins]]} {
        error "floorplan: no unplaced port $name for the pin placement"
    }
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin [[$block getTech] findLayer $layer] $x_min $y_min $x_max $y_max
    $pin setPlacementStatus PLACED
}
if {$pin_placement ne ""} {
    source $pin_placement
    puts "floorplan: north and south pins placed from $pin_placement"
} else {
    place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} {*}$strap_exclusions
}

# save
report_design_area
write_db $stage_dir/iser_sched.odb
write_def $stage_dir/iser_sched.def
puts "floorplan: wrote $stage_dir/iser_sched.odb"
