# Global routing of iser_sched
source flow/open.tcl
set_wire_rc -clock -layer $clock_wire_layer
set ::clock_tree_built 1
read_sdc $sdc_file

# Route with a track reserve by layer.
foreach {layers adjustment} $route_adjustment {
    set_global_routing_layer_adjustment $layers $adjustment
}
global_route -congestion_iterations 50 -congestion_report_file $stage_dir/congestion.rpt -verbose

# Repair on the global routes, rerouting what the repair touches.
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
global_route -start_incremental

# Hang the spare flops again on their nearest leaves, since the last legalization moved flops.
source flow/spare_clocks.tcl
set tree_buffers [lsort -unique [list {*}$clock_buffers $clock_root_buffer {*}$clock_slew_sizes]]
hang_spare_flops [ord::get_db_block] $tree_buffers
remove_empty_leaves [ord::get_db_block] $tree_buffers
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
repair_hold $hold_margin
detailed_placement

# Legalizing moved flops again. The leaves are not sized here, since the global routes make
# the clock wires look slower than the extracted ones.
hang_spare_flops [ord::get_db_block] $tree_buffers
remove_empty_leaves [ord::get_db_block] $tree_buffers
global_route -end_incremental -congestion_report_file $stage_dir/congestion_repaired.rpt

# Check the antenna rules on the routes.
check_antennas -report_file $stage_dir/antenna.rpt

# reports
estimate_parasitics -global_routing
report_design_area
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay max -scenes ss -group_path_count 20 -fields {fanout capacitance slew} \
    -digits 1 > $stage_dir/setup_paths.rpt
report_checks -path_delay min -scenes ff -group_path_count 20 -digits 1 > $stage_dir/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/electrical.rpt

# save, with the guides for detailed routing
write_guides $stage_dir/iser_sched.guide
write_db $stage_dir/iser_sched.odb
write_def $stage_dir/iser_sched.def
puts "global_route: wrote $stage_dir/iser_sched.odb"
