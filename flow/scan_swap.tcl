# Scan flop swap

source flow/open.tcl
set db [ord::get_db]
set block [ord::get_db_block]

# find the scan enable net
set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL" || [$enable_port getNet] eq "NULL"} {
    puts "scan_swap: no net on port scan_en"
    exit 1
}
set scan_enable [$enable_port getNet]

# swap each DFFHQN for its SDFH twin
# swapMaster needs equal pin sets, so each flop is rebuilt under its own name
# with its nets, place, group and module.
set swapped 0
set unmapped {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9]+)(_ASAP7_75t_.*)$} $master_name -> drive vt]} {
        if {[regexp {^(DFF|DHL|DLL|SDFL)} $master_name]} {
            lappend unmapped "[$inst getName] ($master_name)"
        }
        continue
    }
    set scan_master [$db findMaster SDFHx$drive$vt]
    if {$scan_master eq "NULL"} {
        lappend unmapped "[$inst getName] ($master_name)"
        continue
    }

    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] $net [$iterm getModNet]
        }
    }
    set status [$inst getPlacementStatus]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set group [$inst getGroup]
    set module [$inst getModule]
    set keep [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net mod_net} $connections {
        set iterm [$scan_inst findITerm $pin]
        $iterm connect $net
        if {[$net isSpecial]} {
            $iterm setSpecial
        }
        if {$mod_net ne "NULL"} {
            $iterm connect $mod_net
        }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    if {$status ne "NONE"} {
        $scan_inst setOrient $orient
        $scan_inst setLocation {*}$location
        $scan_inst setPlacementStatus $status
    }
    if {$group ne "NULL"} {
        $group addInst $scan_inst
    }
    if {$module ne "NULL" && $module ne [$block getTopModule]} {
        $module addInst $scan_inst
    }
    if {$keep} {
        $scan_inst setDoNotTouch 1
    }
    incr swapped
}
puts "scan_swap: $swapped flops swapped to scan flops"

# stop on a flop without a scan twin
if {[llength $unmapped] > 0} {
    puts "scan_swap: [llength $unmapped] flops have no scan twin, such as"
    foreach item [lrange $unmapped 0 9] {
        puts "  $item"
    }
    exit 1
}

# Read the constraints again. Rebuilding a flop drops the crossing exceptions that name it
# (set_max_delay and the hold set_false_path), and this reads them onto the scan flops.
read_sdc $sdc_file

# save
write_db $stage_dir/iser_sched.odb
write_def $stage_dir/iser_sched.def
puts "scan_swap: wrote $stage_dir/iser_sched.odb"
