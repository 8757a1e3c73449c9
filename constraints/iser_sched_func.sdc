# Coutances-SCH functional mode
set constraint_mode func
set constraint_dir [file dirname [info script]]

# core clock, 1.4 GHz
create_clock -name clk -period 714 [get_ports clk]

# register ring clock
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Hold scan_en low: the scan muxes select functional data in this mode. The layout flow's
# constraints leave it free.
if {![info exists scan_enable_free]} {
    set_case_analysis 0 [get_ports scan_en]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# SRAM macros, typical view only
set sram_cells [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

source [file join $constraint_dir ports.tcl]
source [file join $constraint_dir crossings.tcl]
