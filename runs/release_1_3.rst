Release 1.3
===========

Release 1.3 mends two faults at the ports of release 1.2 and times two things that release 1.2
left untimed or checked at the wrong period. The outline, macros, pins, clocks, interface and
cycle timing are those of release 1.2, and the block is closed at 714 ps again. Every layout below
was built from synthesis to the final stage with 6 threads.

Connection numbers modulo ``CONNECTIONS``
-----------------------------------------

Dispatch wrote the descriptor's 11-bit connection into the buffer entry, and the check pipeline
and the retire read compared all 11 bits with the check's or the response's number. A descriptor
that named N + 1,024 for a task fetched as N therefore got every check of the task rejected with
reason 3, and its retire refused with outcome 2, so the tag leaked. The entry now holds the
number modulo ``CONNECTIONS``, and both compares reduce the other side first, in the stage where
the number is first registered (``connection_index`` in ``iser_pkg``). At 1,024 connections the
reduction drops bit 10 and nothing else. The task completion keeps the number as received.

Every unit that stores, compares or places a connection number was read for the other sizes that
the specification allows. The attribute table took its macro and word from bit slices, which are
wrong with 5, 6 or 7 macros, and now divides by ``ATTR_MACROS``. The banks and lanes already
placed a number by ``% BANKS`` and ``/ BANKS``, which gives the right bank and word at every size
because ``CONNECTIONS`` is 128 x ``BANKS``.

A directed test outside the repository, built at 1,024, 1,280, 1,536, 1,792 and 2,048
connections, gave verdict 0x0011 and outcome 0 on the new RTL at every size, and 0x0016 and
outcome 2 on release 1.2's. Synthesis of those sizes met the clock at 1,280, 1,536 and 2,048 (1 to
3 ps), and missed it by 28 ps at 1,792 on a 48-bit length adder of the check pipeline that the
change does not touch. Only 1,024 is built and signed off.

Class alternation in a tile
---------------------------

A granted tile withdrew both of its offers, and its one search took the classes in turn on a
free-running phase, so after each grant the class searched first came back one cycle before the
other, and the central picker, free again, took it. With all eligible connections in one tile the
same class won every pick (750 picks against none in 3,000 cycles). A grant now withdraws only
the offer of its own class and makes that class the next one searched, from the granted word. The
other class keeps its offer, so a tile that holds both classes is picked every two cycles with
the classes in turn, and a tile never loses its turn in a class's round robin. The other class's
offer is dropped as well when a class change has put the granted connection into it (the
``held_crossed`` flag and the ``taken`` compare), which a harness around ``bank_field`` showed
to be needed: without those, 5 to 285 grants of busy connections per seed.

The wait of an eligible connection is bounded by n x B picks of its class, where n counts the
eligible connections of its class in its tile and B the tiles that offer the class
(``doc/spec.rst``, Central picker). The harness, with 2 to 8 tiles, uneven mixes and random
eligibility, saw a longest wait of 287 cycles against 1,932 before.

Tests
-----

The testbench gained a directed case in the errors run, aliased connection numbers in a quarter
of the random runs' traffic, and two busy-tile cases in the bank run, judged by class turns and
by each connection's wait against the bound. A granted tile may now skip only its granted class,
for 3 edges. On the RTL of release 1.2 and on the new RTL:

==============  ==========================================================  ===========
Run             Release 1.2 RTL                                             New RTL
==============  ==========================================================  ===========
errors          verdict 0836, expected 0831; completion outcome 2           BENCH PASS
random, seed 1  reason 3 verdicts and outcome 2 completions                 BENCH PASS
random, seed 2  reason 3 verdicts and outcome 2 completions                 BENCH PASS
bank            one tile 60 and 36 picks; waits of 155 class picks (24)     BENCH PASS
reset_core      a pick passes over a tile granted in the other class        BENCH PASS
==============  ==========================================================  ===========

The other seven runs pass on both. The twelve runs take 26.8 s together at 714 ps, and reach
98.86% of the lines and 97.25% of the branches.

``scan_en`` in the shift mode
-----------------------------

The shift mode held ``scan_en`` at 1 by case analysis and the functional mode at 0, so no path
started at it, and the transitions at 30,517 SE pins and 634 clock gate enables were timed in
neither mode. The shift mode now leaves it free with the 4 ns scan budget against ``clk`` and
``ring_clk``. Hold from the ``ring_clk`` reference to ``clk`` registers is cut, since it would
ask the tree for the gap between the two clocks' mean arrivals, and setup stays timed on both
pairings. The crossing bounds of ``constraints/crossings.tcl`` covered whole receiving registers
and so caught ``scan_en`` into their SE pins, and now end at the data pins. The layout flow keeps
setup from ``scan_en`` out and times its hold, which does not depend on the period.

On layout AA, read on the ECO stage's extraction with the shift constraints, one corner a
session, ``scan_en`` meets setup by 4,273.9 ps and hold by 59.9 ps at SS, and setup by 5,131.6 ps
and hold by 20.6 ps at FF (the insertion delays are in ``doc/integration.rst``, Scan). Sign-off's
slack check passed in both modes on this layout, with 31,151 endpoints from ``scan_en`` in the
shift mode.

The four-state reset check
--------------------------

``scripts/xprop/xprop_tb.sv`` ran at 800 ps. It now takes both clock periods from
``design.json``, so it runs at 714 ps, and ``make xprop`` and ``make stepping-b-xprop`` passed
seeds 1 to 4 there. With the 48-cycle core hold cut to one cycle in a copy, every seed failed
("no ring reply for address 00001").

Layout AA
---------

Layout AA is release 1.2's flow, constraints aside, on the new netlist. The pins come from
``flow/pin_placement.tcl`` as before, and the floorplan's PINS section is the same as release
1.2's, byte for byte (both floorplans built here). Against layout Z:

==============================  ==========  ==========
Figure                          Z           AA
==============================  ==========  ==========
WNS, census (ps)                +4.0        +20.3
Endpoints below +20 ps          6           0
Hold, ECO stage (ps)            +5.8        +7.4
Hold buffers added in the ECO   1,823       934
Overflow, global route          35 edges    53 edges
Sign-off setup, SS (ps)         +22.8       +20.0
Sign-off hold, FF (ps)          +4.9        +5.0
Power, workload, TT             94.13 mW    94.88 mW
Cells                           19,881 um²  19,912 um²
IR drop, VDD and VSS            1.60%,      1.54%,
                                1.58%       1.47%
Clock-pin slew at TT            38.6 ps     43.3 ps
Port registers from the mean    25.3 ps     29.6 ps
SLVT share                      6.3%        6.5%
Placed standard cells           121,706     122,266
Scan flops                      30,534      30,517
Spare groups                    280         302
==============================  ==========  ==========

The sign-off figures of layout AA are those of its whole run with the record (run 14 of
``runs/signoff.rst``), and layout Z's those of run 10. The worst setup path is now
``task_cpl_tready`` into the responder's ``done[14]``, and the worst hold path at FF a scan path
into a buffer bank's ``slot_conn[0]``. Stepping B on layout AA takes 0 and 9
spare gates and one spare flop (``spare_76_93_flop0``, on ``ring_clk``), as on layout Z, its three
variants are proved equal to their patched RTL, and no layer below M1 differs from the base's
GDS.

Both revisions passed the release bars in run 15 of ``runs/signoff.rst``, ``make signoff
SIGNOFF_ARGS=--release`` from a fresh clone of commit bfad91c, which rebuilt layout AA
identically and gave SIGNOFF PASS on the base (29 checks) and stepping B (30 checks) with run
14's figures.

The hand-off views of release 1.3 are those that commit c137322 writes from layout AA and its
stepping B: the SDC of each mode is written with the extracted wires read, and the read-back judges
setup and hold at SS and FF (run 16 of ``runs/signoff.rst``; ``doc/integration.rst``, Hand-off
views). Run 17 rebuilt layout AA identically from a fresh clone of c137322 and passed the release
bars again on both revisions, with run 14's figures.

The 1.25 GHz part
-----------------

``make power-period`` and ``make power-period PERIOD_CHECKS=slack`` ran in the build folder of
run 14 (layout AA, built from commit b32c5aa), each the sign-off command's power or slack check
alone on a copy of the sources and constraints with the core period set to 800 ps. The power
check passed at 89.05 mW on the workload at TT (the macros 39.34 mW, the clock tree 11.64 mW),
against release 1.1's limit of 92.0 mW for that part and layout Z's 88.4 mW. The slack check
passed its 36 items: setup +106.0 ps at SS on the same path as at 714 ps (``task_cpl_tready``
into the responder's ``done[14]``), which gains exactly the 86 ps, and hold +5.0 ps at FF on the
same scan path.

What was not done
-----------------

* Stepping B was not timed, nor its power taken, at 800 ps; the two checks above ran on the base.
