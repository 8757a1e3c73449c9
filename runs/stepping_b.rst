Stepping B on layout P
======================

Stepping B is built by ``flow/stepping_b.tcl`` from the routed base database of run P, for each
variant (``slot_reserve``, ``sticky_reject``, ``both``). The figures below are from
``build/stepping_b/VARIANT/final/stepping_b.log`` of the working checkout and of the fresh clone
used for run 4 of ``signoff.rst``, which gave the same results.

ECO stage
---------

.. code-block:: text

   stepping_b:   sticky_reject SDFHx1_ASAP7_75t_R spare_76_110_flop0
   stepping_b: 39 pins rewired
   stepping_b: against the base, 0 cells added, 0 removed, 0 resized, 0 moved
   stepping_b: 38 touched nets to reroute
   stepping_b: 0 router DRC violations
   stepping_b: after the change, setup 51.0 ps (base 51.0), hold 5.1 ps (base 5.1)
   stepping_b: PASS, wrote build/stepping_b/both/final/iser_sched.odb

Slot reserve ties one OR input in each of the 8 ``slot_check`` copies to the nearest spare group's
tie-low net and takes no gate. In banks 0 and 5 the repair had merged the OR into a larger gate
(``remap21595`` pin C and ``remap21510`` pin B on run P), which the script finds by tracing back
from the D pin of ``s4_slot``, not by name. Sticky reject takes 9 spare gates and the ring_clk
spare flop ``spare_76_110_flop0``, which stays in chain 15. ``doc/spec.rst`` (Spare cells taken)
lists them.

Checks of the project
---------------------

==========================================  ===========================================================
Check                                       Result on layout P
==========================================  ===========================================================
``make stepping-b-equivalence``             EQUIVALENT (exit 0) for all three variants, strict, with
                                            scan_en held at 0
``make stepping-b-scan-shift``              PASS, 16 chains shift 256 bits each, 0 mismatches
``make stepping-b-xprop``                   XPROP PASS, 4 of 4 runs
``make compare-gds``                        PASS, 48 layers compared, none below M1 differs
``make read-views-b``                       PASS: LEF and Liberty at SS, TT and FF as a macro, netlist
                                            with SPEF and SDC of both modes in timing
==========================================  ===========================================================

``scripts/compare_gds_layers.py`` was seen to fail on a copy of the base GDS with one INVx1 moved
by 0.216 um: "12 layers below M1 differ: 1/0 well, 2/0 fin, 7/0 Gate, ... 18/0 V0, 88/0 SDT,
100/0 BOUNDARY" (exit 1). On base against stepping B only M2 to M7 and V1 to V6 differ.

Sign-off
--------

The first whole run (``make signoff-b`` in the fresh clone) failed ``design``:

.. code-block:: text

   FAIL  design       13 of 14 items passed, 268 s
           fail bench/runs: 14 runs (at most 12)

The bench patches had added the runs ``+test=slot_reserve`` and ``+test=sticky_reject`` to the
twelve of the base, and the sign-off bench allows twelve. The cases now run inside the phase and
window runs, each from a reset of both domains (commit 7184511). That run was stopped.

The second whole run was started beside the timing audit of the base run 4, to fit the time left.
The machine's memory ran out 9 minutes in, during its timing step, and the run was ended by the
kernel's out-of-memory killer, which had been told to take it before the base run. A whole run
after the base run (about 90 minutes) did not fit the session, so the command was then run on
stepping B in two parts, on the same layout and configuration: every check but the timing audit,
and the timing audit alone (``sdc``, ``constrained``, ``exceptions``, ``clocks``).

Both parts were started from the fresh clone at commit 7184511 (bench patches before their
rebase onto the pick-order bench), the first with ``-j 2`` beside the second. At the time of this
record (04:08, 80 minutes in) the first part had given:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 50 s
   PASS  structure    7 of 7 items passed, 88 s
   PASS  grid         7 of 7 items passed, 203 s
   PASS  design       14 of 14 items passed, 249 s
   PASS  lvs          7 of 7 items passed, 498 s
   PASS  placement    4 of 4 items passed, 798 s
   PASS  crossings    9 of 9 items passed, 986 s
   PASS  frozen       10 of 10 items passed, 1227 s
   PASS  equiv        6 of 6 items passed, 1488 s
   PASS  macros       15 of 15 items passed, 3293 s
   PASS  power        4 of 4 items passed, 3610 s
   PASS  parasitics   3 of 3 items passed, 3822 s
   PASS  electrical   13 of 13 items passed, 3833 s
   PASS  slack        36 of 36 items passed, 3843 s
   PASS  corners      11 of 11 items passed, 3843 s
   PASS  rtl          6 of 6 items passed, 4049 s
   PASS  ir           2 of 2 items passed, 4157 s
   PASS  coverage     5 of 5 items passed, 4295 s
   PASS  bench        16 of 16 items passed, 4298 s
   PASS  routing      6 of 6 items passed, 4843 s

The lock check was not applicable there, since the clone had no locked folder beside it.
``gatesim``, ``mutants``, ``drc`` and the goals had not reported, and the timing audit had traced
736 of 2,825 port groups of its second pass. Neither part had ended, so stepping B has no verdict
of the sign-off command. The frozen check confirms on the layout what the ECO stage printed: no
cell added, removed, resized or moved, and nothing changed below M1 or above M7. The worst ends in the
slack check's reports are +53.2 ps of setup at SS and +2.5 ps of hold at FF, as on the base.

The rebased bench patches (commit affa5ee) were judged separately with
``signoff run signoff/iser_sched_b.toml --only design,bench`` in a clean copy: 14 of 14 and 16 of
16 items.

Whole run
---------

``make signoff-b SIGNOFF_ARGS=--record`` ran in a fresh clone of commit 8a8b933, beside the
locked limits. A first ``make signoff`` there had rebuilt layout P and its views from an empty
``build/`` (DEF checksum identical to the working checkout's) and run the base checks, and then
stopped at the sign-off command, which refuses ``--record`` together with ``--release``.
``make signoff-b`` then built the three variants, ran the project's checks of stepping B and
then ``signoff run signoff/iser_sched_b.toml --record``, alone on the machine. It took 1 h 49 min
of wall time (the sign-off command 1 h 43 min, its timing audit most of that) and exited 0. The
stepping B rows of ``runs/signoff.csv`` are the ones that this run wrote.

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  placement    4 of 4 items passed, 82 s
   PASS  size         2 of 2 items passed, 97 s
   PASS  structure    7 of 7 items passed, 134 s
   PASS  grid         7 of 7 items passed, 151 s
   PASS  design       14 of 14 items passed, 220 s
   PASS  bench        16 of 16 items passed, 407 s
   PASS  frozen       10 of 10 items passed, 531 s
   PASS  coverage     5 of 5 items passed, 532 s
   PASS  equiv        6 of 6 items passed, 725 s
   PASS  lvs          7 of 7 items passed, 783 s
   PASS  crossings    9 of 9 items passed, 827 s
   PASS  electrical   13 of 13 items passed, 939 s
   PASS  parasitics   3 of 3 items passed, 939 s
   PASS  slack        36 of 36 items passed, 948 s
   PASS  corners      11 of 11 items passed, 948 s
   PASS  macros       15 of 15 items passed, 1131 s
   PASS  rtl          6 of 6 items passed, 1294 s
   PASS  gatesim      24 of 24 items passed, 1343 s
   PASS  power        4 of 4 items passed, 1660 s
   PASS  drc          3 of 3 items passed, 1701 s
   PASS  mutants      2 of 2 items passed, 1876 s
   PASS  ir           2 of 2 items passed, 1957 s
   PASS  routing      6 of 6 items passed, 2018 s
   PASS  exceptions   3 of 3 items passed, 6156 s
   PASS  clocks       16 of 16 items passed, 6157 s
   PASS  constrained  19 of 19 items passed, 6158 s
   PASS  sdc          23 of 23 items passed, 6161 s
   PASS  goals        11 of 11 items passed, 0 s
   SIGNOFF PASS iser_sched_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Items from ``report.json``:

.. code-block:: text

   setup/func/SS   0.053212 ns, check_data[10] to u_task_engine.check_unit.check_bank[7]$_DFF_P_/D
   hold/func/FF    0.002486 ns
   slew/func/TT    27.276 ps (at most 60), 0 of 30546 pins over
   port_skew/func/SS/clk  0.023623 ns (at most 0.04), 0 of 2855 port registers over
   drop/VDD        1.2126 % (at most 2)
   drop/VSS        1.24 % (at most 2)
   total power     100.6 mW on the run test=workload, mode func, corner TT
   mutants         29 of 30 all, 20 of 20 control
   coverage        98.83 % of lines, 98.499 % of branches
   frozen          0 changes in placement, base layers, outline, pins, ports, clock tree, V7 to M9
   goals           cells added, removed, resized and moved 0 (at most 0); die 63,087 um2

Before the command, the project's checks of stepping B printed ``equivalence: PASS`` for each
variant, ``scan_shift: PASS, 16 chains shift 256 bits each``, ``XPROP PASS: 4 of 4 runs``,
``compare_gds_layers: PASS  48 layers compared, none below M1 differs`` and ``read_views: PASS``
for the three corners as a macro and both modes in timing, on both view sets. The bench of this
run is the one of commit 8a8b933. The later bench (commit 947eee1, class 1 on every connection in
``reset_core``) was judged on stepping B with ``--only design,bench``: 14 of 14 and 16 of 16
items.

Stepping B on layout T (release 1.1)
------------------------------------

The ECO scripts ran unchanged on the routed base of run T (``runs/power_recovery.rst``), built in
a second build folder from commit 18f1e5e, with ``make stepping-b-gds stepping-b-equivalence
compare-gds``. The RTL patches in ``eco/`` still apply exactly, since the clock gating of release
1.1 touches none of their files (``slot_check.sv``, ``ring_node.sv``, ``ring_registers.sv``).

.. code-block:: text

   stepping_b: slot_reserve takes 0 spare gates and 0 spare flops, 0 cells against the limit of 30
   stepping_b: sticky_reject takes 9 spare gates and 1 spare flops, 10 cells against the limit of 30
   stepping_b: 38 touched nets to reroute
   stepping_b: 0 router DRC violations
   stepping_b: after the change, setup 26.6 ps (base 26.6), hold 5.1 ps (base 5.1)
   compare_gds_layers: PASS  48 layers compared, none below M1 differs

The equivalence proof printed ``equivalence: PASS`` for each of ``slot_reserve``,
``sticky_reject`` and ``both``.

``make signoff-b SIGNOFF_ARGS=--record`` then ran in the fresh clone of run 7 of
``runs/signoff.rst`` (commit 18f1e5e). Its project checks all passed: ``equivalence: PASS`` for
the three variants, ``scan_shift: PASS, 16 chains shift 256 bits each``, ``XPROP PASS: 4 of 4
runs``, ``compare_gds_layers: PASS  48 layers compared, none below M1 differs``, ``read_views:
PASS`` for every view of both revisions and ``check_view_corners: PASS`` on both sets. Its
sign-off command passed every check that it had finished, 72 minutes in, and was still in the
timing audit when the session had to end, so it wrote no verdict and no record.

The same command ran again in that clone (``make signoff-b THREADS=8 SIGNOFF_ARGS=--record``,
run 8 of ``runs/signoff.rst``). Its build was reused, since no input had changed; the project
checks printed the same lines as above, and the sign-off command ended:

.. code-block:: text

   PASS  frozen       10 of 10 items passed, 395 s
   PASS  power        4 of 4 items passed, 1472 s
   PASS  mutants      2 of 2 items passed, 1592 s
   PASS  ir           2 of 2 items passed, 1673 s
   PASS  exceptions   3 of 3 items passed, 4753 s
   PASS  constrained  19 of 19 items passed, 4755 s
   PASS  clocks       16 of 16 items passed, 4755 s
   PASS  sdc          23 of 23 items passed, 4757 s
   PASS  goals        13 of 13 items passed, 0 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS iser_sched_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Stepping B on layout T draws 87.91 mW on its workload (the base 88.06 mW), with 19,772 um2 of
cells, setup +34.3 ps, hold +2.8 ps, IR drop 1.31% and 1.34%, clock-pin slew 41.7 ps at TT, port
registers within 20.4 ps of the mean at SS, 29 of 30 and 18 of 20 mutants, and 98.86% of lines
and 97.23% of branches. The make target exited 0 after 82 minutes. Its figures replace release
1.0's stepping B rows in ``runs/signoff.csv``.
