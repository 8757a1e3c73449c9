Speed grade at 714 ps
=====================

Release 1.1 (commit fabcc7b) is signed off with the core clock at 800 ps. The faster part of the
chip runs it at 714 ps (1.4 GHz) at the same corner, and release 1.2 must close the same outline,
pins, macros, interface and cycle timing there, at most 98.4 mW on the workload and 21,000 um² of
cells. Each layout below was built from synthesis to the final stage with 6 threads (the ECO
trials with 4 or 6), and timed by ``make timing-census`` on the ECO stage's database and
extracted wires, at SS in the functional mode with 5% OCV and 25 ps of uncertainty. Hold is the
ECO stage's own figure at FF, with the layout flow's constraints (``scan_en`` free). Power, IR and
the sign-off slack come from the sign-off command with ``--only`` in an out folder of its own;
power is an estimate, since the SRAM views are typical only.

Release 1.1 at 714 ps
---------------------

Layout T, rebuilt unchanged from fabcc7b's sources and timed with the clock at 714 ps:

==================================  ========  ==========  ==========
Unit                                Failing   Below +20   Worst (ps)
==================================  ========  ==========  ==========
``u_bank_field.gen_tile[*]``        655       1,360       -59.4
``rx_out`` ports                    205       513         -46.1
``u_task_engine.responder``         59        181         -45.9
``u_task_engine.allocator``         11        23          -40.4
``u_bank_field.s_access_rdata``     30        32          -34.5
``u_task_engine.dispatcher``        9         49          -33.3
``u_task_engine.check_unit``        15        28          -33.2
``u_bank_field.fetch_pick``         7         12          -32.0
``u_bank_field.response_lane``      1         2           -30.3
``u_task_engine.gen_bank[*]``       38        153         -27.5
``u_bank_field.doorbells``          18        18          -15.8
==================================  ========  ==========  ==========

WNS -59.4 ps, TNS -14.78 ns, 1,048 failing endpoints (clock gate enables included). 609 of the
tile's endpoints are the forwarding CAM's ``stored_word``. Its worst path starts at
``s2_bypass_select``, whose clock arrives 58 ps later than that of the CAM entry, and passes six
FAx1 full adders in a ripple (the saturating pending count) before the new word. The registers
of ``clk`` see their clock 384 to 434 ps after the port.

Run U, synthesized at 714 ps
----------------------------

The SDC, ``design.json`` and the crossing bound moved to 714 ps, and nothing else. Synthesis
then maps for the new period and builds the S2 operators of the state bank as fast adders and
compares, where at 800 ps it had left ripple chains. Its own estimate met 714 ps with 2 ps to
spare, against 0 ps at 800. The layout closed at the ECO stage:

==============================  ===============  ===============
Figure                          T at 714 ps      U
==============================  ===============  ===============
WNS, census (ps)                -59.4            +6.9
Failing endpoints               1,048            0
Hold, ECO stage (ps)            +5.1             +5.1
Overflow, global route          71 edges         41 edges
Cells                           19,772 um²       19,821 um²
Placed standard cells           120,486          120,616
SLVT share                      2.5%             6.8%
``clk`` at the registers (ps)   384 to 434       398 to 446
==============================  ===============  ===============

The sign-off command's ``slack``, ``electrical`` and ``power`` checks passed on U: setup +14.9 ps
(``rx_in[586]`` into ``u_rx_pipe.stage_west``), hold +0.7 ps at FF (``scan_in[8]`` into the scan
input of ``u_task_engine.responder.task_cpl_tdata[7]``) and 94.46 mW. Only 20 endpoints were
within 20 ps of failing: 19 inputs of the receive bus and one responder path.

Window engine RTL
-----------------

The census of layout T asked for a shorter S2 in the state bank. Three rewrites of
``rtl/state_bank.sv`` that keep every register were tried in a separate build:

- Prefix trees written out for the serial-number compares, the increment, the decrements and the
  saturating adds. The RTL proof against fabcc7b and the testbench passed, but synthesis made the
  tile larger (32,325 against 32,241 area units) and no faster than its own operators at 714 ps.
- Each operation computed on every source word (the word read in S1 and each CAM entry), with
  the result selected by the registered one-hot ``s2_bypass_select`` afterwards. The register by
  register proof cannot use the fact that the select is one-hot, and reported a difference on a
  small case. An exact form needs the arithmetic for every select code, about seven more copies
  a tile, which the cell area limit cannot take.
- The operation decoded from its kind and operands first, ring writes applied beside the
  arithmetic, and each late compare or carry passing one mux before the CAM. The RTL proof
  against fabcc7b passed (``make rtl-equivalence RTL_BASE=fabcc7b``), and so did the testbench
  (``--only lock,design,bench``). With ideal clocks on the routed layout the worst CAM word went
  from +53.7 to +58.3 ps, but the whole layout came out at -5.4 ps with 78 failing endpoints in
  the dispatcher and the receive stage, which the change does not touch.

Layouts of the same RTL moved by up to 20 ps in a unit that was not changed, so the third
rewrite's gain could not be told from that spread. Because run U already closes the tiles, none
of the three was kept, and the RTL of release 1.2 is that of release 1.1.

Receive stage by the east pins (run U1)
---------------------------------------

The east receive stage stands at the west edge of the buffer table, 97 um from its pins, because
the table's macros are flush with the east edge. Run U1 placed it in the table's eastern channel
instead, 17 to 31 um from the pins. ``rx_out`` was not a failing class in run U, since timing
repair sizes the stage's drivers at 714 ps, and U1 came out worse: -9.2 ps with 96 failing
inputs of the west stage (their hold cells changed with the new tree), overflow 51 edges and
98 um² more cells. The stage stays where it was.

Clock tree (runs U2 and U3)
---------------------------

The tree of run U has nine levels from the port to most registers, each 30 to 60 ps, and reaches
the registers 398 to 446 ps after the port. Two changes were tried:

- Useful skew of 40 ps (run U2). The builder left the tree as it was, cell for cell, because the
  skew bound of 20 ps already takes all the skew that it keeps back for routing (``CTS-0911``).
  Lifting the bound had cost about 10,000 hold buffers in run H (``runs/clock_and_route.rst``).
- SLVT buffers and clock gates in the tree (run U3). The tree came out 50 ps shorter (345 to 368
  ps at the tree stage), but the registers' arrivals spread from 48 to 82 ps once routed, hold
  repair added 5,134 buffers against 4,528, and the census fell to -20.9 ps with 143 failing
  endpoints in the responder, the buffer check and the west receive stage.

Neither was kept, and the tree is built as in release 1.1, in LVT.

Threshold voltages
------------------

Synthesis maps with the LVT, RVT and SLVT libraries, and timing repair may swap a cell to SLVT
on a late path. On runs U and V that gave 6.8% SLVT cells against the 32% allowed. The power census by
threshold (``scripts/power_census.py``, sign-off power check of run V at TT):

=========  =========  ==========  ============
Threshold  Instances  Power (mW)  Leakage (uW)
=========  =========  ==========  ============
SLVT       8,257      8.44        104.2
LVT        16,545     16.99       24.8
RVT        96,555     29.67       14.6
=========  =========  ==========  ============

An SLVT cell leaks about 20 times as much as an RVT one, and the 144 uW of leakage are 0.15% of
the block's power at TT. A BUFx4's input pin is 0.571 fF in SLVT against 0.539 fF in RVT (Liberty
at TT), so the swap costs its driver 6% more load.

ECO on the routed layout (run V)
--------------------------------

Run U's worst sign-off paths were inputs of the receive bus whose hold cells had been sized on
the wire estimates after the tree. On the extracted wires ``rx_in[586]`` held +28.3 ps of hold at
FF behind an HB3 and an HB4, which cost it about 80 ps at SS. The ECO stage now shrinks the hold
cells of every path within 30 ps of the setup limit to the smallest that keeps the hold margin,
and keeps 8 ps of hold instead of 5:

==============================  ==========  ==========
Figure                          U           V
==============================  ==========  ==========
WNS, census (ps)                +6.9        +16.1
Hold, ECO stage (ps)            +5.1        +7.9
Hold cells shrunk               0           19
Hold buffers added in the ECO   0           848
Cells                           19,821 um²  19,864 um²
Sign-off setup, SS (ps)         +14.9       +23.9
Sign-off hold, FF (ps)          +0.7        +0.8
Power at 714 ps                 94.46 mW    94.47 mW
Power at 800 ps                 n/a         88.69 mW
IR drop, VDD and VSS            n/a         1.44%, 1.66%
==============================  ==========  ==========

The sign-off hold stayed at +0.8 ps on the same scan input. The ECO reads that path at +7.4 ps.
Sign-off times each corner alone and takes the reference register of the port budgets nearest
that corner's mean arrival, where the ECO, with both corners loaded, takes one register for both,
and the fast-corner arrivals of the two differ by 6.6 ps. Reserving that much hold on every input
port in the ECO added 399 hold buffers more and took ``rsp_tvalid`` into ``rsp_tready`` to
-1.7 ps, so it was not kept.

The power at 800 ps is ``make power-period`` on layout V: the power check alone in a copy of the
sources, constraints and configuration with the period set to 800 ps.

Drop at the row ends (run W)
----------------------------

Run V passed the IR check at 1.44% on VDD and 1.66% on VSS. The worst nodes lay at the ends of
rows that stop at a macro's halo: on VSS the clock buffer ``clkbuf_leaf_0_clk`` (BUFx12, at 155.6,
96.1 um, beside a regfile of tile 2) read 11.59 mV, on VDD the flops of the east receive stage at
the west edge of the buffer table read 10.07 mV, and ``clkbuf_leaf_2_clk`` at the next row end
10.03 mV. The rail straps on M5 stand every 5.4 um, so the last cells of such a row are fed
along their M1 and M2 rails from one side only, up to a whole strap pitch away. The tree builder
puts its large buffers at the centroid of their loads, which in the bank field lands on the row
ends beside the regfiles, and the receive stage is placed at a row end on purpose. This is the
same spot that set release 1.1's peak at ``clkbuf_5_8__f_clk``.

Run W added one M5 strap pair over the end of every row that a macro stops, 13 pairs in all
(one more end already lies under a rail strap), and had the floorplan keep the north and south
pins off them as it does off the rail straps. Its ECO stage also repaired setup up to 15 ps,
where it had only repaired a miss before:

==============================  ==========  ==========
Figure                          V           W
==============================  ==========  ==========
IR drop, VDD                    1.44%       1.24%
IR drop, VSS                    1.66%       1.18%
Worst VDD node                  10.07 mV    8.71 mV
WNS, census (ps)                +16.1       +6.7
Sign-off setup, SS (ps)         +23.9       +9.4
Sign-off hold, FF (ps)          +0.8        +4.5
Power at 714 ps                 94.47 mW    93.29 mW
Overflow, global route          41 edges    43 edges
==============================  ==========  ==========

The straps removed the cause: the clock buffers no longer stand out, and the worst VDD node is
still a flop of the east receive stage, 1.3 mV lower. They were not kept, because the pins must
stay where release 1.1 has them (see Pins below), and 15 of those M5 pins lie on or within a
spacing of the 13 new pairs at the die edge (W's first route, with its pins placed as before,
left 21 shorts on seven such pins). A pair that stopped short of the die edge would leave the
pins alone. The grid's own M5 stripes run the full height of the core, so such a pair has to be
drawn by the flow's own code, which was not done. The row ends stay as in release 1.1, and pass
the limit with 0.34% to spare on VSS.

Pins
----

Every layout at 714 ps had moved most north and south pins: 1,528 of the 1,802 on run V and
1,541 on run W differ from release 1.1 in the routed DEF. The pin placer orders the pins inside
each interface's region by the netlist, and synthesis at 714 ps gives another netlist. The
receive bus and the clocks, which the floorplan places by rule, had not moved. The floorplan now
places the north and south pins from ``flow/pin_placement.tcl``, written by
``scripts/write_pin_placement.tcl`` from release 1.1's routed database, and its PINS section is
then the same as that of release 1.1's floorplan, byte for byte.

The same cause had already moved the pins once. Release 1.0's floorplan, rebuilt from 04e48fc,
differs from release 1.1's in 1,554 of the 1,802 north and south pins, because the clock gating
of release 1.1 changed the netlist. Release 1.1's records said that it kept release 1.0's pins,
and that was not checked at the time. Release 1.2 keeps release 1.1's pins, which
``doc/integration.rst`` lists.

Clock gates enabled late (run X)
--------------------------------

W's worst sign-off path ran from ``wreq_tready`` into the enable of the dispatcher's output gate
at +9.4 ps. A clock gate stands high in its branch, so its clock pin sees the edge about 180 ps
before the registers that the port budgets count from, and the RVT gate that the wrapper
instantiates asks 67 ps of setup, the LVT one 54. The ECO stage now gives every gate whose enable
path is within 30 ps of the limit the LVT twin of the same footprint (two gates on run X:
``u_task_engine.dispatcher.output_gate`` and one context gate of the responder), before its setup
repair. The census put the dispatcher's gate at +13.6 ps against +6.7 on W.

Run Z, the layout of release 1.2
--------------------------------

Run Z is run V's flow with the pins of release 1.1, the ECO's setup repair to 15 ps and its late
clock gates in LVT (one gate, the dispatcher's output gate, enabled at +21.0 ps before the ECO).
The fixed pins changed the placement once more, and the census and the ECO stage read:

==============================  ==========  ==========
Figure                          V           Z
==============================  ==========  ==========
WNS, census (ps)                +16.1       +4.0
Endpoints below +20 ps          1           6
Hold, ECO stage (ps)            +7.9        +5.8
Hold buffers added in the ECO   848         1,823
Overflow, global route          41 edges    35 edges
Cells                           19,864 um²  19,881 um²
SLVT share                      6.8%        6.3%
``clk`` at the registers (ps)   398 to 446  374 to 446
==============================  ==========  ==========

Five of the six endpoints within 20 ps of failing are ``rx_out`` pins of the east receive stage,
97 um from its flops, at +4.0 ps in the census. The ECO stage, which times both corners in one
session and so counts the port budgets from another reference register, read them at +17.0 ps.
The sign-off slack check (``--only slack``, out folder of its own) read setup +22.8 ps at SS,
the worst from a CAM pointer of tile 3 into ``u_bank_field.s_access_rdata[3]``, and hold +4.9 ps
at FF, into the write port of the buffer bank 7 macro.

Its whole base sign-off run (run 10 of ``runs/signoff.rst``) passed with the same slack, and the
figures of release 1.2 stand beside those of release 1.1 (run T at 800 ps):

==============================  ==============  ==============
Figure                          T, 800 ps       Z, 714 ps
==============================  ==============  ==============
Power, workload, TT             88.06 mW        94.13 mW
Power at 800 ps                 88.06 mW        88.39 mW
Cells                           19,772 um²      19,881 um²
Setup, SS                       +34.3 ps        +22.8 ps
Hold, FF                        +2.8 ps         +4.9 ps
IR drop, VDD and VSS            1.31%, 1.34%    1.60%, 1.58%
Clock-pin slew at TT            41.7 ps         38.6 ps
Port registers from the mean    20.4 ps         25.3 ps
SLVT share                      2.5%            6.3%
Placed standard cells           120,486         121,706
==============================  ==============  ==============

The power at 800 ps is ``make power-period`` on layout Z, and ``make power-period
PERIOD_CHECKS=slack`` timed the same layout at 800 ps: setup +108.8 ps at SS on the same path,
86 ps more, and hold +4.9 ps at FF. The power census at 714 ps is the same
as run V's within 0.4 mW (standard cells 54.9 against 55.3 mW), the clock tree 12.7 mW against
release 1.1's 11.5 at 800 ps, which is about 2% less energy a cycle (9.0 against 9.2 pJ). Stepping B on layout Z takes 0 and
9 spare gates and one spare flop (``spare_79_99_flop0``, on ``ring_clk``), its three variants are
proved equal to their patched RTL, and no layer below M1 differs from the base's GDS.

Sign-off of layout Z: the base's whole run with the record (run 10 of ``runs/signoff.rst``) and
stepping B's (run 12, after its first run 11 had failed in the bench's sticky reject sweep, whose
patch was corrected) gave SIGNOFF PASS, and the release run of both revisions from a fresh clone
of 1f0fcb7 (run 13) gave SIGNOFF PASS on both under the release bars.

What was not done
-----------------

* The east receive stage stays 97 um from its pins, and ``rx_out`` is the class closest to
  failing in the census (+4.0 ps). Sign-off read it with more margin.
* The row-end straps that removed the IR peak were not kept, since they need a strap pair that
  stops short of the die edge.
* The new survivor of mutant draw 1 at 714 ps was not analysed (``tb/README.rst``).
* No layer assignment was made for long nets. Upsizing was left to timing repair, and the census
  showed no failing class that needed more.
