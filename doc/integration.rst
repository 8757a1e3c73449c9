=================
Integration notes
=================

``iser_sched`` is delivered as one flat hard block in ASAP7. It holds 122,266 placed standard
cells and 28 SRAM macros in a die of 317.466 x 198.720 um, runs its core at 1.4 GHz on the fast
part of the chip and at 1.25 GHz on the slow part, with the same layout, runs its register ring
at 100 MHz, and takes one supply pair from its M9 straps. Stepping B is the same
layout with two metal-only changes made from spare cells. The ports, beat layouts and registers
are specified in ``interface.rst``.

The figures below are measured on layout AA, the base layout of release 1.3
(``runs/release_1_3.rst``), at 714 ps, unless a figure names another layout. ``README.rst`` gives
the state of each release and lists what is open. Release 1.2 (commit 1f0fcb7, layout Z) passed
the release bars on both revisions at 714 ps (run 13 of ``runs/signoff.rst``), and release 1.1
(commit fabcc7b, layout T) at 800 ps (run 9).

Outline and pins
================

The die and the core are the same rectangle, with the origin at its south-west corner. Signals
use M1 to M7, and M8 and M9 carry only the supply. The signal pins sit on the die edge, on M6 at
the west and east edges and on M5 and M7 at the north and south edges. A span gives the first and
last pin centre along the edge, in um from the origin.

===========================  ==================================  =====  ======  =====  =================
Interface                    Ports                               Side   Layers  Pins   Span (um)
===========================  ==================================  =====  ======  =====  =================
receive bus in               ``rx_in``                           west   M6      704    32.016 to 166.992
receive bus out              ``rx_out``                          east   M6      704    32.016 to 166.992
work requests                ``wreq_*``                          north  M5, M7  515    26.8 to 76.9
responses                    ``rsp_*``                           north  M5, M7  259    76.9 to 169.7
send completions             ``send_cpl_*``                      north  M5, M7  66     169.8 to 222.5
buffer checks and verdicts   ``check_*``, ``verdict_*``          north  M5, M7  147    239.3 to 300.0
descriptors                  ``desc_*``                          south  M5, M7  515    2.0 to 76.9
scan                         ``scan_en``, ``scan_in``,           south  M5, M7  33     76.9 to 96.9
                             ``scan_out``
register ring                ``ring_in_*``, ``ring_out_*``       south  M5, M7  66     77.1 to 89.8
resets                       ``ring_rst_n``, ``rst_n``           south  M7, M5  2      80.9, 87.9
doorbells                    ``doorbell_*``                      south  M5, M7  34     101.0 to 145.7
fetch requests               ``fetch_*``                         south  M5, M7  34     101.8 to 143.3
clocks                       ``ring_clk``, ``clk``               south  M5      2      133.2, 158.7
task completions             ``task_cpl_*``                      south  M5, M7  131    222.6 to 250.3
===========================  ==================================  =====  ======  =====  =================

The north edge has 987 pins, the south edge 817, and the west and east edges 704 each. Bit n of
the receive bus is at y = 32.016 + 0.192 n um on both edges (three M6 tracks a bit), and the
neighbours can reach it with straight M6 wires. The table was read from the PINS section of the
routed DEF (``build/iser_sched/final/iser_sched.def``), with each pin taken to its nearest edge.

Releases 1.2 and 1.3 keep every pin of release 1.1 in place. Their floorplans place the north and
south pins from ``flow/pin_placement.tcl``, written from release 1.1's layout, and the PINS section
of release 1.3's floorplan is the same as release 1.2's, byte for byte. Release 1.1 itself had
moved 1,554 of the 1,802 north and south pins against release 1.0, because the pin placer orders
the pins of each region by the netlist. A chip wired to release 1.0's pins must be wired again
for release 1.1, 1.2 or 1.3.

Clocks
======

``clk`` and ``ring_clk`` are asynchronous. Inside the block each path between them passes a
synchronizer or carries data held by a handshake, and is bounded to one ``clk`` period, 0.714 ns.
At the chip you only
declare the two clocks asynchronous. In the shift mode the tester drives both pins at 100 MHz
with ``scan_en`` at 1. The block has no clock multiplexer, and the 10 ns test clock must be
selected onto ``clk`` outside it.

The port budgets count from the mean clock arrival at the block's registers. Balance your tree to
each clock pin as a sink with the mean insertion delay below, so that your registers see the edge
when the block's registers do.

============  ======  ======  ========================  ========================
Clock         Period  Corner  Mean over the flops (ps)  Port registers (ps)
============  ======  ======  ========================  ========================
``clk``       714 ps  SS      416.4 (30,188 flops)      400.9 to 439.4 (2,848)
``clk``       714 ps  FF      215.6                     205.6 to 228.7
``ring_clk``  10 ns   SS      163.3 (329 flops)         161.3 to 164.2 (243)
``ring_clk``  10 ns   FF      89.1                      87.8 to 89.7
============  ======  ======  ========================  ========================

The figures come from ``make check-layout`` on layout AA (``check_clock_tree``), which extracts
the routed wires and takes the latest rising arrival at SS and the earliest at FF. The port
registers of ``clk`` lie -15.5 to +23.0 ps from the mean at SS and -10.0 to +13.1 ps at FF. The 44
macro clock pins arrive 33.1 to 53.2 ps ahead of the mean at SS by design (specification, section
Clocking), which needs no action from you. At SS, release 1.2 (layout Z) had a mean of 399.7 ps on
``clk`` and 161.3 ps on ``ring_clk``, release 1.1 (layout T) 407.8 and 102.1 ps, and release 1.0
(layout P) 393.7 and 169.4 ps, so a chip tree balanced for an earlier release must be balanced
again.

Resets
======

``rst_n`` and ``ring_rst_n`` are asynchronous and active low, and you can assert them together or
apart. Assertion and release are both synchronized inside, in three stages on ``clk`` and two on
``ring_clk``. Both clocks must run while either reset is asserted, because the reset handshake
between the domains needs both.

==============  ======================  ==============================================================
Reset           Minimum low time        What it does alone
==============  ======================  ==============================================================
``rst_n``       4 ``clk`` cycles        Clears the core state and RUN and sweeps the state words. Every
                (2.86 ns, 3.2 ns on     core ready is low and every core valid is 0 until the sweep ends.
                the 1.25 GHz part)
                                        The ring keeps forwarding and answers core accesses as the
                                        interface specification gives under Address outcomes.
                                        ``rx_out`` is not affected.
``ring_rst_n``  3 ``ring_clk`` cycles   Clears the ring node's registers and framing. ``ring_out_valid``
                (30 ns)                 is 0 until the node leaves reset. Core ports are not affected.
==============  ======================  ==============================================================

The core readies rise about 134 ``clk`` cycles after ``rst_n`` rises (a plan value), and you take
their rise, or sweep status bit 0, as the end of the reset. A core reset does not clear the
attribute macros, so firmware must write each connection's attribute word again before it sets RUN.
Tags and keys are handed out again from the start, so firmware must also hold RUN at 0 until no task
of before the reset can still get a response. The rules are in the specification (sections Resets,
Minimum reset lengths, Reset of the core alone, Reset of the ring alone) and in the interface
specification (section Reset behaviour at the ports).

Supply and IR drop
==================

VDD and VSS enter through the M9 straps, which are the block's supply pins. The straps run
north-south over the full height, 1.6 um wide at a 5.4 um pitch for each net, with VSS centred at
x = 2.7 + 5.4 k um and VDD at x = 5.4 + 5.4 k um (58 VDD and 59 VSS straps). An M8 mesh of the
same width and pitch runs east-west below them, and M5 straps at 5.4 um take the current to the
M1 and M2 rails (``flow/settings.tcl``, ``flow/pdn.tcl``). The LEF view also has pin shapes on
M1, M2, M5 and M8 where rails and straps end at the die edge, but the figures below assume a feed
over M9 alone.

The IR analysis feeds each rail at the bumps listed under ``[power.sources]`` in
``signoff/iser_sched.toml``. They form a checkerboard of 16 um bumps at a 32.4 um pitch, 30 for
each net, each modelled as nine points on the M9 straps of its own net. VDD bumps are centred at
(16.2 + 32.4 i, 16.2 + 32.4 j) um where i + j is even, and VSS bumps at the odd squares moved
2.7 um north-east onto VSS straps. Your bumps must be at this pitch or closer, or a grid above M9
must feed the straps as densely.

The sign-off IR check on layout AA gave a static drop of 1.54% on VDD (10.8 mV) and 1.47% on VSS
(10.3 mV) against the limit of 2%, at the 94.9 mW of the workload run at TT and 1.4 GHz (release
1.2 on layout Z: 1.60% and 1.58% at 94.1 mW; release 1.1: 1.31% and 1.34% at 88.1 mW and
1.25 GHz). The bumps are ideal sources in this figure. Your drop from the package to the bumps
adds to it. If the chip holds 2% per rail overall, the chip's own share is at most 0.46% on VDD
and 0.53% on VSS at 1.4 GHz.

Port budgets and timing views
=============================

Each budget is the external delay that your side may use, counted from the mean clock arrival at
the block's registers. Minimum delays are 0 at every port. Inputs are timed as driven by
BUFx4_ASAP7_75t_R, and outputs into 10 fF (``constraints/ports.tcl``).

=============================  ============  ==============  =====  =====================
Ports                          Clock         External delay  Share  Left inside the block
=============================  ============  ==============  =====  =====================
south (host side)              ``clk``       320 ps          45%    369 ps
north (network side)           ``clk``       360 ps          50%    329 ps
``rx_in``, ``rx_out``          ``clk``       400 ps          56%    289 ps
``ring_in_*``, ``ring_out_*``  ``ring_clk``  4 ns            40%    5.975 ns
scan chains, functional mode   ``clk``       286 ps          40%    403 ps
chain 15, functional mode      ``ring_clk``  4 ns            40%    5.975 ns
every port, shift mode         either        4 ns            40%    5.975 ns
``scan_en``, shift mode        both          4 ns            40%    5.975 ns
=============================  ============  ==============  =====  =====================

"Left inside" is the period less the external delay and 25 ps of uncertainty, at 714 ps. The
budgets in ps are those of release 1.1, so the share of the period that they take grew, and the
1.25 GHz part has 86 ps more inside. Chain 15 means ``scan_in[15]`` and ``scan_out[15]``, and the
other scan chain ports are timed on ``clk``. ``scan_en`` has its budget against both clocks (see
Scan). In the functional mode it is held at 0 and is not timed.

Since release 1.1 most data outputs are driven by the inverter behind their register, without a
port buffer. On layout AA, 479 of the 582 outputs that switch, ``rx_out`` and ``scan_out`` aside,
are driven this way (355 bits of ``wreq_tdata``, 100 of ``task_cpl_tdata``, all 17 of
``verdict_*`` and 7 of ``ring_out_data``). They reach up to 192.4 ps of slew at SS into the 10 fF
load (``task_cpl_tdata``; 180.0 ps on ``verdict_*``, 176.2 ps on ``wreq_tdata``) and meet their
budgets by 102.7 ps or more. Of the ``rx_out`` pins, 204 are driven by an inverter, with up to
151.0 ps of slew, and every ``rx_out`` pin meets its budget by 26.6 ps or more. These figures
were read on the ECO stage's extraction at SS and 714 ps. The other 150 outputs are tied to a
constant. Most data inputs meet a hold delay cell as their first cell. The constraints set no slew
limit on the ports, so check the output slew against your receivers and keep the input wires
short, as the 10 fF load and the BUFx4 driver assume.

The Liberty views are timing models of the routed block at SS (0.63 V, 100 C), TT (0.7 V, 25 C)
and FF (0.77 V, 0 C). Each corner is written in a session of its own from the routed database
and one extraction with the kit's single set of RC rules, and the three corners see the same
wires (``flow/views.tcl``). The driving cells of ``constraints/ports.tcl`` are left out, so that
an arc starts at the pin and you add your own driver. The SRAM macros have typical views only,
and any arc whose path runs through a macro is an estimate.

Scan
====

All 30,517 flops are scan flops in 16 chains. Chains 0 to 14 run on ``clk`` and chain 15 on
``ring_clk``. No chain crosses a clock, and there are no lockup latches. ``scan_en`` must be held
at 0 in functional operation. Through its own buffer tree it drives the scan multiplexers and the
test enable of the clock gates.

=======  ============  ==============  ===================================================
Chains   Clock         Flops           ``scan_out``
=======  ============  ==============  ===================================================
0 to 14  ``clk``       2,012 or 2,013  inverted on the eight 2,013-flop chains (0, 2, 4,
                                       6, 7, 9, 11 and 14)
15       ``ring_clk``  329             inverted
=======  ============  ==============  ===================================================

The lengths come from ``build/iser_sched/scan_stitch/chains.txt``. The scan flops have only an
inverting output, and ``scan_out`` gives ``scan_in`` inverted on a chain of odd length, which your
patterns must allow for. A full load takes 2,013 shift cycles (20.1 us at 100 MHz).

``scan_en`` is timed in the shift mode as an input with 4 ns of external delay (40% of the 10 ns
tester period) and a minimum of 0, against ``clk`` for the flops and clock gates on ``clk`` and
against ``ring_clk`` for chain 15 and the gates on ``ring_clk``. You must therefore settle
``scan_en`` within 4 ns of the clock edge at the block's registers. Hold from ``scan_en`` at a
``clk`` register is timed from the ``clk`` reference alone. Its buffer tree reaches the SE pins of
the 30,517 scan flops and the test enables of the 634 clock gates, with this insertion delay from
the pin:

======  ==================  ==================  =====================  =================
Corner  Scan flops (ps)     Clock gates (ps)    Setup, clk/ring (ps)   Hold, clk/ring (ps)
======  ==================  ==================  =====================  =================
SS      122.9 to 1,578.6    225.6 to 1,488.6    +4,273.9 / +4,770.9    +59.9 / +224.9
FF      61.2 to 774.1       123.9 to 741.0      +5,131.6 / +5,351.4    +20.6 / +110.0
======  ==================  ==================  =====================  =================

The setup and hold columns give the worst slack of the paths from ``scan_en`` in the shift mode.
The latest pins are those of task engine bank 0. The figures were read on layout AA (release 1.3),
on the ECO stage's extraction with the shift mode's constraints, one corner a session.

``make scan-shift`` writes the netlist of the final database and shifts a random pattern through
the chains in the simulator with both clocks at 10 ns (``scripts/scan_shift_tb.sv``). On layout
AA it printed ``scan_shift: PASS, 16 chains shift 256 bits each``, with no mismatch on any chain.
The cells have no delays in this simulation, and the shift timing rests on the static timing.

Receive pass-through
====================

The 704-bit receive bus (640 data and 64 sideband bits) enters on the west edge at ``rx_in`` and
leaves on the east edge at ``rx_out``, delayed by exactly two ``clk`` edges. The two stages have
no reset and no enable, and the delay holds in both modes and during either reset. On layout AA,
``check_rx_stages`` traced all 704 bits through two ungated ``clk`` registers with only buffers
and inverters around them, the first stage at x = 0.2 to 33.4 um and the second at x = 218.5 to
219.9 um.

Spare cells
===========

The layout holds 302 spare groups, placed after global placement on a grid of tiles with their
gate inputs tied low (``flow/spares.tcl``). On layout AA they take 471.1 um\ :sup:`2`, 2.42% of
the other cell area, and no group is more than 11.9 um from the next (``check_spares``). A group is
named ``spare_<x>_<y>`` after its place in um and contains these RVT cells:

* NAND2x1, NOR2x1, INVx1, XOR2x1, AOI22x1 and BUFx2
* AO22x1 with its own INVx1 on the select, which stands in for a MUX2 that the kit lacks
* two SDFHx1 scan flops on the nearest ungated clock leaf, in the chains, with D tied
* a TIELOx1, whose net ties the gate inputs and can serve an ECO as a tie-low net

On layout AA two groups beside the ring registers, ``spare_76_93`` and ``spare_90_93``, have
their flops on ``ring_clk``, since each spare flop hangs on the nearest ungated leaf of its clock.
On layout Z of release 1.2 one group had (``spare_79_99``), on layout T of release 1.1 three
(``spare_76_17``, ``spare_90_5`` and ``spare_90_17``), and on layout P of release 1.0 two
(``spare_76_99`` and ``spare_76_110``).

The ECO report of stepping B (``stepping_b.txt`` of the variant ``both``, made by
``flow/stepping_b.tcl`` on layout AA) lists what each change takes. Slot reserve takes no spare
cell. It moves the ``slots[0]`` input of the final OR in each of the eight ``slot_check`` copies to
the tie-low net of a nearby group (``spare_134_38``, ``spare_163_27``, ``spare_134_71``,
``spare_177_71``, ``spare_134_104``, ``spare_177_104``, ``spare_134_137`` and ``spare_177_137``).
Sticky reject takes 9 gates and one flop, 10 cells against the limit of 30.

=================  ============  ==================================================
Group              Clock         Cells taken by sticky reject
=================  ============  ==================================================
``spare_76_93``    ``ring_clk``  ``flop0`` (``reject_sticky``), ``nand2``, ``nor2``,
                                 ``aoi22``, ``inv``
``spare_76_104``   ``clk``       ``nand2``, ``nor2``, ``inv``
``spare_76_115``   ``clk``       ``nor2``, ``inv``
=================  ============  ==================================================

On layout Z the same cells came from ``spare_79_99``, ``spare_66_99`` and ``spare_79_112``, on
layout T from ``spare_90_17``, ``spare_90_5``, ``spare_90_29`` and ``spare_76_17``, and on layout P
from ``spare_76_110``, ``spare_76_99``, ``spare_76_122`` and ``spare_62_99``.

The other 299 groups are untouched, and so are the remaining cells of the three groups above. On
layout AA, 29 groups stand in the attribute column (x below 30.7 um), 126 in the dispatch column
(x 30.7 to 123.1 um, the three partly used groups among them), 48 in the bank field, 18 in the
band south of it and 18 in the band north, 15 in the gap column and 48 over the buffer table
(x above 222.6 um), counted by the places in their names.

Hand-off views
==============

``make views`` writes the views of the base layout into ``build/iser_sched/views/``, and
``make views-b`` those of stepping B (variant ``both``) into ``build/stepping_b/both/views/``
(``Makefile``, ``scripts/views.mk``). Every session extracts the routed database and reads the
wires before it reads any constraints (``flow/views.tcl``). The SDC of each mode is written in a
session of its own at SS, from the constraints of ``constraints/`` with their port drivers, so
each port budget counts from the register whose clock arrival lies nearest the mean with the
wires read, and names it as ``-reference_pin``.

``make read-views`` and ``make read-views-b`` read each set back in fresh sessions: the LEF with
each corner's Liberty as the one macro of an empty top; the netlist with its SPEF under the SDC
of each mode, at SS and at FF, where the worst setup slack and the worst hold slack must each be
at least 0; and then every clocked output of the Liberty views must be slowest at SS and fastest
at FF (``scripts/check_view_corners.py``). Both sets of layout AA were written at 714 ps from the
final databases of release run 15 and read back in run 16, and written and read back again, with
the same figures, in release run 17 (``runs/signoff.rst``).

===========================  ===============  ================================================
Files                        View             Read back on layout AA (run 16)
===========================  ===============  ================================================
``iser_sched.gds``           layout           not read back
``iser_sched.lef``           abstract         317.466 x 198.720 um, 3,212 signal pins
``iser_sched_<corner>.lib``  SS, TT and FF    5,652 timing edges each, all LEF pins found
``iser_sched.v``             netlist          122,294 instances, fill and taps left out
``iser_sched.spef``          wires            no loaded driver without parasitics
``iser_sched.sdc``           functional mode  see the table below
``iser_sched_shift.sdc``     shift mode       see the table below
===========================  ===============  ================================================

``check_view_corners`` passed on both sets, with 1,302 clocked outputs each (clock to output 663.5
to 926.1 ps at SS and 320.4 to 489.4 ps at FF, at the largest slew and load of the tables). The
stepping B set read back the same apart from 9 more nets (124,349 against 124,340) and its slack.
The LEF has the same size and signal pins as those of releases 1.1 and 1.2, and each Liberty view
has 5,652 timing edges, against 5,656 in release 1.2. The Liberty views are timed at 714 ps, and
the same views serve the 1.25 GHz part, whose SDC only sets the longer period.

Worst slack in ps of the netlist and SPEF under each SDC, as read back in run 16, beside the
sign-off of the same layouts in run 15:

=========================  ===============  ===============  ===============  ===============
Mode, corner               Base, read back  Base, sign-off   B, read back     B, sign-off
=========================  ===============  ===============  ===============  ===============
Functional, SS, setup      +16.1            +20.0            +15.2            +19.8
Functional, SS, hold       +10.9            +14.9            +10.9            +14.9
Functional, FF, setup      +142.7           +161.7           +138.1           +161.6
Functional, FF, hold       +7.4             +5.0             +6.5             +5.0
Shift, SS, setup           +410.5           +412.9           +353.9           +363.3
Shift, SS, hold            +10.9            +14.9            +10.9            +14.9
Shift, FF, setup           +556.2           +557.8           +533.3           +536.9
Shift, FF, hold            +7.4             +5.0             +6.5             +5.0
=========================  ===============  ===============  ===============  ===============

Every figure meets 0, but the read-back does not give sign-off's figures, for three reasons that
run 16 measured (``runs/signoff.rst``; ``tools/README.rst``). The SPEF is the layout tool's
extraction, and sign-off extracts afresh with OpenRCX: on the same netlist and SDC, OpenSTA gives
the base hold +10.9 ps at SS on the delivered SPEF and +14.9 ps on sign-off's, and hold at FF
+7.5 ps against +5.0 ps. The read-back's timer counts an output budget from the reference
register's early clock arrival, with credit for the clock path that the two share, where OpenSTA
takes the late arrival: ``rx_out[51]`` at FF has +142.7 ps in the read-back and +164.0 ps in
OpenSTA on the same files. And sign-off chooses its reference register at each corner, while one
SDC names the register chosen at SS: on sign-off's own extraction, that register costs the base
2.8 ps of setup at SS (+17.2 ps against +20.0 ps) and a stepping B input at FF 2.6 ps of hold
(``rx_in[121]``, +4.6 ps against +7.2 ps). Allow for these when you time the block with
``iser_sched.sdc`` at the chip top. The sign-off timing of layout AA is in runs 14 and 15 of
``runs/signoff.rst``.

What was not checked
====================

* The 1.25 GHz part was checked for setup, hold and power alone, with the period set to 800 ps
  in a copy of the constraints (``make power-period``), on layout AA: setup +106.0 ps at SS,
  hold +5.0 ps at FF, 89.05 mW (``runs/release_1_3.rst``, The 1.25 GHz part). The views are
  written at 714 ps, and the other sign-off checks ran at 714 ps only.
* No timing was run at a chip top. The block was timed alone against its port budgets, which
  hold only if your side keeps to its share.
* The SPEF holds coupling capacitance, but no crosstalk delay or noise analysis was run.
* The SRAM views are typical only, and each timing or power figure that involves a macro is an
  estimate.
* The SRAMs are the kit's placeholder macros, which have no layout. Their cells in the GDS are
  empty, and DRC and LVS cover nothing inside the 28 macros.
* Antennas were checked on the global routes only (``flow/global_route.tcl``), with a warning
  that the guides differ from the routes and a violation can be missed. The sign-off antenna
  check has nothing to judge on this kit.
* On layout AA the sign-off DRC deck ran on 128 of the die's 640 windows, and the sign-off
  command took ``scan_en`` as 0, so it did not search the crossings of the shift mode.
* The IR drop is static, with ideal sources at assumed bumps. Dynamic drop, electromigration and
  the chip's real bump map were not analysed, and no metal fill is drawn in the block.
* The Liberty views use one extraction for all three corners, while sign-off times the slow
  corner at maximum RC and the fast corner at minimum RC.
* No test patterns were generated and no fault coverage was measured. Only the shift through
  the chains was simulated.
