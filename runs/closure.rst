Closure of the base layout
==========================

These runs start from the flow of run L (commit a44e3c8) on the frozen RTL and change only the
clock tree stage, the hold repair and the ECO stage. Each was taken from synthesis to the final
stage with 8 threads. Timing figures are those of the ECO stage on its extracted wires (SS for
setup, FF for hold) unless a row names the sign-off command. Power is the sign-off command's
``power`` check at TT on the workload run (``--only power``), and is an estimate, since the SRAM
views are typical only.

Clock-pin slew at TT (run M)
----------------------------

The timing audit of run L failed ``clocks`` on 32 of 30,546 clock pins:

.. code-block:: text

   FAIL  clocks   slew/func/TT: 76.6 ps at spare_307_5_flop0/CLK (limit 60)

All 32 pins were spare flops on one leaf, ``clknet_leaf_659_clk``, a BUFx8 with 12 registers and
27 spare flops spread over 70 x 40 um in the south-east corner. The tree builder had clustered
these spare flops into seven leaves of their own. The spare clock script then moved every spare
flop to the nearest leaf that clocks registers, because a leaf was only counted where it had
registers. That emptied the seven leaves (their buffers stayed, with no load) and loaded leaf 659
well past the size it was given. Sizing the driver alone did not close it: with BUFx24 the pins
still reached 56 ps at TT in the flow's extraction, because the wire dominates.

The fix has three parts, all in the clock tree stage (``flow/spare_clocks.tcl``):

* A leaf that clocks spare flops alone also counts, placed at its driver as ``check_spares``
  places it. The spare flops now stay where the tree builder put them unless a nearer leaf
  exists (135 of 572 moved, against 188).
* Leaf buffers left without a load are removed (none were left in run M).
* After each hang, every leaf driver whose clock pins exceed 50 ps at TT on the placement
  estimate is stepped up through BUFx4, 8, 10, 12, 16f and 24. The stage loads the TT corner for
  this. Two leaves were stepped up.

A first version also sized the trunk buffers, and repeated the sizing on the global routes. The
global route estimate put the root net at 81.5 ps where the extracted wires give under 50, so the
root and its children went to BUFx24, the registers' mean moved 15 ps earlier and one SRAM left
its window (62.5 ps ahead, ``check_clock_tree`` failed). Sizing is now on leaves alone and only
in the clock tree stage.

On the extracted wires of run M no clock pin exceeds 50 ps at TT. The worst is 52.1 ps in run P,
at the clock pin of a lane queue's clock gate (``entry_gate.gate/CLK``). ``check_spares`` and
``check_clock_tree`` pass. The sign-off ``clocks`` check on run P is in ``runs/signoff.rst``.

Hold buffers (runs N to P)
--------------------------

Run L carried 12,887 hold buffers (9,361 BUFx2 and 3,526 BUFx4, 1,042 um\ :sup:`2`) for +6.1 ps
of hold at FF. ``scripts/hold_census.tcl`` classifies each hold buffer by the worst hold path
through it and the pins that it feeds. On run N it gave:

.. code-block:: text

     count  start                        end                          loads            capture   slack (ps) skew (ps)
      3575  reg:u_bank_field             reg:u_bank_field             scan_in          gated     28.4       4.9
      2263  reg:u_task_engine            reg:u_task_engine            scan_in          gated     23.6       1.0
       997  port:receive                 reg:u_rx_pipe                data             ungated   37.2       -
       801  reg:u_bank_field             reg:u_bank_field             scan_in          ungated   30.1       2.6
       686  reg:u_task_engine            sram:u_task_engine           sram_input       ungated   28.8       -
       678  port:north                   reg:u_task_engine            data             ungated   50.1       -
       665  reg:u_task_engine            reg:u_task_engine            scan_in          ungated   27.3       3.4
       561  port:south                   reg:u_task_engine            data             ungated   37.4       -

The largest class is the scan path from one flop to the next in a chain, into flops behind the
lane queues' clock gates. These links have no logic, so they are the first ends to meet the hold
margin narrowly. The mean skew from launch to capture clock pin on them is only 1 to 5 ps, and the
mean hold slack through the buffers on the final wires is 23 to 50 ps. The buffers were therefore
not needed by the final layout. Hold repair pads every end that meets the margin narrowly, and it
ran at the clock tree stage and again on the global routes, whose estimate makes the clock wires
slower than extracted (a trunk net of the tree read 81.5 ps of slew there, against under 50 ps on every extracted clock net). At
the global route stage 297 ends missed hold, and 4,120 buffers were inserted for them.

Two changes followed, each judged on its own run:

* Run N lets hold repair use the kit's hold delay cells (HB1xp67 to HB4xp67). The don't-use list
  bars every ``*xp*`` cell, which also took these away. They are now allowed during hold repair
  only, so setup repair and sizing still never pick them.
* Run O pads only the ends that miss the margin (``-hold_missed_only`` of the repair), in the
  clock tree and global route stages.

Run O then left the routed design at -3.3 ps of hold, on seven ends, which the ECO stage repaired
to +0.4 ps. The sign-off command read +1.8 ps on the same kind of layout (run O2, the ECO stage
keeping 3 ps), so the ECO stage now keeps 5 ps of hold on its extracted wires (run P).

===============================  ==========  =============  ==========  ==========  ===========  ========
Run                              Hold        Hold buffer    Setup (ps)  Hold (ps)   Placed std   Power
                                 buffers     area (um²)                             cells        (mW)
===============================  ==========  =============  ==========  ==========  ===========  ========
L, run of record before           12,887      1,042          +19.8       +5.4        132,248      102
M, leaf slew                      12,899      1,053          +39.4       +5.6        132,285      102.1
N, M and hold delay cells         11,896      769            +35.2       +7.4        131,270      100.5
O, N and only missed ends         5,432       not counted    +50.9       +0.4        124,805      not run
O2, O with 3 ps kept at ECO       5,448       403            +50.9       +3.3        124,821      not run
P, O with 5 ps kept at ECO        5,529       408            +51.0       +5.1        124,902      see below
===============================  ==========  =============  ==========  ==========  ===========  ========

The hold delay cells alone (N against M) saved 1,003 buffers, 27% of their area and 1.6 mW, for
4.2 ps of setup. Padding only the missed ends (O) halved the count again and gave 15.7 ps of setup
back, since fewer buffers crowd the paths. Both changes are kept. Run O2's sign-off figures
(``--only slack,electrical``): setup +53.7 ps, hold +1.8 ps, electrical 13 of 13. Run P's are
in ``runs/signoff.rst``.

What was not done
-----------------

The scan chains are stitched by location after global placement, before the tree exists, so a
link may join flops on two leaves. The census shows that skew is not what costs buffers there
today, so the chain order was left as it is.
