# Placement of iser_sched
source flow/open.tcl

if {$stage eq "global_place"} {
    # Spread the cells by timing, with port paths timed against the clock tree still to come.
    global_placement -timing_driven -virtual_cts -density $place_density
    report_design_area

    # Hook: the spare cells and then the scan stitching run next, each as a stage of its
    # own on this database (flow/spares.tcl, flow/scan_stitch.tcl).
    write_db $stage_dir/iser_sched.odb
    write_def $stage_dir/iser_sched.def
    puts "global_place: wrote $stage_dir/iser_sched.odb"
    exit
}

# Hook: this part starts from the database of the scan stitching stage.

# Buffer the outputs, then take the buffer off each output whose driver is an inverter near
# the pin that drives nothing else. The scan flops have only QN, so that inverter already stands
# between the register and the pin, and repair_design sizes it for the pin's load. Most of the
# second receive stage stands 50 to 110 um from the east pins, and those outputs keep their
# buffers, since without them repair buffered the same wires anew at more power.
buffer_ports -outputs
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set redundant {}
foreach inst [$block getInsts] {
    if {![string match output* [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm A] getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match INV* [[[$driver getInst] getMaster] getName]]
        || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]] != 0} {
        continue
    }
    set pin [lindex [[[$inst findITerm Y] getNet] getBTerms] 0]
    lassign [$pin getFirstPinLocation] found pin_x pin_y
    lassign [[$driver getInst] getLocation] driver_x driver_y
    if {abs($pin_x - $driver_x) + abs($pin_y - $driver_y) <= $output_buffer_reach * $dbu} {
        lappend redundant [$inst getName]
    }
}
puts "detail_place: [llength $redundant] output buffers behind an inverter near the pin removed"
# An empty list would strip every buffer of the design.
if {[llength $redundant]} {
    remove_buffers {*}$redundant
}

# The inputs are left bare here. Their paths have setup slack to spare and the external driver
# keeps their slew well under the limit, but hold at the fast corner needs a delay cell on most
# of them, which the clock tree stage adds and which then serves as the port's buffer.
# scan_en has no setup constraint in the layout, so it gets its buffer by hand and its tree from
# repair_design.
insert_buffer -net [get_nets -of_objects [get_ports scan_en]] -buffer_cell BUFx4_ASAP7_75t_R \
    -buffer_name scan_en_buffer -net_name scan_en_buffered

# repair slew, load and fan-out, then legalize
estimate_parasitics -placement
repair_design -case_ports
detailed_placement
improve_placement

# Repair setup on the placed wires already, since the port paths and the deepest paths of the
# RTL miss by up to 170 ps without it; the tree and the routes take their own repairs later.
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -report_file_name $stage_dir/placement_faults.rpt

# reports
estimate_parasitics -placement
report_design_area
puts "detail_place: setup at the slow corner, hold at the fast corner"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay min -scenes ff -format end -group_path_count 5 -digits 1
report_checks -path_delay max -scenes ss -group_path_count 20 -fields {fanout capacitance slew} \
    -digits 1 > $stage_dir/setup_paths.rpt
report_checks -path_delay min -scenes ff -group_path_count 20 -digits 1 > $stage_dir/hold_paths.rpt
report_checks -path_delay max -scenes ss -slack_max 0 -format end -group_path_count 1000 \
    -digits 1 > $stage_dir/failing_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/electrical.rpt

# save
write_db $stage_dir/iser_sched.odb
write_def $stage_dir/iser_sched.def
puts "detail_place: wrote $stage_dir/iser_sched.odb"

# Route globally once to read the congestion; the routes are not kept, since the database is
# written above.
global_route -allow_congestion -congestion_report_file $stage_dir/congestion.rpt -verbose
