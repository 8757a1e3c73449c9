# Port drivers, loads and budgets

# drive and load
# The hand-off timing views are written without the drivers, which would count into every arc.
if {![info exists views_without_drivers]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# interfaces
set south_ports {doorbell_* desc_* fetch_* task_cpl_*}
set north_ports {wreq_* rsp_* send_cpl_* check_* verdict_*}
set receive_ports {rx_in* rx_out*}
set ring_ports {ring_in_* ring_out_*}

# Scan chain 15 runs on ring_clk, so its two pins are timed on that clock.
set ring_scan_ports {scan_in[15] scan_out[15]}
set core_scan_ports {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_ports "scan_in\[$chain\]" "scan_out\[$chain\]"
}

# Budgets count from the mean clock arrival at the registers (a reference pin once the tree is built).
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

proc set_port_budget {clock budget patterns} {
    set inputs {}
    set outputs {}
    foreach port [get_ports $patterns] {
        if {[get_property $port direction] eq "input"} {
            lappend inputs $port
        } else {
            lappend outputs $port
        }
    }
    if {[llength $inputs]} {
        set_input_delay {*}$clock -max $budget $inputs
        set_input_delay {*}$clock -min 0 $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$clock -max $budget $outputs
        set_output_delay {*}$clock -min 0 $outputs
    }
}

set core_share [expr {0.4 * [get_property [get_clocks clk] period]}]
set ring_share [expr {0.4 * [get_property [get_clocks ring_clk] period]}]

if {$constraint_mode eq "func"} {
    set_port_budget $core_clock 320 $south_ports
    set_port_budget $core_clock 360 $north_ports
    set_port_budget $core_clock 400 $receive_ports
    set_port_budget $ring_clock 4000 $ring_ports
    set_port_budget $core_clock $core_share $core_scan_ports
    set_port_budget $ring_clock $ring_share $ring_scan_ports
} else {
    set_port_budget $core_clock $core_share [concat $south_ports $north_ports $receive_ports $core_scan_ports]
    set_port_budget $ring_clock $ring_share [concat $ring_ports $ring_scan_ports]
}

# scan enable
# scan_en reaches the scan flops and clock gates of both clocks, so it gets the scan budget
# against each clock, the second as an added delay.
set scan_enable [get_ports scan_en]
set_input_delay {*}$core_clock -max $core_share $scan_enable
set_input_delay {*}$core_clock -min 0 $scan_enable
set_input_delay {*}$ring_clock -add_delay -max $ring_share $scan_enable
set_input_delay {*}$ring_clock -add_delay -min 0 $scan_enable

# Cut hold from scan_en on the ring_clk reference to the clk registers. The tester changes scan_en
# once a shift cycle, and each clock's registers see that change from their own clock's mean
# arrival, so this pairing would ask the tree for the gap between the ring_clk and clk means as
# hold delay at every clk register. The clk reference times their hold. Setup on both pairings
# stays timed, so that every path between the clocks keeps its bound.
set_false_path -hold -from [get_clocks ring_clk] -through $scan_enable -to [get_clocks clk]
