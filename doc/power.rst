==================
Power and IR drop
==================

``iser_sched`` takes one supply pair, VDD and VSS, from its own M8 and M9 mesh. The mesh reaches
the M1 and M2 rails of the standard cells through M5 straps, and the M4 supply pins of the 28
macros through M5 straps laid over each macro. Static IR drop must stay within 2% of the supply on
each rail (14 mV at the typical corner's 0.7 V), at the power of the sustained workload.

Power budget
============

Power is taken at the typical corner (TT, 0.7 V, 25 C) on the routed layout, with the activity of
the testbench's workload run (``+test=workload``) at the release's clock (1.25 GHz up to release
1.1, 1.4 GHz from release 1.2) and the extracted parasitics. The
workload holds one response, one send completion and one buffer check per cycle and one dispatch
every two cycles, so it is the block's busiest normal traffic.

.. list-table:: Power of the workload run, routed, TT
   :header-rows: 1
   :widths: 22 14 14 14 36

   * - Group
     - Release 1.0 (mW)
     - Release 1.1 (mW)
     - Release 1.2 (mW)
     - Note
   * - macros
     - 39.4
     - 39.3
     - 39.4
     - the specification's figures, see below
   * - sequential
     - 28.9
     - 18.9
     - 21.4
     - flops and clock gates, clock pins included
   * - combinational
     - 20.2
     - 18.3
     - 20.7
     -
   * - clock tree
     - 12.3
     - 11.5
     - 12.7
     - buffers and wires of both trees
   * - leakage
     - 0.1
     - 0.1
     - 0.1
     - included in the groups above
   * - total
     - 100.8
     - 88.1
     - 94.1
     - at most 92.0 for release 1.1 at 1.25 GHz, 98.4 for release 1.2 at 1.4 GHz

Release 1.0 is run P, signed off in sign-off runs 4 and 5. Release 1.1 is run T
(``runs/power_recovery.rst``), in its whole sign-off run (run 7 of ``runs/signoff.rst``), both at
1.25 GHz. Release 1.2 is run Z (``runs/speed_grade.rst``) at 1.4 GHz, in its whole sign-off run
(run 10).

In release 1.0 the standard cells drew 61.6 mW, and 11.0 mW of it went to 7,395 flops that were
clocked on every cycle only to hold their value through a feedback mux. Release 1.1 puts every
such register group on ``clk`` behind a clock gate whose enable is the OR of its writes (the
specification lists the groups). The buffer banks' valid flags and queues and the tag
allocator's free map, 5,450 flops, gave most of the gain, because they hold their value on
nearly every cycle. A closed gate also stops the leaf of the tree below it, so the tree's power
fell as well. The port buffers that timing does not need were removed and the clock gates
moved onto their flops, which gained 0.7 mW more. The standard cells now draw 48.9 mW. The 5,769 flops that load on every cycle
(the receive stages, the port registers and the pipelines) and the inverters behind the scan
flops' QN outputs are unchanged, and are the largest part left.

The rows of the gap column (second receive stage, 704 flops that load new data every cycle) and
the channels of the buffer table are the densest, and the drop is largest there.

Glitch power is left out, because the activity comes from a simulation without cell delays. The
macro views are typical only, so every figure here is an estimate.

Macro figures
-------------

Each regfile and each 256x128 macro counts 1.5 mW and each 256x32 macro 0.8 mW, which at
1,024 connections gives 16 x 1.5 + 8 x 1.5 + 4 x 0.8 = 39.2 mW. The kit's Liberty views give every
macro clock pin 1.345 pJ an edge (about 3.8 mW at 1.4 GHz) and 129 uW of leakage, which would come
on top of these figures. Power and IR analysis therefore read run-time copies of the three views
without their power groups.

``scripts/strip_power_groups.py`` writes those copies, and ``make macro-libs`` runs it into
``build/macro_libs/``. It removes every ``internal_power`` and ``leakage_power`` group and every
``cell_leakage_power`` attribute, leaves timing and pins as they are, and checks that the copy
still has balanced groups, the same pins and no power group left. It exits with status 1 on a
view that is missing, unbalanced or has no power group to remove::

    strip_power_groups: /tmp/nopower.lib: FAIL: no power group to remove
    strip_power_groups: /tmp/missing.lib: FAIL: no such file
    strip_power_groups: 2 of 2 views failed

The sign-off configuration names each copy as the typical view of its macro (``lib`` of the
``[[macro]]`` entry), and its ``[power]`` table adds the specification's figures per instance. The
power check then reports 39.35 mW of macro power, the 39.2 mW above and the switching of the
macros' output pins.

Power grid
==========

The standard-cell rows carry M1 and M2 rails of 18 nm. M5 straps of 0.12 um, in VDD and VSS
pairs, cross the rails and join them through stacked vias, and M8 and M9 straps of the mesh join
the M5 straps. The M9 straps are the block's supply pins. Over each macro, M5 straps at a 4 um
pitch join its M4 pins to the mesh. M6 and M7 carry no straps, so that the receive bus keeps its
M6 tracks over the macros, and they hold only the landing pads of the M5 to M8 stacks.

Derivation
----------

The drop adds up from three parts: the rails between two M5 straps, the M5 straps between two M8
straps of their net, and the mesh from the feed points down to the M5 straps. At a current density
J in the rows, a rail segment of length p between two straps and a strap segment of length q
between two mesh straps drop

.. math::

   \Delta V_{rail} = \frac{J h r_{rail} p^2}{8}, \qquad
   \Delta V_{strap} = \frac{J p\, r_{strap} q^2}{8}

where h is the row height (0.27 um), r the resistance per um of the wire and p the strap pitch of
one net. With J at twice the average (3.8 uA/um², taken for the gap column), the M1 and M2 rails in
parallel (about 28 ohm/um), the 0.12 um M5 strap (about 3.9 ohm/um) and p = q = 10.8 um, the rails
give about 0.4 mV and the M5 straps about 2.3 mV. Each crossing of an M5 strap with a mesh strap
of its net collects J p q, about 0.44 mA, and its stack to M8 keeps two rows of cuts (about two
cuts at each of V5, V6 and V7, some 14 ohm in all), so it drops about 6 mV. The current grid fed
over every M9 strap measures 18 to 20 mV, so most of the drop lies in these stacks and the M5
straps, and halving both p and q should cut it to about a quarter.

The layout was therefore tried with each pitch halved in turn. The figures below come from an
estimate on the placed design (typical corner, the same workload activity, placement wire
estimates, no clock tree, every M9 strap fed), in which the current grid reads 2.54% on VDD
against the 2.81% of the sign-off check on the routed layout.

.. list-table:: Grid variants, VDD drop estimated on the placed design
   :header-rows: 1
   :widths: 38 14 14 34

   * - Variant
     - M9 fed
     - Bumps at 32.4 um
     - Note
   * - current: M5 straps and mesh at 10.8 um
     - 2.54%
     - 2.96%
     - worst at the north edge, 7 um past the last VDD strap of M8
   * - mesh at 5.4 um, M5 straps at 10.8 um
     - 1.82%
     -
     -
   * - M5 straps at 5.4 um, mesh at 10.8 um
     - 1.33%
     -
     -
   * - both at 5.4 um, mesh straps 1.6 um
     - 0.90%
     - 1.04%
     - routes clean
   * - both at 5.4 um, mesh straps 0.8 um
     - 0.90%
     -
     - 41 router violations left (cut spacing at V5 and V6)

Halving the mesh straps' width changes nothing, while every halved pitch cuts the drop, which
confirms that the drop lies below M8. The grid is therefore set to M5 straps and mesh at a 5.4 um
pitch, with 1.6 um mesh straps (``mesh_pitch`` and ``rail_strap_pitch`` in
``flow/settings.tcl``).

.. list-table:: Grid settings
   :header-rows: 1
   :widths: 30 35 35

   * - Layer
     - Current
     - Proposed
   * - M1, M2 rails
     - 18 nm, on every row
     - unchanged
   * - M5 rail straps
     - 0.12 um pairs, 10.8 um pitch
     - 0.12 um pairs, 5.4 um pitch
   * - M5 over macros
     - 0.12 um, 4.0 um pitch
     - unchanged
   * - M8 and M9 mesh
     - 1.6 um, 10.8 um pitch
     - 1.6 um, 5.4 um pitch
   * - M5 to M8 stacks
     - two rows of cuts at 78 nm
     - unchanged

The M5 straps take 5.8% of the M5 tracks instead of 2.9%. M8 and M9 carry no signals, so the
denser mesh costs no tracks, but there are four times as many M5 to M8 stacks in the rows and
twice as many over the macros, where the receive bus runs on M6. Each stack keeps two rows of
cuts, so it blocks only a few M6 tracks. Routed from the same floorplan, the layout with the
proposed grid left no router violation, and its signal wire grew by 0.4% (1,153,058 um to
1,157,410 um) and its vias by 1.1%.

Feed points
-----------

By default the IR check feeds each rail over all its M9 strap pins, which is the best case. The
block is meant to take its supply from the chip's bumps above it. The analysis with bumps uses a
checkerboard of VDD and VSS bumps at a 32.4 um pitch (three mesh pitches), each a 16 um pad, so
that the same rail's bumps are 45.8 um apart diagonally. Chip integration must provide bumps at
that pitch or closer, or a grid above M9 that feeds the straps as densely. The drop between the
bumps and the package is the chip's share of the supply budget and is not part of the 2% here.

IR drop
=======

The sign-off IR check on the routed layout with the current grid, fed over every M9 strap,
reported::

    FAIL  ir           0 of 2 items passed, 1224 s
            fail drop/VDD: 2.8069 % (at most 2), 19.6 mV at sram_clock_buffer_24 (242.73, 198.45)
            fail drop/VSS: 2.6401 % (at most 2), 18.5 mV at rebuffer14361 (210.114, 127.44)
            note: static, with ideal supplies: VDD over its 29 pin shapes on M9; VSS over its 30 pin shapes on M9

The worst VDD drop lies in the top row, where the last VDD strap of M8 is 7 um away, and the worst
VSS drop in the gap column. Across the gap column and the channels of the buffer table the drop is
15 to 18 mV on both rails, and in the bank field 6 to 11 mV.

With the proposed grid, routed from the same floorplan and fed at the 270 points of the bumps
that the sign-off configuration lists for each rail (``[power.sources]``), the check reported::

    PASS  power        4 of 4 items passed, 700 s
            pass total: 100.8 mW on the run test=workload, mode func, corner TT
    PASS  ir           2 of 2 items passed, 1030 s
            pass drop/VDD: 1.2909 % (at most 2), 9.04 mV at u_rx_pipe.stage_east[478]$_DFF_P_ (220.347, 123.93)
            pass drop/VSS: 1.2904 % (at most 2), 9.03 mV at u_rx_pipe.stage_east[597]$_DFF_P_ (220.347, 146.88)
            note: static, with ideal supplies: VDD at the 270 points of power.sources; VSS at the 270 points of power.sources

.. list-table:: Static IR drop at 100.8 mW, typical corner
   :header-rows: 1
   :widths: 40 20 20 20

   * - Grid and feed
     - VDD
     - VSS
     - Limit
   * - current, every M9 strap fed
     - 2.81% (19.6 mV)
     - 2.64% (18.5 mV)
     - 2%
   * - proposed, bumps at 32.4 um
     - 1.29% (9.0 mV)
     - 1.29% (9.0 mV)
     - 2%

The proposed grid leaves 0.7% (5 mV) of each rail's budget, and its worst drop is now in the
second receive stage, in the gap column.

On release 1.1 (run T, 88.1 mW), the sign-off IR check gave 1.31% (9.18 mV) on VDD and 1.34%
(9.38 mV) on VSS, both at a clock tree buffer in the north-east of the buffer table
(``clkbuf_5_8__f_clk``, at 251.7, 166.0 um), against 1.21% and 1.24% on release 1.0. The drop
rose although the power fell, and its peak moved from the receive stage to the tree; 0.66% of
each rail's budget is left. Reading the node voltages that this check wrote (sign-off run 7,
``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv`` of its out folder) shows a single spot: the
peak lies at one BUFx12 of the clock tree, placed at the east end of its rows, and only
five nodes on VDD and four on VSS, all beside that buffer, exceed 9.0 mV. Away from it the
worst VDD drop is 8.64 mV (a repair buffer at 156.3, 64.0 um), and the receive stage in the gap
column reads 8.53 mV on VDD and 8.95 mV on VSS at its worst flops, against release 1.0's peaks
of 8.47 mV (1.21%) and 8.68 mV (1.24%). The peak rose by 0.7 mV on each rail: 0.4 to 0.5 mV of
that is the one buffer's spot above the rest of the block, and the rest rose by 0.2 to 0.3 mV,
for a cause that was not analysed. The tree builder places the buffer, and its place was not changed.

Release 1.2 at 1.4 GHz
======================

Release 1.2 runs the layout of run Z (``runs/speed_grade.rst``) at 714 ps. Its whole sign-off
run (run 10 of ``runs/signoff.rst``) gave 94.1 mW on the workload at TT, against the limit of
98.4 mW, which is release 1.1's bar of 92.0 mW with its standard-cell part of 52.8 mW scaled by
800/714 and the macros' 39.2 mW as they stand. The standard cells draw 54.9 mW, so their energy per
cycle (54.9 mW x 0.714 ns = 39.2 pJ) is that of release 1.1 (48.9 mW x 0.8 ns = 39.1 pJ) and below
what the bar allows (52.8 mW x 0.8 ns = 42.2 pJ). The same layout at
800 ps draws 88.4 mW (``make power-period``, the power check alone with the period set to
800 ps in a copy of the sources and constraints), against release 1.1's 88.1 mW.

Timing repair at 714 ps swapped more cells to SLVT. By the power census of run V (a layout of the
same flow before the pins were fixed), SLVT cells are 6.8% of the placed cells and draw 8.4 mW,
of which 104 uW is leakage, against 25 uW for the LVT cells and 15 uW for the RVT ones. Leakage
is 0.15% of the block's power at TT, so the threshold policy (LVT first in synthesis, SLVT where
repair needs it, within the 32% share) costs little there.

The sign-off IR check on run Z gave 1.60% (11.2 mV) on VDD and 1.58% (11.0 mV) on VSS, fed at the
bumps of ``[power.sources]``. The drop grew with the power, from 1.31% and 1.34% on release 1.1.

Release 1.1's peak at one clock BUFx12 came from the ends of the rows that stop at a macro. The
M5 rail straps stand every 5.4 um, so the last cells of such a row are fed along their M1 and M2
rails from one side only, up to a whole strap pitch away. The tree builder puts its large buffers
at the centroid of their loads, which in the bank field lands on these row ends, and the east
receive stage stands at a row end beside the buffer table by design. On run V (1.4 GHz, before
the pins were fixed) the worst nodes were a BUFx12 of the tree at a regfile's row end (VSS
11.59 mV) and the receive flops at the buffer table (VDD 10.07 mV). Run W added an M5 strap pair
over every such row end, 13 in all, and the drop fell to 1.24% on VDD and 1.18% on VSS, with no
clock buffer standing out. The straps were not kept, because 15 of the north and south pins of
release 1.1, which release 1.2 must keep, lie under them at the die edge. A strap pair that stops
short of the edge would need drawing outside the grid generator, which was not done, so the row
ends stay as they were, with 0.40% of VDD's budget left.

Release 1.3 at 1.4 GHz
======================

Release 1.3 runs layout AA (``runs/release_1_3.rst``), rebuilt from synthesis with the same
outline, macros, grid and pins. Its whole sign-off run (run 14 of ``runs/signoff.rst``) gave
94.88 mW on the workload at TT against the limit of 98.4 mW: the macros 39.36 mW, the standard
cells 55.52 mW (39.6 pJ a cycle at 714 ps, below the bar's 42.2 pJ), of which the clock tree
13.02 mW. The same layout at 800 ps draws 89.05 mW (``make power-period``), against layout Z's
88.4 mW. The sign-off IR check gave 1.54% (10.8 mV) on VDD and 1.47% (10.3 mV) on VSS, both worst
at the clock buffer ``clkbuf_6_3_0_clk`` near (156.1, 131.0) um. Where that buffer stands
against the row ends was not analysed.

What was run
============

.. list-table:: Runs
   :header-rows: 1
   :widths: 34 22 44

   * - Run
     - Layout
     - Result
   * - sign-off power and IR, current grid, fed over the M9 pins
     - routed, 0 router violations
     - 100.8 mW, VDD 2.81%, VSS 2.64% (fails)
   * - estimate, five grid variants, M9 fed and bumps
     - placed
     - table above
   * - sign-off power and IR, proposed grid, bumps
     - routed, 0 router violations
     - 100.8 mW, VDD 1.29%, VSS 1.29% (passes)

The sign-off power check cannot run on a placed layout, because it extracts parasitics from the
routed wires, so the variants were compared on the placed design with the power grid analysis of
OpenROAD and the activity of the same workload, simulated on the placed netlist. That estimate has
no clock tree and reads about 10% below the sign-off check. Timing with the proposed grid, its
DRC and LVS, and the drop with the real bump map of the chip have not been checked.
