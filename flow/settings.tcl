# Layout settings by stage

# kit
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set thresholds {L R SL}
set macro_masters {fakeregfile_128x64 fakeram_256x128 fakeram7_256x32}
set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFHQNx3_* DFFLQ* DFFASRHQN* DHL* DLL* ICG*}

# constraints of the functional mode with scan_en free, read by every stage
set sdc_file constraints/iser_sched_flow.sdc

# floorplan: the outline, fixed at RTL freeze from 58% utilization of the placed design at 1.6:1
# Later netlists keep it, so that pins, macros and grid stay where they were signed off.
set core_width 317.466
set core_height 198.720

# floorplan: the shares of the cell area that the utilization estimate adds for the spare cells
# and for the port buffers, taps and repairs
# The spare cells are 2% of the cell area by the specification, and whole groups every 40 um
# round that up to about 2.5%. The 8% is the estimate with which the outline was fixed at RTL
# freeze, and the placed utilization came out at 58.0% with it.
set spare_share 0.025
set repair_share 0.08

# floorplan: macro channels and row keep-outs (um)
set bank_channel 26.0
set buffer_channel 14.0
set attribute_channel 14.0
set gap_column 14.0
set minimum_channel 14.0
set macro_halo 1.0
# Stacked SRAMs keep a gap, since the pins at their abutting corners break M4 spacing.
set macro_stack_gap 2.16
set tap_distance 25

# floorplan: pin spacing of the receive bus on M6, in tracks
set receive_pin_tracks 3

# floorplan: the north and south pins of release 1.1, which later netlists keep, since the pin
# placer would move them with every new synthesis (empty to let it place them)
set pin_placement flow/pin_placement.tcl

# power grid: M8 and M9 mesh, M5 straps from the rails and over the macros (um)
# Mesh and rail straps share a 5.4 um pitch, because the drop lies in the M5 straps and their
# stacks to M8 rather than in the mesh, and each crossing then serves a quarter of the rows.
set mesh_width 1.6
set mesh_pitch 5.4
set mesh_offset 2.7
set rail_strap_pitch 5.4
set rail_strap_offset 0.3
set macro_strap_pitch 4.0
set macro_strap_offset 1.0

# routing
set signal_layers M2-M7
set clock_layers M4-M7

# placement
set place_density 0.70

# ports: the buffer of an input port that no hold delay cell stands behind, and the reach (um)
# within which the inverter behind a register drives its output pin alone
# Most inverters of the data buses stand within 2 um of their pins, and most of those of rx_out
# 50 to 110 um away, across the buffer table.
set port_buffer_cell BUFx2_ASAP7_75t_R
set output_buffer_reach 20.0

# clock tree: cells, wire layer, and the SRAM clock pins' advance on the registers' mean (ps)
# The leaves aim at 60 ps at the slow corner, which the typical corner reads as about 42 ps, under
# the slew target below with room for the spare flops. The tree builder's own aim of 37.5 ps left
# the leaves at 17 to 29 ps typical, with more drive and internal power than the target needs.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_leaf_slew 60
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_wire_layer M5
set macro_clock_advance {30 60}
set macro_clock_reach 80.0
set macro_clock_tries 12

# clock tree: the distance (um) from the centroid of its flops beyond which a clock gate is moved
# onto them, even where the flops lie closer together than that
set clock_gate_reach 5.0

# timing repair after the tree and after routing (ps)
set setup_margin 5
set hold_margin 5
set macro_clock_buffer BUFx12_ASAP7_75t_L
set macro_clock_clearance 2.5
set macro_clock_delay 40.0

# hold repair: the kit's hold delay cells, which the don't-use list bars from every other repair
# Only the ends that miss the margin are padded, since the estimates before routing make the
# clock look later than it is extracted, and padding the ends that narrowly meet doubled the
# buffer count.
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# ECO: setup and hold slack kept on the extracted wires, for the difference to the sign-off
# extraction (ps)
# Sign-off times each corner alone and takes the port budgets' reference register nearest that
# corner's mean, where the ECO, with both corners loaded, takes one register for both. On run V
# it read the hold of an input port 6.6 ps below the ECO.
set eco_setup_margin 15
set eco_hold_margin 8

# ECO: setup slack below which the hold cells of a path are shrunk where hold allows (ps)
set hold_trim_setup 30

# ECO: SRAM clock buffers nearer than this to an end of the window are resized (ps), among these
set macro_clock_trim 3.0
set macro_clock_sizes {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set clock_max_skew 20

# clock tree: slew target at the clock pins after the spare flops are hung, in a scene of its own
# The limit is 60 ps at TT. The target leaves room for the difference between the estimate
# on the placement and the extracted wires.
set clock_slew_scene tt
set clock_slew_target 50
set clock_slew_sizes {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}

# routing: share of each layer's tracks held back in global routing, and the fill cells of
# each threshold, since a row's implant follows its cells
# M6 carries most long wires east-west, so the upper layers keep more of their tracks.
set route_adjustment {M2-M3 0.3 M4-M7 0.1}
set route_passes 4
set fill_cells {}
foreach vt {R L SL} {
    foreach fill {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${fill}_ASAP7_75t_$vt
    }
}
