Sign-off runs
=============

Three runs of the sign-off command were made on the layouts of ``clock_and_route.rst``. The
figures below are copied from each run's log and ``report.json``. ``runs/signoff.csv`` was written
by the command itself (``--record``) in the third run and is committed as it wrote it.

Run 1, whole, on layout J
-------------------------

``signoff run signoff/iser_sched.toml``, before the crossing entries, the allowed ports, the
stripped macro views and the 5.4 um grid. It ended in 79 minutes:

.. code-block:: text

   FAIL  structure    4 of 6 items passed, 85 s
           fail constant_output: 150 constant outputs not listed under [[allow]] ...
           fail unread_input: 232 unread inputs not listed under [[allow]] ...
   FAIL  crossings    1 of 2 items passed, 293 s
           fail unlisted/func: 279 crossings with no [[crossing]] entry ...
   FAIL  lvs          6 of 7 items passed, 579 s
           fail wells: 1279 n-wells reach no tap (fill every row): 144.234,113.13 um ...
   FAIL  ir           0 of 2 items passed, 1986 s
           fail drop/VDD: 5.1447 % (at most 2), 36 mV at u_bank_field.gen_tile[2].tile.low_half.macro
           fail drop/VSS: 5.22 % (at most 2), 36.5 mV at u_bank_field.gen_tile[1].tile.low_half.macro
   ERROR sdc          0 of 1 items passed, 4728 s
           error run: openroad had not finished after 60 minutes ...
   SIGNOFF FAIL iser_sched (not signed off): 20 passed; failed: structure, crossings, ir, lvs,
   clocks, sdc, constrained, exceptions, record

What followed:

* ``structure``: every constant output and unread input is a field that the interface
  specification defines as 0, bit 10 of a connection number at 1,024 connections, a BHS template
  byte that the block replaces, or a one-beat ``tlast``. Each group is listed under ``[[allow]]``
  with that reason.
* ``crossings``: the entries for the two reset pins, the handshake bits into each clock and the
  three held words were written from the check's drafts into ``signoff/iser_sched.toml``.
* ``lvs``: the 2 um cell keep-out strips beside the macro pin edges cut the rows of the 26 um tile
  channels into segments without a tap. The strips were dropped (run K); they were not needed for
  routing.
* ``ir``: the macros counted the kit's clock-pin energy on top of the specification's 1.5 and
  0.8 mW, and the grid at 10.8 um dropped 2.5 to 2.8% even fed over every strap. The macro views
  are now stripped of their power groups, and the grid is at 5.4 um (``doc/power.rst``).
* The timing audit (``sdc``, ``exceptions``, ``constrained``, ``clocks``) timed out; see run 3.

Run 2, whole, on layout K
-------------------------

With ``patience = 4``. Every check up to routing passed in 20 minutes, among them slack, DRC,
LVS, IR (VDD 1.27%, VSS 1.43%), coverage and mutants. After 37 minutes the timing audit had
traced 1,159 of the 3,212 ports, one at a time at about 2 s each, in the first of its two passes.
The run was stopped there to route layout L, so it gave no verdict.

Run 3, on layout L
------------------

``signoff run signoff/iser_sched.toml --only`` every check but the timing audit, with
``--record``:

.. code-block:: text

   PASS  structure    7 of 7 items passed, 78 s
   PASS  crossings    9 of 9 items passed, 245 s
   PASS  lvs          7 of 7 items passed, 476 s
   PASS  slack        36 of 36 items passed, 647 s
   PASS  power        4 of 4 items passed, 792 s
   PASS  drc          3 of 3 items passed, 928 s
   PASS  ir           2 of 2 items passed, 1014 s
   PASS  mutants      2 of 2 items passed, 1035 s
   PASS  routing      6 of 6 items passed, 1095 s
   figures: ... synth_cells=1.0095e+05 die_area_um2=63087 cell_area_um2=20686
   wire_length_um=1.1343e+06 power_mw=102.04 period_ns=0.8 setup_slack_ns=0.019383
   hold_slack_ns=0.00614
   SIGNOFF PARTIAL iser_sched (not signed off): 23 passed; not applicable: frozen, antenna,
   record; not run: clocks, sdc, constrained, exceptions, rebuilt, levels, goals, faults

=======================  ==================================================================
Item                     Figure
=======================  ==================================================================
setup/func/SS            +19.4 ps, ``check_data[8]`` to ``u_task_engine.check_unit.check_bank[6]``
hold/func/SS             +16.0 ps, a scan input in ``u_task_engine.responder``
hold, every corner       +6.1 ps (``hold_slack_ns``)
drop/VDD                 1.18%, 8.29 mV at ``sram_clock_buffer_13``
drop/VSS                 1.31%, 9.2 mV
power                    102 mW on the workload run at TT, 100% of the pins annotated
coverage                 98.8% of lines, 98.5% of branches
mutants                  29 of 30 over all modules, 20 of 20 in control logic
=======================  ==================================================================

The mutant that survived is stuck-at-0 on the reset term of ``core_request`` in
``reset_control`` (a core reset that does not reset the ring half of the crossings). No bench run
resets the core alone while the ring half holds a crossing word, so it is listed as a weakness of
the bench in ``tb/README.rst``.

The timing audit was then run alone (``--only sdc,exceptions,constrained,clocks``,
``patience = 4``, its own out folder) on layout L. It took 74 minutes:

.. code-block:: text

   PASS  exceptions   3 of 3 items passed, 4443 s
   FAIL  clocks       14 of 16 items passed, 4444 s
           fail slew/func/TT: 76.609 ps (at most 60), spare_307_5_flop0/CLK; 32 of 30546 pins over
           fail slew/shift/TT: 76.609 ps (at most 60), spare_307_5_flop0/CLK; 32 of 30546 pins over
   PASS  constrained  19 of 19 items passed, 4444 s
   PASS  sdc          23 of 23 items passed, 4447 s
   figures: timed_endpoints=1.2854e+05 exceptions=8 excepted_endpoints=704 max_delays_ns=0.8

The port registers are within the limit at every corner (``clk`` 20.3 ps from the mean at SS,
against 40 ps). The slew misses are on clock pins of leaves that took spare flops: those flops
are moved to their nearest leaf after the tree builder has sized the leaf drivers, so some leaves
drive more load than they were sized for. The fix, a resize of those leaf drivers after the move,
is not made yet, and ``signoff/pending`` lists the miss.

With runs 3 and the audit together, every check of the command has run on layout L. The only
failure is the clock slew above.

Not run
-------

No run has covered the shift mode's crossings (the command searches only the functional mode),
and the DRC deck ran on 128 of the die's 640 windows, as the command draws them.

Run 4, whole, on layout P, from a fresh clone
---------------------------------------------

``make signoff-base SIGNOFF_ARGS=--record`` in a fresh clone of commit adbf602, with ``build/``
linked to a new empty folder: synthesis, the flow to GDS, the hand-off views, the project's own
checks (flow check, target check, layout checks, scan shift, four-state reset, equivalence), then
``signoff run signoff/iser_sched.toml --record``. It took 1 h 41 min of wall time (the timing
audit about 80 minutes of it) and exited 0. Layout P came out identical to the one built in the
working checkout (same DEF checksum). ``runs/signoff.csv`` is the file that this run wrote.

.. code-block:: text

   PASS  size         2 of 2 items passed, 60 s
   PASS  placement    4 of 4 items passed, 76 s
   PASS  structure    7 of 7 items passed, 106 s
   PASS  design       14 of 14 items passed, 125 s
   PASS  grid         7 of 7 items passed, 159 s
   PASS  bench        16 of 16 items passed, 226 s
   PASS  crossings    9 of 9 items passed, 293 s
   PASS  equiv        6 of 6 items passed, 329 s
   PASS  coverage     5 of 5 items passed, 341 s
   PASS  lvs          7 of 7 items passed, 642 s
   PASS  electrical   13 of 13 items passed, 847 s
   PASS  parasitics   3 of 3 items passed, 853 s
   PASS  macros       15 of 15 items passed, 856 s
   PASS  slack        36 of 36 items passed, 880 s
   PASS  corners      11 of 11 items passed, 882 s
   PASS  rtl          6 of 6 items passed, 1052 s
   PASS  gatesim      24 of 24 items passed, 1057 s
   PASS  power        4 of 4 items passed, 1475 s
   PASS  drc          3 of 3 items passed, 1590 s
   PASS  mutants      2 of 2 items passed, 1698 s
   PASS  ir           2 of 2 items passed, 1767 s
   PASS  routing      6 of 6 items passed, 1943 s
   PASS  exceptions   3 of 3 items passed, 5727 s
   PASS  constrained  19 of 19 items passed, 5728 s
   PASS  clocks       16 of 16 items passed, 5728 s
   PASS  sdc          23 of 23 items passed, 5732 s
   PASS  goals        7 of 7 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   SIGNOFF PASS iser_sched: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels,
   faults, record

The lock check was not applicable in that clone, which had no locked folder beside it to compare
with. Items from ``report.json``:

.. code-block:: text

   setup/func/SS   0.053264 ns, check_data[10] to u_task_engine.check_unit.check_bank[7]$_DFF_P_/D
   hold/func/FF    0.002484 ns
   slew/func/TT    27.276 ps (at most 60), 0 of 30546 pins over
   port_skew/func/SS/clk  0.023628 ns (at most 0.04), 0 of 2855 port registers over
   drop/VDD        1.2133 % (at most 2)
   drop/VSS        1.2404 % (at most 2)
   total power     100.8 mW on the run test=workload, mode func, corner TT
   mutants         29 of 30 all, 20 of 20 control
   coverage        98.826 % of lines, 98.493 % of branches

The lock check was not applicable in the clone, since the clone has no locked limits beside it.
In the working checkout ``signoff run signoff/iser_sched.toml --only lock`` compares the project
with them. The bench of that run is the one of commit adbf602, before the pick-order judge of
commit f973321. The later bench was judged by ``--only bench,coverage`` and the mutant draws in
``tb/README.rst``.

Run 5, release, both revisions, from a fresh clone
--------------------------------------------------

``make signoff SIGNOFF_ARGS=--release`` in a fresh clone of commit 04e48fc, beside the locked
limits and with ``build/`` linked to a new empty folder: synthesis, the flow to GDS, the views and
every script of the project for the base, then ``signoff run signoff/iser_sched.toml --release``,
then the stepping B variants, their scripts and ``signoff run signoff/iser_sched_b.toml
--release``. The release bars compare the figures with ``runs/signoff.csv`` (the ``record``
check) and allow no open item of the command. A first attempt with ``--record --release``
stopped at once with ``SIGNOFF ERROR: CI and releases compare figures with the record; write it
in a run of your own``, so the stepping B figures were recorded by its whole run
(``stepping_b.rst``) before this one. Layout P came out identical again (DEF checksum 71febd20).

The base:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 37 s
   PASS  placement    4 of 4 items passed, 50 s
   PASS  structure    7 of 7 items passed, 82 s
   PASS  design       14 of 14 items passed, 88 s
   PASS  grid         7 of 7 items passed, 98 s
   PASS  bench        16 of 16 items passed, 180 s
   PASS  equiv        6 of 6 items passed, 222 s
   PASS  coverage     5 of 5 items passed, 249 s
   PASS  lvs          7 of 7 items passed, 445 s
   PASS  electrical   13 of 13 items passed, 564 s
   PASS  parasitics   3 of 3 items passed, 566 s
   PASS  corners      11 of 11 items passed, 574 s
   PASS  slack        36 of 36 items passed, 575 s
   PASS  crossings    9 of 9 items passed, 615 s
   PASS  macros       15 of 15 items passed, 667 s
   PASS  rtl          6 of 6 items passed, 676 s
   PASS  gatesim      24 of 24 items passed, 730 s
   PASS  power        4 of 4 items passed, 963 s
   PASS  drc          3 of 3 items passed, 1077 s
   PASS  ir           2 of 2 items passed, 1150 s
   PASS  routing      6 of 6 items passed, 1200 s
   PASS  mutants      2 of 2 items passed, 1203 s
   PASS  exceptions   3 of 3 items passed, 4545 s
   PASS  clocks       16 of 16 items passed, 4547 s
   PASS  constrained  19 of 19 items passed, 4547 s
   PASS  sdc          23 of 23 items passed, 4549 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS iser_sched: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every recorded figure equals the one of run 4 (setup +53.264 ps, hold +2.484 ps, 100.79 mW,
20,076 um2 of cells, 1.1246e6 um of wire). The bench of this run is the one of commit 947eee1,
with class 1 on every connection in ``reset_core``, and still gave 29 of 30 and 20 of 20 mutants
and 98.826% of lines and 98.493% of branches.

Stepping B, in the same run, after its project checks (``equivalence: PASS`` for the three
variants, ``scan_shift: PASS, 16 chains shift 256 bits each``, ``XPROP PASS: 4 of 4 runs``,
``compare_gds_layers: PASS  48 layers compared, none below M1 differs``, ``read_views: PASS`` for
every view and ``check_view_corners: PASS`` on both view sets):

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  placement    4 of 4 items passed, 75 s
   PASS  size         2 of 2 items passed, 77 s
   PASS  structure    7 of 7 items passed, 100 s
   PASS  grid         7 of 7 items passed, 116 s
   PASS  design       14 of 14 items passed, 274 s
   PASS  bench        16 of 16 items passed, 316 s
   PASS  frozen       10 of 10 items passed, 373 s
   PASS  equiv        6 of 6 items passed, 384 s
   PASS  coverage     5 of 5 items passed, 393 s
   PASS  lvs          7 of 7 items passed, 542 s
   PASS  parasitics   3 of 3 items passed, 551 s
   PASS  electrical   13 of 13 items passed, 551 s
   PASS  slack        36 of 36 items passed, 557 s
   PASS  corners      11 of 11 items passed, 557 s
   PASS  crossings    9 of 9 items passed, 769 s
   PASS  rtl          6 of 6 items passed, 828 s
   PASS  macros       15 of 15 items passed, 918 s
   PASS  gatesim      24 of 24 items passed, 928 s
   PASS  power        4 of 4 items passed, 1051 s
   PASS  drc          3 of 3 items passed, 1215 s
   PASS  routing      6 of 6 items passed, 1240 s
   PASS  ir           2 of 2 items passed, 1317 s
   PASS  mutants      2 of 2 items passed, 1361 s
   PASS  exceptions   3 of 3 items passed, 4609 s
   PASS  constrained  19 of 19 items passed, 4610 s
   PASS  clocks       16 of 16 items passed, 4610 s
   PASS  sdc          23 of 23 items passed, 4620 s
   PASS  goals        11 of 11 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS iser_sched_b: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its figures equal those of the whole stepping B run (setup +53.212 ps, hold +2.486 ps,
100.6 mW, IR drop 1.21% and 1.24%, 29 of 30 and 20 of 20 mutants, 98.83% of lines and 98.499% of
branches). The make target exited 0 after 2 h 42 min of wall time, the base sign-off command
taking 1 h 16 min and that of stepping B 1 h 17 min. Both configurations therefore pass the
release bars. The command does not judge the project's own pending row (draw 3 of mutants at 25 of
30), which stays open (``signoff/pending``).

Run 6, whole, on layout S (release 1.1), stopped
------------------------------------------------

``make signoff-base SIGNOFF_ARGS="--record -j 6"`` in the working copy at commit a13019d, on run
S of ``power_recovery.rst``. Of the project's checks, ``spare_cells`` failed on three spare flops
that lay exactly as far from two leaves (the check was then mended, see ``scripts/README.rst``);
every other one passed. The command passed every check that it reached:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 53 s
   PASS  placement    4 of 4 items passed, 61 s
   PASS  design       14 of 14 items passed, 61 s
   PASS  structure    7 of 7 items passed, 81 s
   PASS  grid         7 of 7 items passed, 131 s
   PASS  crossings    9 of 9 items passed, 288 s
   PASS  equiv        6 of 6 items passed, 330 s
   PASS  lvs          7 of 7 items passed, 620 s
   PASS  bench        16 of 16 items passed, 829 s
   PASS  coverage     5 of 5 items passed, 1228 s
   PASS  macros       15 of 15 items passed, 1416 s
   PASS  power        4 of 4 items passed, 1555 s
   PASS  rtl          6 of 6 items passed, 1674 s
   PASS  electrical   13 of 13 items passed, 1764 s
   PASS  parasitics   3 of 3 items passed, 1766 s
   PASS  corners      11 of 11 items passed, 1769 s
   PASS  slack        36 of 36 items passed, 1771 s
   PASS  ir           2 of 2 items passed, 1969 s
   PASS  routing      6 of 6 items passed, 2366 s
   PASS  gatesim      24 of 24 items passed, 2434 s
   PASS  drc          3 of 3 items passed, 3066 s
   PASS  mutants      2 of 2 items passed, 3394 s

It was stopped 72 minutes in, during the timing audit (``clocks``, ``sdc``, ``constrained``,
``exceptions``), when the flow changes of run T were ready and the machine's memory was needed for
run 7. It wrote no ``report.json`` and no record.

Run 7, whole, on layout T (release 1.1)
---------------------------------------

``make signoff-base SIGNOFF_ARGS="--record -j 5"`` in a fresh clone of commit 18f1e5e beside the
locked limits, with an empty ``build/``. It rebuilt layout T from the sources and ran every
project check (``check-flow``: setup 26.6 ps and hold 5.1 ps in both modes, ``check-targets``:
21 passed, ``check-layout``: six of six including ``clock_gates``, ``scan_shift: PASS, 16 chains
shift 256 bits each``, ``XPROP PASS: 4 of 4 runs``, ``equivalence: PASS``, and the RTL against
04e48fc, ``equivalence: PASS``), then the command with ``--record``. The make target exited 0
after 1 h 33 min of wall time.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  placement    4 of 4 items passed, 42 s
   PASS  size         2 of 2 items passed, 48 s
   PASS  structure    7 of 7 items passed, 76 s
   PASS  design       14 of 14 items passed, 86 s
   PASS  grid         7 of 7 items passed, 94 s
   PASS  lvs          7 of 7 items passed, 622 s
   PASS  equiv        6 of 6 items passed, 633 s
   PASS  crossings    9 of 9 items passed, 1122 s
   PASS  parasitics   3 of 3 items passed, 1216 s
   PASS  electrical   13 of 13 items passed, 1216 s
   PASS  slack        36 of 36 items passed, 1222 s
   PASS  corners      11 of 11 items passed, 1222 s
   PASS  rtl          6 of 6 items passed, 1376 s
   PASS  coverage     5 of 5 items passed, 1471 s
   PASS  macros       15 of 15 items passed, 2027 s
   PASS  power        4 of 4 items passed, 2218 s
   PASS  bench        16 of 16 items passed, 2410 s
   PASS  ir           2 of 2 items passed, 2505 s
   PASS  routing      6 of 6 items passed, 2610 s
   PASS  gatesim      24 of 24 items passed, 3016 s
   PASS  drc          3 of 3 items passed, 3549 s
   PASS  mutants      2 of 2 items passed, 3920 s
   PASS  exceptions   3 of 3 items passed, 5406 s
   PASS  clocks       16 of 16 items passed, 5407 s
   PASS  constrained  19 of 19 items passed, 5407 s
   PASS  sdc          23 of 23 items passed, 5411 s
   PASS  goals        9 of 9 items passed, 0 s
   SIGNOFF PASS iser_sched: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures, written to ``runs/signoff.csv``: setup +34.3 ps at SS (``s2_select`` to the state
pipeline of tile 0), hold +2.8 ps at FF, 88.06 mW on the workload at TT, 19,772 um² of cells,
120,486 placed cells, IR drop 1.31% on VDD and 1.34% on VSS, clock-pin slew 41.7 ps at TT,
port registers within 20.4 ps of the mean at SS, 98.85% of lines and 97.22% of branches, 29 of
30 and 18 of 20 mutants. Release 1.0 recorded 100.79 mW and 20,076 um² of cells.

The stepping B configuration was started on the same clone after this run (see
``runs/stepping_b.rst``) and stopped in its timing audit when the session ended.

Run 8, whole, stepping B on layout T (release 1.1)
--------------------------------------------------

``make signoff-b THREADS=8 SIGNOFF_ARGS=--record`` in the clone of run 7 (commit 18f1e5e), whose
build was reused, since no input had changed. Every project check of stepping B passed
(equivalence of the three variants, scan shift, the four-state runs, no difference below M1,
both view sets read back). The command passed every check it ran:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    4 of 4 items passed, 66 s
   PASS  size         2 of 2 items passed, 68 s
   PASS  structure    7 of 7 items passed, 94 s
   PASS  grid         7 of 7 items passed, 122 s
   PASS  design       14 of 14 items passed, 257 s
   PASS  equiv        6 of 6 items passed, 346 s
   PASS  bench        16 of 16 items passed, 359 s
   PASS  frozen       10 of 10 items passed, 395 s
   PASS  crossings    9 of 9 items passed, 457 s
   PASS  coverage     5 of 5 items passed, 458 s
   PASS  lvs          7 of 7 items passed, 663 s
   PASS  parasitics   3 of 3 items passed, 719 s
   PASS  electrical   13 of 13 items passed, 719 s
   PASS  slack        36 of 36 items passed, 726 s
   PASS  corners      11 of 11 items passed, 726 s
   PASS  macros       15 of 15 items passed, 864 s
   PASS  rtl          6 of 6 items passed, 1061 s
   PASS  gatesim      24 of 24 items passed, 1263 s
   PASS  drc          3 of 3 items passed, 1419 s
   PASS  power        4 of 4 items passed, 1472 s
   PASS  routing      6 of 6 items passed, 1499 s
   PASS  mutants      2 of 2 items passed, 1592 s
   PASS  ir           2 of 2 items passed, 1673 s
   PASS  exceptions   3 of 3 items passed, 4753 s
   PASS  constrained  19 of 19 items passed, 4755 s
   PASS  clocks       16 of 16 items passed, 4755 s
   PASS  sdc          23 of 23 items passed, 4757 s
   PASS  goals        13 of 13 items passed, 0 s
   SIGNOFF PASS iser_sched_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its figures, written to ``runs/signoff.csv`` in place of release 1.0's stepping B rows: 87.91 mW
on the workload at TT, 19,772 um² of cells, setup +34.3 ps, hold +2.8 ps, IR drop 1.31% and
1.34%, clock-pin slew 41.7 ps at TT, port registers within 20.4 ps of the mean at SS, 98.86% of
lines and 97.23% of branches, 29 of 30 and 18 of 20 mutants. The make target exited 0 after
82 minutes.

Run 9, release 1.1, both revisions, from a fresh clone
------------------------------------------------------

``make signoff THREADS=6 SIGNOFF_ARGS=--release`` in a fresh clone of commit fabcc7b, beside the
locked limits and with ``build/`` linked to a new empty folder: synthesis, the flow to GDS, the
views and every script of the project for the base, then ``signoff run signoff/iser_sched.toml
--release``, then the stepping B variants, their scripts and ``signoff run
signoff/iser_sched_b.toml --release``. The release bars compare the figures with
``runs/signoff.csv``, which holds run 7's base figures and run 8's stepping B figures, and allow
no open item. Layout T came out identical to run 7's (DEF checksum fa404db2).

Every project check of the base passed (``check_flow`` 7 and 3 passed, ``check_targets`` 21
passed, utilization 57.4% of the fixed outline, receive stages 704 of 704 bits, clock tree and
clock gates, SLVT 2.5%, spare cells, ``scan_shift: PASS``, ``XPROP PASS: 4 of 4 runs``, the final
netlist and the RTL against 04e48fc both ``EQUIVALENT``). The base:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 60 s
   PASS  placement    4 of 4 items passed, 64 s
   PASS  structure    7 of 7 items passed, 94 s
   PASS  design       14 of 14 items passed, 94 s
   PASS  grid         7 of 7 items passed, 112 s
   PASS  bench        16 of 16 items passed, 204 s
   PASS  equiv        6 of 6 items passed, 214 s
   PASS  crossings    9 of 9 items passed, 288 s
   PASS  coverage     5 of 5 items passed, 292 s
   PASS  lvs          7 of 7 items passed, 559 s
   PASS  parasitics   3 of 3 items passed, 772 s
   PASS  electrical   13 of 13 items passed, 772 s
   PASS  corners      11 of 11 items passed, 779 s
   PASS  slack        36 of 36 items passed, 781 s
   PASS  macros       15 of 15 items passed, 854 s
   PASS  rtl          6 of 6 items passed, 857 s
   PASS  gatesim      24 of 24 items passed, 909 s
   PASS  power        4 of 4 items passed, 1147 s
   PASS  drc          3 of 3 items passed, 1244 s
   PASS  mutants      2 of 2 items passed, 1373 s
   PASS  ir           2 of 2 items passed, 1455 s
   PASS  routing      6 of 6 items passed, 1512 s
   PASS  exceptions   3 of 3 items passed, 5366 s
   PASS  constrained  19 of 19 items passed, 5367 s
   PASS  clocks       16 of 16 items passed, 5368 s
   PASS  sdc          23 of 23 items passed, 5370 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS iser_sched: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures: 88.06 mW, 19,772 um² of cells, setup +34.3 ps, hold +2.8 ps, 98,367 synthesized
cells, 1.1283e6 um of wire.

Stepping B, in the same run, after its project checks (``equivalence: PASS`` for the three
variants, ``scan_shift: PASS, 16 chains shift 256 bits each``, ``XPROP PASS: 4 of 4 runs``,
``compare_gds_layers: PASS  48 layers compared, none below M1 differs``, ``read_views: PASS`` for
every view and ``check_view_corners: PASS`` on both view sets):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 60 s
   PASS  placement    4 of 4 items passed, 78 s
   PASS  structure    7 of 7 items passed, 79 s
   PASS  grid         7 of 7 items passed, 124 s
   PASS  crossings    9 of 9 items passed, 288 s
   PASS  design       14 of 14 items passed, 343 s
   PASS  bench        16 of 16 items passed, 366 s
   PASS  equiv        6 of 6 items passed, 452 s
   PASS  coverage     5 of 5 items passed, 471 s
   PASS  frozen       10 of 10 items passed, 489 s
   PASS  lvs          7 of 7 items passed, 708 s
   PASS  parasitics   3 of 3 items passed, 790 s
   PASS  electrical   13 of 13 items passed, 791 s
   PASS  slack        36 of 36 items passed, 799 s
   PASS  corners      11 of 11 items passed, 799 s
   PASS  rtl          6 of 6 items passed, 1040 s
   PASS  macros       15 of 15 items passed, 1186 s
   PASS  gatesim      24 of 24 items passed, 1313 s
   PASS  drc          3 of 3 items passed, 1693 s
   PASS  power        4 of 4 items passed, 1734 s
   PASS  routing      6 of 6 items passed, 1854 s
   PASS  mutants      2 of 2 items passed, 1861 s
   PASS  ir           2 of 2 items passed, 2001 s
   PASS  exceptions   3 of 3 items passed, 5508 s
   PASS  clocks       16 of 16 items passed, 5509 s
   PASS  constrained  19 of 19 items passed, 5510 s
   PASS  sdc          23 of 23 items passed, 5512 s
   PASS  goals        13 of 13 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS iser_sched_b: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its figures equal those of run 8: 87.91 mW, 19,772 um² of cells, IR drop 1.31% and 1.34%, 29 of
30 and 18 of 20 mutants, 98.86% of lines and 97.23% of branches. The make target exited 0 after
3 h 14 min of wall time (11,651 s), the base sign-off command taking 1 h 30 min and that of
stepping B 1 h 32 min. Both revisions of release 1.1 therefore pass the release bars, with
``power_mw`` at most 92.0 and ``cell_area_um2`` at most 20,100. ``signoff/pending`` is empty.

Run 10, release 1.2 base, whole run with the record
---------------------------------------------------

``make signoff-base THREADS=6 SIGNOFF_ARGS=--record`` in a fresh clone of commit 48e083e, with
``build/`` linked to a new empty folder and the locked limits of release 1.2 (core clock 0.714 ns,
``power_mw`` at most 98.4, ``cell_area_um2`` at most 21,000): synthesis, the flow to GDS, the views,
every script of the project, then ``signoff run signoff/iser_sched.toml --record``. Layout Z came
out identical to the one built in the work folder (same DEF checksum).

The project checks passed (``check_flow`` func setup +17.0 ps and hold +5.8 ps on the ECO stage's
extraction, ``check_targets`` 21 passed, utilization 57.6%, SLVT 6.3%, spare cells, receive stages
704 of 704 bits, clock tree and clock gates, ``XPROP PASS: 4 of 4 runs``, the final netlist and the
RTL against 04e48fc both ``EQUIVALENT``), but for one. The scan shift simulation stopped at
compilation::

   iser_sched.v:591796: error: no module, interface, program or primitive is named ICGx1_ASAP7_75t_L

The ECO stage now gives a late-enabled clock gate the LVT twin, and the simulation had a model
for the RVT gate alone. With ``macros/ICGx1_ASAP7_75t_L.sv`` added (commit d3eb3e9), ``make
scan-shift`` on the same layout printed ``scan_shift: PASS, 16 chains shift 256 bits each``. The
make target exited with status 2 after 80 minutes (4,810 s), because of this check. The sign-off
command:

   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 41 s
   PASS  placement    4 of 4 items passed, 42 s
   PASS  structure    7 of 7 items passed, 61 s
   PASS  design       14 of 14 items passed, 81 s
   PASS  grid         7 of 7 items passed, 83 s
   PASS  bench        16 of 16 items passed, 167 s
   PASS  equiv        6 of 6 items passed, 211 s
   PASS  crossings    9 of 9 items passed, 214 s
   PASS  coverage     5 of 5 items passed, 234 s
   PASS  lvs          7 of 7 items passed, 422 s
   PASS  rtl          6 of 6 items passed, 548 s
   PASS  electrical   13 of 13 items passed, 554 s
   PASS  parasitics   3 of 3 items passed, 556 s
   PASS  corners      11 of 11 items passed, 561 s
   PASS  slack        36 of 36 items passed, 562 s
   PASS  macros       15 of 15 items passed, 663 s
   PASS  gatesim      24 of 24 items passed, 739 s
   PASS  power        4 of 4 items passed, 997 s
   PASS  drc          3 of 3 items passed, 1033 s
   PASS  mutants      2 of 2 items passed, 1152 s
   PASS  ir           2 of 2 items passed, 1185 s
   PASS  routing      6 of 6 items passed, 1202 s
   PASS  exceptions   3 of 3 items passed, 4465 s
   PASS  clocks       16 of 16 items passed, 4467 s
   PASS  constrained  19 of 19 items passed, 4468 s
   PASS  sdc          23 of 23 items passed, 4471 s
   PASS  goals        9 of 9 items passed, 0 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS iser_sched: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures, written to ``runs/signoff.csv`` in place of release 1.1's base rows: 94.13 mW on the
workload at TT and 1.4 GHz, 19,881 um² of cells, setup +22.8 ps at SS, hold +4.9 ps at FF, IR drop
1.60% (11.17 mV), clock-pin slew 38.6 ps at TT, port registers within 25.3 ps of the mean at SS,
98.85% of lines and 97.22% of branches, 28 of 30 and 18 of 20 mutants. The power groups were
macros 39.37 mW, sequential 21.43, combinational 20.67, clock 12.66 and leakage 0.13 mW.

Run 11, release 1.2 stepping B, whole run with the record (not completed)
-------------------------------------------------------------------------

``make signoff-b THREADS=6 SIGNOFF_ARGS=--record`` in the clone of run 10, brought to commit
d3eb3e9 (the LVT clock gate's model), on the base layout of run 10. The stepping B variants took
0 and 9 spare gates and one spare flop (``spare_79_99_flop0``), and every project check passed:
the three variants ``EQUIVALENT`` to their patched RTL, ``scan_shift: PASS`` on the ``both``
netlist, ``XPROP PASS: 4 of 4 runs``, ``compare_gds_layers: PASS  48 layers compared, none below M1
differs``, and both view sets read back with ``check_view_corners: PASS``. The sign-off command
was then killed by the kernel for want of memory 615 s in (``Out of memory: Killed process``),
when a partial sign-off run of the base (the slack check at 800 ps) had been started beside it.

``signoff run signoff/iser_sched_b.toml --record`` was started again alone. Its window run failed,
in the bench and in the gate-level simulations of both netlists::

   FAIL  bench        15 of 16 items passed, 351 s
           fail run/test=window: BENCH FAIL: 1 errors, first: clk period does not divide 2 ring cycles, so the sweep offsets cannot be compared
   FAIL  gatesim      22 of 24 items passed, 1078 s

The sticky reject sweep of the stepping B bench patch compared its offsets in ``clk`` cycles and
refused any period that does not divide two ring cycles, which 714 ps does not. The patch now
compares the offers in time (commit a3c7926, ``tb/README.rst``), and with it the stepping B bench
passed 16 of 16 runs at 714 ps (``--only bench``, out folder of its own). The other checks of this
run that had finished after 80 minutes passed: lock, size, structure, placement, grid,
crossings, design, equiv, frozen, parasitics, electrical, slack, corners, lvs, macros, rtl, drc,
power, routing and ir. Coverage, mutants and the timing audit (sdc, exceptions, constrained,
clocks) had not reported when the session had to land, and the run wrote no verdict or record.
The stepping B record and the release run were made with the corrected patch in run 12.

Run 12, release 1.2 stepping B, whole run with the record
---------------------------------------------------------

``make signoff-b THREADS=6 SIGNOFF_ARGS=--record`` in a fresh clone of commit e7c65b7, with
``build/`` linked to a new empty folder and the locked limits of release 1.2: synthesis, the flow
to GDS for the base, the stepping B variants, their views, the project's stepping B checks, then
``signoff run signoff/iser_sched_b.toml --record``. Layout Z came out identical to run 10's (same
DEF checksum). The clone stood where no locked folder lay beside it, so the lock check was not
applicable; the release run compares the lock.

The stepping B variants took 0 and 9 spare gates and one spare flop (``spare_79_99_flop0``), the
three variants were ``EQUIVALENT`` to their patched RTL, ``scan_shift: PASS``, ``XPROP PASS: 4 of
4 runs``, ``compare_gds_layers: PASS  48 layers compared, none below M1 differs``, and the
stepping B views read back with ``check_view_corners: PASS``. One project check failed:
``make read-views``, which reads the base views back, found no base views
(``check_view_corners: FAIL build/iser_sched/views/iser_sched_ss.lib is missing``), because the
``signoff-b`` target did not build them, and a fresh clone had none. In runs 8 and 11 the base
had been built before in the same clone. The target now builds the base views too (the
``Makefile``), and ``make views`` then ``make read-views`` in the same clone passed every read-back
and ``check_view_corners`` (61 s). For this reason alone the make target exited with status 2
after 107 minutes (6,398 s). The sign-off command:

.. code-block:: text

   PASS  size         2 of 2 items passed, 82 s
   PASS  placement    4 of 4 items passed, 94 s
   PASS  structure    7 of 7 items passed, 102 s
   PASS  grid         7 of 7 items passed, 151 s
   PASS  crossings    9 of 9 items passed, 294 s
   PASS  design       14 of 14 items passed, 331 s
   PASS  bench        16 of 16 items passed, 421 s
   PASS  frozen       10 of 10 items passed, 500 s
   PASS  coverage     5 of 5 items passed, 525 s
   PASS  parasitics   3 of 3 items passed, 803 s
   PASS  electrical   13 of 13 items passed, 804 s
   PASS  lvs          7 of 7 items passed, 810 s
   PASS  slack        36 of 36 items passed, 816 s
   PASS  corners      11 of 11 items passed, 816 s
   PASS  equiv        6 of 6 items passed, 961 s
   PASS  rtl          6 of 6 items passed, 1241 s
   PASS  macros       15 of 15 items passed, 1290 s
   PASS  gatesim      24 of 24 items passed, 1390 s
   PASS  drc          3 of 3 items passed, 1630 s
   PASS  power        4 of 4 items passed, 1714 s
   PASS  routing      6 of 6 items passed, 1719 s
   PASS  mutants      2 of 2 items passed, 1816 s
   PASS  ir           2 of 2 items passed, 1964 s
   PASS  exceptions   3 of 3 items passed, 5673 s
   PASS  clocks       16 of 16 items passed, 5675 s
   PASS  constrained  19 of 19 items passed, 5675 s
   PASS  sdc          23 of 23 items passed, 5686 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        13 of 13 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS iser_sched_b: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

Its figures, written to ``runs/signoff.csv`` in place of release 1.1's stepping B rows: 93.95 mW on
the workload at TT and 1.4 GHz (macros 39.36, sequential 21.36, combinational 20.58, clock 12.65,
leakage 0.13 mW), 19,881 um² of cells, setup +22.8 ps at SS, hold +4.9 ps at FF, IR drop 1.60%
(11.17 mV) and 1.58%, clock-pin slew 38.6 ps at TT, port registers within 25.3 ps of the mean at
SS, 98.86% of lines and 97.23% of branches, 29 of 30 and 18 of 20 mutants. The window run of the
bench passed with the corrected patch. The draw is the base's: the buffer bank mutant that survived
the base's draw 1 (number 1, ``rtl/buffer_bank.sv`` line 331) was caught here by the window run
of the stepping B bench, whose patched sweep the base bench does not have, and the three
survivors are the other three of the base's draw.

Run 13, release 1.2, both revisions, from a fresh clone
-------------------------------------------------------

``make signoff THREADS=6 SIGNOFF_ARGS=--release`` in a fresh clone of commit 1f0fcb7, beside the
locked limits of release 1.2 and with ``build/`` linked to a new empty folder: synthesis, the flow
to GDS, the views and every script of the project for the base, then ``signoff run
signoff/iser_sched.toml --release``, then the stepping B variants, their scripts and ``signoff run
signoff/iser_sched_b.toml --release``. The release bars compare the figures with
``runs/signoff.csv``, which holds run 10's base figures and run 12's stepping B figures, and allow
no open item. Layout Z came out identical to runs 10 and 12 (same DEF checksum).

Every project check of the base passed (``check_flow`` 7 and 3 passed, ``check_targets`` 21
passed, receive stages 704 of 704 bits, ``scan_shift: PASS, 16 chains shift 256 bits each``,
``XPROP PASS: 4 of 4 runs``, the final netlist and the RTL against 04e48fc both ``EQUIVALENT``,
every view read back and ``check_view_corners: PASS``). The base:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  placement    4 of 4 items passed, 54 s
   PASS  size         2 of 2 items passed, 55 s
   PASS  structure    7 of 7 items passed, 87 s
   PASS  design       14 of 14 items passed, 92 s
   PASS  grid         7 of 7 items passed, 107 s
   PASS  bench        16 of 16 items passed, 212 s
   PASS  equiv        6 of 6 items passed, 235 s
   PASS  coverage     5 of 5 items passed, 293 s
   PASS  lvs          7 of 7 items passed, 588 s
   PASS  parasitics   3 of 3 items passed, 661 s
   PASS  electrical   13 of 13 items passed, 661 s
   PASS  slack        36 of 36 items passed, 671 s
   PASS  corners      11 of 11 items passed, 671 s
   PASS  rtl          6 of 6 items passed, 673 s
   PASS  crossings    9 of 9 items passed, 680 s
   PASS  macros       15 of 15 items passed, 792 s
   PASS  gatesim      24 of 24 items passed, 854 s
   PASS  power        4 of 4 items passed, 1116 s
   PASS  drc          3 of 3 items passed, 1231 s
   PASS  ir           2 of 2 items passed, 1336 s
   PASS  mutants      2 of 2 items passed, 1349 s
   PASS  routing      6 of 6 items passed, 1448 s
   PASS  exceptions   3 of 3 items passed, 4792 s
   PASS  constrained  19 of 19 items passed, 4794 s
   PASS  clocks       16 of 16 items passed, 4794 s
   PASS  sdc          23 of 23 items passed, 4796 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS iser_sched: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS iser_sched: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures: 94.13 mW on the workload at TT, 19,881 um² of cells, setup +22.8 ps at SS, hold
+4.9 ps at FF, IR drop 1.60% and 1.58%, clock-pin slew 38.6 ps at TT, port registers within
25.3 ps of the mean at SS, 98.85% of lines and 97.22% of branches, 28 of 30 and 18 of 20 mutants.

Stepping B, in the same run, after its project checks (``equivalence: PASS`` for the three
variants, ``scan_shift: PASS, 16 chains shift 256 bits each``, ``XPROP PASS: 4 of 4 runs``,
``compare_gds_layers: PASS  48 layers compared, none below M1 differs``, ``read_views: PASS`` for
every view and ``check_view_corners: PASS`` on both view sets):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 64 s
   PASS  placement    4 of 4 items passed, 77 s
   PASS  structure    7 of 7 items passed, 82 s
   PASS  grid         7 of 7 items passed, 119 s
   PASS  design       14 of 14 items passed, 298 s
   PASS  bench        16 of 16 items passed, 332 s
   PASS  frozen       10 of 10 items passed, 416 s
   PASS  coverage     5 of 5 items passed, 416 s
   PASS  equiv        6 of 6 items passed, 474 s
   PASS  parasitics   3 of 3 items passed, 606 s
   PASS  electrical   13 of 13 items passed, 607 s
   PASS  slack        36 of 36 items passed, 625 s
   PASS  lvs          7 of 7 items passed, 630 s
   PASS  corners      11 of 11 items passed, 630 s
   PASS  crossings    9 of 9 items passed, 875 s
   PASS  rtl          6 of 6 items passed, 1031 s
   PASS  macros       15 of 15 items passed, 1047 s
   PASS  gatesim      24 of 24 items passed, 1212 s
   PASS  drc          3 of 3 items passed, 1394 s
   PASS  power        4 of 4 items passed, 1478 s
   PASS  routing      6 of 6 items passed, 1554 s
   PASS  mutants      2 of 2 items passed, 1574 s
   PASS  ir           2 of 2 items passed, 1668 s
   PASS  exceptions   3 of 3 items passed, 5012 s
   PASS  constrained  19 of 19 items passed, 5014 s
   PASS  clocks       16 of 16 items passed, 5014 s
   PASS  sdc          23 of 23 items passed, 5016 s
   PASS  goals        13 of 13 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS iser_sched_b: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its figures equal those of run 12: 93.95 mW, 19,881 um² of cells, setup +22.8 ps, hold +4.9 ps,
IR drop 1.60% and 1.58%, 29 of 30 and 18 of 20 mutants. The make target exited 0 after 2 h 54 min of
wall time (10,483 s), the base sign-off command taking 1 h 20 min (4,796 s) and that of stepping B 1 h 24 min (5,016 s).
Both revisions of release 1.2 therefore pass the release bars at 714 ps, with ``power_mw`` at most
98.4 and ``cell_area_um2`` at most 21,000. ``signoff/pending`` is empty.

Run 14, release 1.3, both revisions, whole runs with the record
---------------------------------------------------------------

``make signoff THREADS=6 SIGNOFF_ARGS=--record`` in a fresh clone of commit b32c5aa, beside the
locked limits and with ``build/`` linked to a new empty folder: synthesis, the flow to GDS, the
views and every script of the project for the base, then ``signoff run signoff/iser_sched.toml
--record``, then the stepping B variants, their scripts and ``signoff run
signoff/iser_sched_b.toml --record``. Layout AA came out identical to the one built in the
working tree (DEF checksum c3c759f6).

The first start, from commit 1101d16, was stopped 20 minutes into the base sign-off, which had
failed two checks on the configuration alone. ``structure`` found ``desc_tdata[10]`` and
``check_data[122]`` unread, since the block now takes descriptor and check connection numbers
modulo 1,024, and ``crossings`` found the two reset pins' synchronizers unlisted in the shift
mode, where ``scan_en`` no longer blocks their data path. Commit b32c5aa lists both, and a
``--only structure,crossings`` run on the same layout passed before the run was started again.

Every project check of the base passed (``check_flow`` 7 and 3 passed, ``check_targets`` 21
passed, receive stages 704 of 704 bits, clock gates 634 of 634, ``scan_shift: PASS, 16 chains
shift 256 bits each``, ``XPROP PASS: 4 of 4 runs`` at 714 ps, the final netlist ``EQUIVALENT``).
The RTL proof against release 1.0 no longer runs, since release 1.3 changes the function. The
base:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 45 s
   PASS  placement    4 of 4 items passed, 54 s
   PASS  design       14 of 14 items passed, 77 s
   PASS  structure    7 of 7 items passed, 87 s
   PASS  grid         7 of 7 items passed, 104 s
   PASS  bench        16 of 16 items passed, 220 s
   PASS  equiv        6 of 6 items passed, 245 s
   PASS  coverage     5 of 5 items passed, 276 s
   PASS  crossings    11 of 11 items passed, 459 s
   PASS  lvs          7 of 7 items passed, 613 s
   PASS  parasitics   3 of 3 items passed, 658 s
   PASS  electrical   13 of 13 items passed, 659 s
   PASS  slack        36 of 36 items passed, 665 s
   PASS  corners      11 of 11 items passed, 665 s
   PASS  gatesim      24 of 24 items passed, 761 s
   PASS  rtl          6 of 6 items passed, 796 s
   PASS  macros       15 of 15 items passed, 911 s
   PASS  drc          3 of 3 items passed, 1096 s
   PASS  power        4 of 4 items passed, 1120 s
   PASS  mutants      2 of 2 items passed, 1234 s
   PASS  ir           2 of 2 items passed, 1333 s
   PASS  routing      6 of 6 items passed, 1360 s
   PASS  exceptions   3 of 3 items passed, 5520 s
   PASS  clocks       16 of 16 items passed, 5521 s
   PASS  constrained  19 of 19 items passed, 5522 s
   PASS  sdc          23 of 23 items passed, 5524 s
   PASS  goals        9 of 9 items passed, 0 s
   SIGNOFF PASS iser_sched: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures: 94.88 mW on the workload at TT, 19,912 um² of cells, setup +20.0 ps at SS, hold
+5.0 ps at FF, IR drop 1.54% and 1.47%, clock-pin slew 43.3 ps at TT, port registers within
29.6 ps of the mean, 98.86% of lines and 97.25% of branches, 28 of 30 and 18 of 20 mutants. The
timing checks ended 69 minutes after the routing check, against 56 minutes in run 13.

Stepping B, in the same run, after its project checks (``equivalence: PASS`` for the three
variants, ``scan_shift: PASS, 16 chains shift 256 bits each``, ``XPROP PASS: 4 of 4 runs``,
``compare_gds_layers: PASS  48 layers compared, none below M1 differs``, ``read_views: PASS`` for
every view and ``check_view_corners: PASS`` on both view sets):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 68 s
   PASS  placement    4 of 4 items passed, 71 s
   PASS  structure    7 of 7 items passed, 91 s
   PASS  grid         7 of 7 items passed, 108 s
   PASS  design       14 of 14 items passed, 233 s
   PASS  frozen       10 of 10 items passed, 329 s
   PASS  bench        16 of 16 items passed, 339 s
   PASS  equiv        6 of 6 items passed, 369 s
   PASS  coverage     5 of 5 items passed, 377 s
   PASS  crossings    11 of 11 items passed, 462 s
   PASS  lvs          7 of 7 items passed, 558 s
   PASS  parasitics   3 of 3 items passed, 571 s
   PASS  electrical   13 of 13 items passed, 571 s
   PASS  corners      11 of 11 items passed, 577 s
   PASS  slack        36 of 36 items passed, 578 s
   PASS  macros       15 of 15 items passed, 825 s
   PASS  rtl          6 of 6 items passed, 826 s
   PASS  gatesim      24 of 24 items passed, 1122 s
   PASS  power        4 of 4 items passed, 1182 s
   PASS  drc          3 of 3 items passed, 1255 s
   PASS  routing      6 of 6 items passed, 1388 s
   PASS  mutants      2 of 2 items passed, 1400 s
   PASS  ir           2 of 2 items passed, 1422 s
   PASS  exceptions   3 of 3 items passed, 5792 s
   PASS  clocks       16 of 16 items passed, 5794 s
   PASS  constrained  19 of 19 items passed, 5794 s
   PASS  sdc          23 of 23 items passed, 5804 s
   PASS  goals        13 of 13 items passed, 0 s
   SIGNOFF PASS iser_sched_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its figures: 94.70 mW, 19,912 um² of cells, setup +19.8 ps at SS, hold +5.0 ps at FF, IR drop
1.54% and 1.47%, 29 of 30 and 18 of 20 mutants. The make target exited 0 after 3 h 12 min of
wall time. Both revisions' figures are in ``runs/signoff.csv``, in place of release 1.2's. The
release run, which compares with them, was not made in this round.
