Power recovery for release 1.1
==============================

Release 1.0 (commit 04e48fc) was signed off at 100.8 mW on the workload run at TT, 39.2 mW of
it the specification's macro figures and 61.6 mW the standard cells. Release 1.1 must come down
to 92.0 mW with no growth of the cell area (20,100 um² at most) at the same outline, pins, macros,
clocks and targets. Each layout below was taken from synthesis to the final stage with 8 threads.
Timing is that of the ECO stage on its extracted wires (SS for setup, FF for hold). Power is the
sign-off command's ``power`` check on the routed layout (``--only power`` in an out folder of its
own), and is an estimate, since the SRAM views are typical only.

Census of release 1.0
---------------------

``scripts/power_census.py`` joins the per-instance report of the power check
(``power/instances.tsv``) with the final netlist. It traces each flop's clock pin back through
buffers and inverters to a clock gate or a port, and calls an ungated flop a holding one when
its own output comes back into its D cone within three levels of logic. It sorts the other
cells by role: clock gates, the tree (everything reached from the clock ports through buffers,
inverters and gates), inverters on a flop's QN, port, hold and repair buffers by their names,
spare cells and the rest. It fails on a missing file, a report line that does not parse, an
instance without a power row or a cell that differs between the two.

The census of the release build (a fresh clone of 04e48fc, sign-off run 5) gave:

==========================================================  =========  ==========
Class                                                       Instances  Power (mW)
==========================================================  =========  ==========
ungated flops that hold their value through a feedback mux      7,395       11.01
ungated flops loaded every cycle                                5,768       12.79
gated flops                                                    16,811        4.04
spare flops                                                       572        0.86
clock gates                                                       187        0.12
clock tree buffers                                              2,646       13.50
inverters behind a flop's QN                                   15,930        3.60
other inverters                                                11,925        4.50
port buffers                                                    2,721        3.38
hold cells and hold buffers                                     5,632        0.51
repair buffers                                                  3,144        2.22
other buffers                                                     151        0.00
spare gates                                                     2,574        0.00
macros (output pins; the figures are added apart)                  28        0.15
other logic                                                    49,446        4.92
total                                                         124,930       61.59
==========================================================  =========  ==========

An idle clocked flop costs about 1.5 uW, a gated one about 0.25 uW and a clock gate about
0.6 uW. The holding flops lay in these units (largest first):

==============================================  =====  ==========
Unit                                            Flops  Power (mW)
==============================================  =====  ==========
``u_task_engine.gen_bank[*].bank_unit``         3,402       5.114
``u_task_engine.allocator``                     2,084       3.170
``u_task_engine.responder``                       482       0.761
``u_bank_field.gen_tile[*].tile.local_pick``      245       0.407
``u_task_engine.dispatcher``                      166       0.282
``u_ring_access``                                 183       0.278
``u_task_engine.attributes``                       77       0.117
``u_task_engine.slot_returner``                    60       0.101
bank queues, CAMs, lanes and the rest             696       0.762
==============================================  =====  ==========

The 229 holding flops of ``u_ring_node`` run on ``ring_clk`` at 100 MHz and cost 0.03 mW, so
they were left alone.

Clock gating (runs Q and R)
---------------------------

Registers that update together were put behind one clock gate, whose enable is the OR of every
condition that writes one of them, the unit's reset included. Each register keeps its name,
width and next-value expression. ``make rtl-equivalence`` proves the synthesized netlist of the
changed RTL equal to the RTL of 04e48fc, register by register, with each clock gate read as the
enable of its flops, and it passed after every change. With one write condition dropped from an
enable (in a copy), it failed with exit 1 (the responder's context reset) or exit 2 (the lane
credits, with every credit flop named as differing). The workload and the other bench runs
passed unchanged after every change. ``runs/gating_task_engine.rst`` and
``runs/gating_bank_field.rst`` give the groups of each unit.

Run Q gated the buffer banks (valid flags by row of 16, each queue entry) and the tag
allocator's free map (by row of 16), 5,450 of the 7,395 flops behind 256 gates. Run R added the
rest: 1,501 flops behind 143 more gates in the responder, dispatcher, attribute table, send
return, tile pickers, ring access engine, bank queues, CAMs, lanes, doorbell intake, central
picker, sweep and event crossing.

==========================================================  =======  =======  =======  =======
Class (mW)                                                  1.0      Q        R        S
==========================================================  =======  =======  =======  =======
ungated flops that hold their value                         11.01    2.91     0.59     0.57
ungated flops loaded every cycle                            12.79    12.83    12.76    12.58
gated flops                                                 4.04     4.37     4.92     4.89
clock gates                                                 0.12     0.26     0.40     0.40
clock tree buffers                                          13.50    10.93    11.23    10.95
inverters behind a flop's QN                                3.60     3.68     3.75     3.79
other inverters                                             4.50     4.28     4.26     4.47
port buffers                                                3.38     3.28     3.18     3.25
hold cells and hold buffers                                 0.51     0.43     0.54     0.48
repair buffers                                              2.22     2.11     2.24     1.90
other logic, spares and macro pins                          5.92     6.24     6.34     6.28
standard cells                                              61.59    51.34    50.22    49.56
power check, with the macro figures                         100.8    90.544   89.425   88.764
==========================================================  =======  =======  =======  =======

Most of the gain came in run Q, from the buffer banks and the free map, which hold their value
on nearly every cycle. The tree's power fell by 2.6 mW there, because a leaf behind a closed gate
no longer switches. Run R gained 1.1 mW more: its 143 gates each cover fewer flops, the gates
open more often, and the tree grew by 260 buffers for the new gated nets.

==============================  ==========  ==========  ==========  ==========
Figure                          1.0 (P)     Q           R           S
==============================  ==========  ==========  ==========  ==========
synthesized cells               100,981     98,950      98,395      98,395
clock gates                     187         491         634         634
WNS at SS (ps)                  +51.0       +47.8       +28.9       +38.7
hold at FF (ps)                 +5.1        +5.0        +5.1        +4.5
global route overflow (edges)   61          52          55          58
router DRC                      0           0           0           0
cell area (um²)                 20,076.0    n/a         20,052.9    19,922.7
==============================  ==========  ==========  ==========  ==========

The cell area is that of the ECO stage's database without taps and fill, as
``check_utilization`` counts it.

Run S differs from R only in how the gated arrays are declared. The sign-off RTL check read the
queues, credits, keys and outcomes that R writes one entry per gated process as 17 memories with
one write clock per entry, which its reader cannot map, and stopped with an error
(``these cells are in no Liberty file and no [[macro]]: $mem_v2``). The same registers declared
as packed arrays are plain flops there. Synthesis gives the same cell count, the proof against
04e48fc still passes, and on S the checks ``size``, ``equiv``, ``rtl``, ``structure`` and
``crossings`` pass. The layout differs from R in placement alone, which accounts for the 0.7 mW
and the changed slack.

Ports and clock tree (run T)
----------------------------

Run T takes the RTL of run S with the flow changes recorded in ``runs/flow_power.rst``: a port
gets a buffer only where it needs one (outputs whose inverter stands within 20 um of the pin drive
it alone, and inputs take the hold delay cell in front of their register as their buffer), the
clock gates that stand apart from their flops are moved onto them before the tree is built and
every gate is fixed once it is, and the tree's leaves aim at 60 ps at SS instead of the
libraries' 37.5 ps. ``scripts/check_clock_gates.tcl`` (in ``make check-layout``) now holds every
gate within the spread of its flops. It failed on run S's flow with gates up to 72 um from their
flops, and passes on run T with 634 of 634.

The first build of run T failed the project's routed check on hold by 0.6 ps, at input ports whose
only cell before the register is now the hold delay cell:

.. code-block:: text

   FAIL  func_slack               setup 26.6 ps, hold -0.6 ps, not pending: func_hold

   Startpoint: desc_tdata[109] (input port clocked by clk)
   Endpoint: u_task_engine.dispatcher.desc_base[45]$_DFF_P_
    201.8  201.8   clock network delay (propagated)
     42.6  251.2 v hold21219/Y (HB3xp67_ASAP7_75t_R)
    239.3  239.3   clock network delay (propagated)
            -0.6   slack (VIOLATED)

The ECO stage had reported +5.1 ps. It reads the constraints before it extracts the routes, and
the port budgets count from the register at the mean clock arrival, which the constraints pick
when they are read. On the wire estimates that register differs from the one that the routed check
and sign-off pick on the extracted wires, and the inputs' hold read about 6 ps better. Release
1.0 hid this behind the input buffers. The ECO stage now reads the constraints again after each
extraction. It then saw -4.0 ps before its repair, added 131 hold cells, and the routed check
gives +5.1 ps in both modes.

==========================================================  =======  =======
Class (mW)                                                  S        T
==========================================================  =======  =======
ungated flops that hold their value                         0.57     0.57
ungated flops loaded every cycle                            12.58    12.60
gated flops and clock gates                                 5.29     5.32
clock tree buffers                                          10.95    11.09
inverters behind a flop's QN                                3.79     3.80
other inverters                                             4.47     4.71
port buffers                                                3.25     1.41
hold cells and hold buffers                                 0.48     0.59
repair buffers                                              1.90     2.52
other logic, spares and macro pins                          6.28     6.25
standard cells                                              49.56    48.87
power check, with the macro figures                         88.764   88.060
==========================================================  =======  =======

==============================  ==========  ==========
Figure                          S           T
==============================  ==========  ==========
WNS at SS (ps)                  +38.7       +26.6
hold at FF (ps)                 +4.5        +5.1
global route overflow (edges)   58          71
router DRC                      0           0
tree buffers and inverters      3,158       2,490
port buffers                    2,724       771
hold cells and hold buffers     6,097       6,296
cell area (um²)                 19,922.7    19,771.7
==============================  ==========  ==========

On the full RTL the flow changes gained less than on run Q's RTL, where they were developed
(0.7 mW against 1.9 mW). The port buffers fell by 1.8 mW, but repair added 0.6 mW of buffers and
0.2 mW of inverters on the wires that the buffers had driven, and the tree, with a fifth fewer
buffers, drew as much as before. Why the tree did not gain was read afterwards from the same two
per-instance reports (run S's power check and sign-off run 7's), splitting the tree's buffers by
the net that the tree builder names in each buffer's name, since it names each buffer after the
root of its tree:

==========================================  ==============  ==============
Tree part (buffers, mW)                     S               T
==========================================  ==============  ==============
below a clock gate                          2,184, 1.754    1,520, 1.558
on ``clk``, inner levels                    135, 1.692      393, 1.750
on ``clk``, leaves                          798, 6.608      535, 6.869
on ``ring_clk``                             13, 0.019       14, 0.019
all (this split)                            3,130, 10.074   2,462, 10.197
==========================================  ==============  ==============

The parts below the gates, which the gates on their flops shortened, drew 0.2 mW less. The ungated
tree on ``clk``, which switches on every cycle and draws four fifths of the tree's power, drew
0.3 mW more: at the 60 ps aim its leaves are fewer and larger (mostly BUFx8 where S had BUFx4), and
their switching power, which counts the wires and pins that they drive, rose from 4.00 to 4.18
mW, while the inner levels took three times as many buffers. With a third fewer leaves, each
drives more sinks over longer wires, which is the likely cause; the wire lengths were not
measured, and no tree was built at another aim to test it. The clock gate check, which failed on
run S, passes on run T. Run T is the layout of the whole sign-off runs of release 1.1.

Outline
-------

The first layout of run Q was sized by the floorplan from the synthesized area, as at RTL
freeze. The smaller netlist made the core 316.386 um wide instead of 317.466, the regfiles moved
1.08 um west, and the router left 262 violations in a line at x = 156.5 um, on the M4 pins of the
regfiles and the supply straps beside them (``DRT-9910``, 243 of them on M4). The outline is now
a setting of its own (``core_width`` and ``core_height`` in ``flow/settings.tcl``), kept from RTL
freeze, and the floorplan only reports the utilization that the netlist gives. Rerun on the fixed
outline, run Q routed with no violation. ``check_utilization`` now holds the outline and reports
the utilization of the placed design, which may fall below the 58% of RTL freeze: it failed on
the shrunk database (core 316.386 x 198.720 um) and passes on run R at 57.7%.

Synthesis warnings
------------------

Synthesis warned that the reads of the queue heads of ``buffer_bank``, ``response`` and
``send_return`` (6, 3 and 3 entries) and of the five dispatch slots can pass the end of their
arrays. Every one of these pointers wraps at its last entry, so the upper codes never occur. The
three queues were changed for gating, and their heads are now read through a mux of the entries
alone, with the unused codes mapped to the entries that release 1.0's netlist read there, so that
the proof against 1.0 still pairs every register. The warnings of the three are gone. The
dispatch slots keep their reads and their 12 warnings: the same rewrite of the head slot changed
how synthesis split the enables of ``wreq_tvalid`` and the request flags, and the proof against
1.0 then had no answer (exit 2), so the read was put back.

Scan swap constraints
---------------------

The scan swap stage rebuilds every flop under its own name, which drops the crossing constraints
that name those flops (``set_max_delay`` and the hold ``set_false_path`` of
``constraints/crossings.tcl``, reported as ``STA-3294``). No timing step runs in that stage, and
every later stage reads the constraints again, but the stage now also reads them after the swap,
so that its own database is timed with the exceptions in place.

Complementary registers
-----------------------

A register that holds its complement would take the inverter behind its QN away. Synthesis was
run once without the same-polarity rule. The netlist was the same (98,752 cells, 22,284
inverters), because the register policy that keeps every register under its own name also keeps
its polarity. Only the free policy may store a complement, and that policy drops and joins
registers, which the sign-off command's RTL check cannot follow (the reason the policy was set at
RTL freeze). The change was therefore not kept.
