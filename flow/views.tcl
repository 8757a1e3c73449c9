# Hand-off views of iser_sched
source flow/open.tcl
set corner $::env(FLOW_CORNERS)
set ::clock_tree_built 1

# Extract the routes and read them before any constraints, so that the port budgets count from
# the register that sign-off takes as the mean clock arrival, which it finds with the wires read.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $stage_dir/iser_sched.spef
read_spef $stage_dir/iser_sched.spef

# A mode's session writes that mode's constraints and nothing else, since one session can hold
# the constraints of one mode only. They keep the port drivers, with which sign-off times the block.
if {[info exists ::env(FLOW_VIEW_MODE)]} {
    set mode $::env(FLOW_VIEW_MODE)
    read_sdc constraints/iser_sched_$mode.sdc
    write_sdc -no_timestamp $stage_dir/iser_sched_$mode.sdc
    file delete $stage_dir/iser_sched.spef
    puts "views: wrote the $mode constraints into $stage_dir"
    exit
}

# The timing views are written without the port drivers, which would count into every arc.
set views_without_drivers 1
read_sdc constraints/iser_sched_func.sdc
# The constraints set the output loads after the wires were read: read them again for the loads.
read_spef $stage_dir/iser_sched.spef

# Write this corner's timing view, and the corner-free views with the slow one.
write_timing_model -corner $corner -library_name iser_sched_$corner $stage_dir/iser_sched_$corner.lib
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $stage_dir/iser_sched.lef
    write_verilog -remove_cells [list {*}$fill_cells $tap_master] $stage_dir/iser_sched.v
}
puts "views: wrote the $corner views into $stage_dir"
