# Kit and design of a layout stage
source flow/settings.tcl
set stage $::env(FLOW_STAGE)
set stage_dir $::env(FLOW_STAGE_DIR)
set design_input $::env(FLOW_INPUT)
file mkdir $stage_dir
puts "$stage: reading $design_input"

# slow corner for setup, fast corner for hold; the views are written one corner at a time
set corners {ss ff}
if {[info exists ::env(FLOW_CORNERS)]} {
    set corners $::env(FLOW_CORNERS)
}
# The clock tree stage sizes the leaves for the clock slew at the limit's own corner.
if {$stage eq "cts" && $clock_slew_scene ni $corners} {
    lappend corners $clock_slew_scene
}
define_corners {*}$corners
foreach vt $thresholds {
    foreach corner $corners {
        set kit_corner [string toupper $corner]
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${kit_corner}_nldm_220122.lib.gz
        foreach group {SIMPLE AO OA} {
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_${group}_${vt}VT_${kit_corner}_nldm_211120.lib.gz
        }
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${kit_corner}_nldm_220123.lib
    }
}

# The macros have a typical view only; it serves both corners under the derate of the constraints.
foreach macro $macro_masters {
    foreach corner $corners {
        read_liberty -corner $corner $lib_dir/$macro.lib
    }
}

# netlist for the first stage, database for the others
if {[file extension $design_input] eq ".v"} {
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    foreach vt $thresholds {
        read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach macro $macro_masters {
        read_lef $platform_dir/lef/$macro.lef
    }
    read_verilog $design_input
    link_design iser_sched
} else {
    read_db $design_input
    set_routing_layers -signal $signal_layers -clock $clock_layers
}

# Checks that read a mode's constraints themselves set FLOW_SDC empty.
if {[info exists ::env(FLOW_SDC)]} {
    set sdc_file $::env(FLOW_SDC)
}
if {$sdc_file ne ""} {
    read_sdc $sdc_file
}
source $platform_dir/setRC.tcl

# Give M8 and M9 the extraction rules' resistance, which the kit's wire setup leaves out, so
# that the power grid can be analysed.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-01
set_dont_use $dont_use_cells

# Repair hold with the hold delay cells allowed.
proc repair_hold {margin} {
    unset_dont_use $::hold_cells
    repair_timing -hold -hold_margin $margin -hold_missed_only
    set_dont_use $::hold_cells
}
