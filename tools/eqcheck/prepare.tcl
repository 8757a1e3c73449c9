# Equivalence job of iser_sched
set top $::env(EQ_TOP)
set netlist $::env(EQ_NETLIST)
set synthesis_dir $::env(EQ_SYNTHESIS)
set reference $synthesis_dir/words.v
set scan_outputs {scan_out}
set template [file join [file dirname [info script]] job.yaml.in]
if {[info exists ::env(EQ_TEMPLATE)] && $::env(EQ_TEMPLATE) ne ""} {
    set template $::env(EQ_TEMPLATE)
}
set tie_scan [expr {![info exists ::env(EQ_TIE_SCAN)] || $::env(EQ_TIE_SCAN)}]

proc fail {message} {
    puts "equivalence: $message"
    puts "equivalence: FAIL"
    exit 1
}

proc read_text {path} {
    set file [open $path]
    set text [read $file]
    close $file
    return $text
}

proc write_text {path text} {
    set file [open $path w]
    puts -nonewline $file $text
    close $file
}

# Turn outputs of the top into plain wires, in the port list and in the declarations.
proc drop_outputs {text ports source} {
    set header_end [string first ");" $text]
    set header [string range $text 0 [expr {$header_end - 1}]]
    set body [string range $text $header_end end]
    foreach port $ports {
        set found [regsub "\\s*\\m$port,|,\\s*\\m$port\\M(?!\\\[)" $header {} header]
        set declaration "\\n\\s*output (\\\[\[^\]\]*\\\] )?$port;"
        if {[regexp "\\n\\s*wire (\\\[\[^\]\]*\\\] )?$port;" $body]} {
            incr found [regsub $declaration $body {} body]
        } else {
            incr found [regsub $declaration $body "\n  wire \\1$port;" body]
        }
        if {$found != 2} {
            fail "no output $port in $source"
        }
    }
    return $header$body
}

# check the inputs
foreach path [list $netlist $reference] {
    if {![file exists $path]} {
        fail "no file $path"
    }
}

# Work in the real folder, since eqcheck refuses a path through a symbolic link.
set work $::env(EQ_WORK)
file mkdir $work
set work [exec realpath $work]
set input_dir $work/in
file delete -force $input_dir $work/job.yaml $work/report.json $work/detail.log
file mkdir $input_dir
puts "equivalence: job in $work"

# slow corner libraries of every threshold, then the macros, as synthesis reads them
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach vt {L R SL} {
    foreach group {INVBUF SIMPLE AO OA} {
        lappend libraries {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib.gz]
    }
    lappend libraries {*}[glob $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_*.lib]
}
foreach macro {fakeregfile_128x64 fakeram_256x128 fakeram7_256x32} {
    lappend libraries $lib_dir/$macro.lib
}

# Take the scan outputs off both sides, since the RTL ties them low and the layout stitches them.
puts "equivalence: copying the reference $reference"
write_text $input_dir/reference.v [drop_outputs [read_text $reference] $scan_outputs $reference]
puts "equivalence: copying the netlist $netlist"
set text [drop_outputs [read_text $netlist] $scan_outputs $netlist]

# Give each spare flop that an ECO made into a register of the RTL that register's name in the
# copy, so that the two pair by name. The layout keeps the spare's own name.
if {[info exists ::env(EQ_REGISTER_NAMES)] && $::env(EQ_REGISTER_NAMES) ne ""} {
    set reference_text [read_text $input_dir/reference.v]
    foreach line [split [read_text $::env(EQ_REGISTER_NAMES)] \n] {
        if {[string match #* $line] || [string trim $line] eq ""} {
            continue
        }
        lassign $line instance register
        regsub -all {[][{}()*+?.\\^$|]} $register {\\&} quoted
        set cells [regexp -all -inline "\\s(\\\\${quoted}(?:\\$\\S*)?)\\s+\\(" $reference_text]
        if {[llength $cells] != 2} {
            fail "[expr {[llength $cells] / 2}] cells of register $register in the reference"
        }
        set name [lindex $cells 1]
        set found [regsub "(\\s)$instance\\s*\\(" $text "\\1[string map {\\ \\\\ & \\&} $name] (" text]
        if {$found != 1} {
            fail "no instance $instance in $netlist"
        }
        puts "equivalence: $instance paired with $name"
    }
}

# Tie every scan input pin low in the copy. The job holds scan_en at 0, so no flop reads SI and
# nothing that the check covers changes, but the spare flops, which feed only the chains, are
# then read by nothing and need no partner in the reference.
if {$tie_scan} {
    set tied [regsub -all {\.SI\([^()]*\)} $text {.SI(1'b0)} text]
    puts "equivalence: tied $tied scan inputs low"
    if {$tied == 0} {
        fail "no scan flops in $netlist"
    }
}
write_text $input_dir/netlist.v $text

# write the job
set quoted {}
foreach library $libraries {
    lappend quoted '$library'
}
set job [string map [list @TOP@ $top @LIBERTY@ [join $quoted {, }] @THREADS@ $::env(EQ_THREADS) \
    @BUDGET_S@ $::env(EQ_BUDGET_S)] [read_text $template]]
write_text $work/job.yaml $job
puts "equivalence: wrote $work/job.yaml"
