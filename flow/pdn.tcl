# Power grid of iser_sched
source flow/open.tcl

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid as M1 and M2 rails under an M8 and M9 mesh, which alone carries power
# above the signal layers; the M9 straps are the block's supply pins. M5 straps take the rails'
# current up to M8, since a stack from M2 to M9 would cross M8 straps of the other net.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $rail_strap_pitch -offset $rail_strap_offset
add_pdn_stripe -grid core -layer M8 -width $mesh_width -pitch $mesh_pitch -offset $mesh_offset
add_pdn_stripe -grid core -layer M9 -width $mesh_width -pitch $mesh_pitch -offset $mesh_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Space the cuts of the M5 to M8 stacks at 78 nm, since the generated V6 arrays break the
# kit's cut spacing. Two rows of cuts a stack leave most M6 tracks free for the receive bus.
add_pdn_connect -grid core -layers {M5 M8} -max_rows 2 -cut_pitch 0.078

# Space the M8 to M9 cuts at 114 nm for the same reason.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Strap every macro's M4 supply pins with M5 over it, and stack those up to the M8 mesh.
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo 0
add_pdn_stripe -grid macros -layer M5 -width 0.12 -pitch $macro_strap_pitch -offset $macro_strap_offset
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M8} -max_rows 2 -cut_pitch 0.078

pdngen -failed_via_report $stage_dir/failed_vias.rpt

# check
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning -error_file $stage_dir/$net.grid.rpt
}

# save
write_db $stage_dir/iser_sched.odb
write_def $stage_dir/iser_sched.def
puts "pdn: wrote $stage_dir/iser_sched.odb"
