# Coutances-SCH layout flow
# The functional constraints with scan_en left free, so that hold repair in the layout also
# covers the shift paths, which sign-off times in the shift mode.
set scan_enable_free 1
source [file join [file dirname [info script]] iser_sched_func.sdc]

# Leave setup from scan_en to the shift mode, which times it against both 10 ns tester clocks.
# At the functional period its budget would ask for a faster tree than the tester needs. Hold
# from scan_en stays timed here, and is the same check as in the shift mode, since it does not
# depend on the period.
set_false_path -setup -from [get_ports scan_en]
