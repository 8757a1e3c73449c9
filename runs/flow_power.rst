Power of the port buffers and the clock tree
============================================

These runs take the RTL of commit 18004b4, in which most holding registers are clock-gated, on
the fixed outline of commit 413e503, from synthesis to GDS with 4 threads. They change only the
port buffering and the clock tree stage. Power is the sign-off command's ``power`` check at TT on
the workload run (``--only power``), split into classes by ``scripts/power_census.py``. It is an
estimate, since the SRAM views are typical only. Timing is that of the ECO stage on its extracted
wires (SS for setup, FF for hold) unless a row names the sign-off command.

=====  ==================================================================================
Run    Flow
=====  ==================================================================================
1      the flow of commit 413e503, unchanged
2      no output buffer behind an inverter, inputs bare until hold repair
3      as 2, but outputs keep their buffer where the inverter stands over 20 um from the
       pin, every clock gate is moved onto its flops at placement and fixed, and the
       leaves aim at 60 ps
4      as 3, but only the gates that stand apart from their flops are moved
5      as 4, and every gate fixed once the tree is built
6      as 5, but the gates are moved at the start of the tree stage, and leaf sizing
       looks at register clock pins only (the flow as committed with this record)
=====  ==================================================================================

A build of the committed flow gave the same final DEF and netlist as run 6, byte for byte.

The flow runs are numbered apart from the layout runs Q to T of ``power_recovery.rst``. Run 1 is
the layout of run Q there. Run T there takes the flow of run 6 on the RTL in which every unit is
gated.

Port buffers (runs 2 and 3)
---------------------------

``buffer_ports`` put a BUFx3 on 1,523 inputs and 1,302 outputs, and in run 1 the cells between
each port and its register drew 5.15 mW: 2.90 mW on ``rx_out``, 0.79 mW on ``rx_in``, 0.60 mW on
``wreq_tdata`` and 0.44 mW on ``desc_tdata``. To see what the buffers do, the ports were timed on
the stitched placement of run 1 with and without them:

* Inputs keep at least 195 ps of setup slack without a buffer (``rsp_tdata`` misses by 65 ps
  either way until repair), and the BUFx4 of the constraints drives their wires with at most
  195 ps of slew at SS, against the 320 ps of the library.
* Hold at the inputs is -7 to -10 ps without a buffer and +1 ps with it, before the tree. Once
  the tree is built, hold repair puts a delay cell behind nearly every data input in any case
  (run 1: 700 of the 704 ``rx_in`` bits carry a BUFx2 and then an HB3 or HB4).
* Every data output is driven by the inverter behind its register's QN. Without the buffer that
  inverter drives the pin, at 110 to 195 ps of slew at SS, and the output paths keep their
  setup.

Run 2 took the buffer off every output behind an inverter and left every input bare. The port
buffers fell from 3.28 to 0.64 mW, but the total only from 90.54 to 90.49 mW, because setup repair
rebuilt the ``rx_out`` wires, which run 50 to 100 um from the second receive stage to the east
pins. Their path rose from 2.90 to 3.40 mW, with 620 repair buffers and larger inverters on it.
The sign-off command passed ``slack``, ``clocks`` and ``electrical`` on run 2. The electrical
check printed ``port_buffers: 0 ports meet logic with no buffer or pad between``, so an inverter
at an output and a delay cell at an input count as the port's buffer.

From run 3 on, an output keeps its buffer where the inverter stands more than 20 um from the pin.
In run 6 that removed 695 of the 1,302 output buffers. It kept 525 on ``rx_out``, whose second
stage mostly stands 50 to 110 um from the east pins, 35 on ``wreq_tdata``, the 16 on ``scan_out``
(driven by a flop) and 31 on other outputs. Most inverters of ``wreq_tdata``,
``task_cpl_tdata`` and ``ring_out_data`` stand within 2 um of their pins. The inputs stay bare until hold repair in the
tree stage, and a BUFx2 then goes on each of the 230 inputs that still drive anything but a
buffer: 155 bits of ``desc_tdata``, the ring, doorbell and some response bits, 4 of the
``scan_in`` pins and 10 valid, ready and reset inputs.

==================  =========  =========  =========
Port path (mW)      Run 1      Run 2      Run 6
==================  =========  =========  =========
``rx_out``          2.90       3.40       2.83
``wreq_tdata``      0.60       0.48       0.49
``rx_in``           0.79       0.38       0.45
``desc_tdata``      0.44       0.29       0.33
``rsp_tdata``       0.20       0.13       0.11
``check_data``      0.12       0.04       0.04
other ports         0.11       0.08       0.09
all ports           5.15       4.79       4.33
==================  =========  =========  =========

Clock tree (runs 3 to 6)
------------------------

The tree of run 1 held 2,842 buffers at 10.93 mW. Its 380 ungated leaves, BUFx8 with 22 flops on
average, drew 5.02 mW, of which about 2.45 mW charges the flops' clock pins and 1.79 mW is the
buffers' own. The nets that feed the 491 clock gates drew 1.93 mW, the inner nets 1.62 mW, the
28 SRAM clock buffers 0.87 mW, and every gated subtree together 1.49 mW. The leaves sat at 17 ps
median and 27 ps at most at TT on the extracted wires, against the flow's target of 50 ps, because
the tree builder aimed them at 37.5 ps, a pace that it takes from the libraries. That aim is at SS, where the leaves read 1.42 times their TT slew. The flow now gives the builder
60 ps, about 42 ps at TT.

The clock gate check (``scripts/check_clock_gates.tcl``) failed on run 1 with 17 of 491 gates
apart from their flops. The write gates of the eight buffer banks stood 48 to 72 um from their
104 flops, under 19 to 27 tree buffers each, and the CAM and response queue entry gates of tiles 3,
5 and 7 stood 20 to 35 um off. Release 1.0 fails it the same way, with 19 of 187 gates.

Three things stood in the way of moving them:

* The tree builder places every gate that is not fixed. A bank's write gate moved onto its flops
  was back at (218.7, 103.1) um after the tree, where placement had left it.
* With every gate fixed, the builder built 3,029 buffers in place of 2,055 (run 4's placement),
  and in run 3, where every gate sat fixed on its centroid, it reported that the tree was deep
  and built 2,754 buffers at no gain in power.
* Where the gates were moved and fixed at placement (runs 4 and 5), 8 of them ended up to
  21 um from their flops again, because the repairs and legalizing that follow in that stage
  drew flops away from them (the output registers of dispatch and response by 20 um, towards
  their pins).

Run 6 therefore moves the gates that stand apart (240 of 491) onto their flops at the start of
the tree stage, fixes those, leaves the others to the builder, and fixes every gate once the tree
is built. The leaf sizing after the spare flops are hung now looks at register clock pins only. In
run 4 it had stepped nets that feed clock gates alone up to BUFx24 (nine of them, at about 40 uW
each), and the wire still kept six at 50 to 66 ps.

===========================================  ==========  ==========  ==========
Clock tree                                   Run 1       Run 4       Run 6
===========================================  ==========  ==========  ==========
Tree buffers                                 2,842       2,100       1,860
Ungated leaves, flops per leaf               380, 22.1   550, 15.2   288, 29.1
Ungated leaves (mW)                          5.02        4.59        4.55
Other ungated buffers, SRAM ones aside (mW)  3.55        2.59        2.44
Gated subtrees (mW)                          1.49        1.30        1.29
Clock-pin slew at TT, median and worst (ps)  17, 27      22, 42      22, 42
Skew of the flops at SS and FF (ps)          58, 21      63, 31      64, 31
Gates apart from their flops                 17          8           0
===========================================  ==========  ==========  ==========

The slews and skews are those of the extracted wires (the skew from ``check_clock_tree``). The
sign-off command's ``clocks`` check passed on runs 2 and 6:

.. code-block:: text

   run 2  slew/func/TT: 34.371 ps (at most 60), u_bank_field.gen_tile[5].tile.pipeline.s2_word[107]$_DFF_P_/CLK; 0 of 30534 pins over
          port_skew/func/SS/clk: 0.020687 ns (at most 0.04), u_task_engine.check_unit.check_address[12]$_DFF_P_/CLK at 0.3754, mean 0.3547; 0 of 2852 port registers over
   run 6  slew/func/TT: 41.795 ps (at most 60), u_rx_pipe.stage_west[663]$_DFF_P_/CLK; 0 of 30534 pins over
          port_skew/func/SS/clk: 0.023682 ns (at most 0.04), u_rx_pipe.stage_east[81]$_DFF_P_/CLK at 0.3456, mean 0.3693; 0 of 2852 port registers over

Results
-------

==========================================================  =========  =========  =========
Class (mW)                                                  Run 1      Run 2      Run 6
==========================================================  =========  =========  =========
clock tree buffers                                          10.93      11.48      9.19
port buffers                                                3.28       0.64       1.51
inverters behind a flop's QN                                3.68       3.45       3.73
other inverters, inserted by timing repair                  3.61       4.50       3.94
other inverters, from synthesis or rebuilt logic            0.68       1.12       0.74
hold cells and hold buffers                                 0.43       0.56       0.69
repair buffers                                              2.11       3.11       2.32
flops, clock gates, macros and other logic                  26.62      26.43      26.60
standard cells                                              51.34      51.29      48.72
total of the power check                                    90.54      90.49      87.92
==========================================================  =========  =========  =========

Run 6 draws 87.92 mW against the limit of 92.0 mW, 2.62 mW under run 1. The tree gives 1.74 mW of
it and the cells between the ports and their registers 0.82 mW, and the other classes move within
their noise, the new hold cells included. Runs 3, 4 and 5
gave 89.73, 88.00 and 87.93 mW. Between runs that change nothing in a class, its figure moved by
up to 0.3 mW, since repair takes a different course each time.

===================================  =======  =======  =======  =======  =======  =======
Figure                               1        2        3        4        5        6
===================================  =======  =======  =======  =======  =======  =======
Setup at SS, extracted (ps)          +47.8    +48.3    +16.6    +31.8    +16.9    +20.0
Hold at FF, extracted (ps)           +5.0     +5.0     +3.9     +4.1     +3.3     +5.1
Setup at SS, sign-off (ps)           n/a      +54.9    n/a      n/a      n/a      +28.8
Hold at FF, sign-off (ps)            n/a      +2.8     n/a      n/a      n/a      +2.3
Hold cells                           5,374    5,624    7,538    6,306    6,319    6,410
Cell area (um²)                      19,888   19,729   19,942   19,717   19,727   19,731
Router DRC                           0        0        0        0        0        0
===================================  =======  =======  =======  =======  =======  =======

TNS is 0 in every run. The sign-off rows are the command's ``slack`` check, which passed in both
modes at every corner on runs 2 and 6 (release 1.0: +53.3 ps and +2.5 ps). Run 6 gives up 26 ps
of setup against run 2 at sign-off, where the leaves' slower edges and the wider skew count. The
cell area leaves out fill, decaps and taps, as the sign-off command counts it (20,076 um² in
release 1.0, at most 20,100).

On run 6, ``make check-flow``, ``make check-layout`` (with the clock gate check),
``make check-targets``, ``make equivalence`` and ``make scan-shift`` pass:

.. code-block:: text

   PASS  func_slack               setup 20.0 ps, hold 5.1 ps, not pending: none
   PASS  clock_tree  clk macros 35 to 53 ps ahead at slow, clk skew 64 ps at slow, clk macros 8
         to 25 ps ahead at fast, clk skew 31 ps at fast, ring_clk skew 2 ps at slow, ring_clk skew
         1 ps at fast (macros 30.0 to 60.0 ps ahead of the flops' mean), 6409 hold buffers
   PASS  clock_gates  491 of 491 gates near their flops (within their mean spread or 5 um), 0
         without flops, 0 unplaced, 0 other cells below gates
   check_targets: 21 passed, 0 failed
   equivalence: PASS
   scan_shift: PASS, 16 chains shift 256 bits each

What the runs leave open
------------------------

The whole sign-off command was not run on any of these layouts. Runs 2 and 6 passed ``slack``,
``clocks`` and ``electrical``, and every run passed ``power``. IR drop, DRC, LVS, gate-level
simulation and the crossing checks were not run, and neither were the hand-off views or stepping
B on the new base.

The larger leaves cost hold: the flops' skew at FF rose from 21 to 31 ps, and hold repair added
about 1,000 delay cells (0.26 mW). Two tree nets of run 6 that feed clock gates also carry SRAM
clock buffers 150 to 230 um away (Manhattan), which the SRAM search picked for their arrival, and
their far ends read 99 and 157 ps of slew at TT. No limit applies at those buffers, and the SRAM
clock pins stay 35 to 53 ps ahead of the flops' mean at SS and 8 to 25 ps at FF.
