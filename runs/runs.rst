Runs
====

The runs up to F are at ``CONNECTIONS`` = 2,048 (48 macros), the later ones at 1,024 (28
macros). Timing is at the slow corner
(SS, 0.63 V, 100 C) in the functional mode, with the scan flops and clock gates in, 5% OCV, 10%
on the SRAM macros and 25 ps of setup uncertainty; hold is at the fast corner with 8 ps. Until
the clock tree is built the clocks are ideal, and wires are estimated from the placement. Figures
that involve the SRAMs rest on their typical-only views and are estimates. Overflow is read from
a trial global route up to run G: the share of the die that asks for more than the detailed
router fills with ease, and the peak. From run H on, the clocks are propagated through the built
tree, overflow is that of the global route (gcell edges over the reserved capacity), and the
figures of runs J to P are read on the extracted routes in the ECO stage. From the speed grade
on, the clock is at 714 ps, and WNS and TNS are the timing census's (functional constraints, SS
alone, on the ECO stage's extraction), while hold is the ECO stage's own figure at FF.

==========================================  ==============  ========  =========  =========  ===========  =====  ===============================
Run                                         Stage reached   WNS (ps)  TNS (ps)   Hold (ps)  Overflow     DRC    Area
==========================================  ==============  ========  =========  =========  ===========  =====  ===============================
`First synthesis`_ (168,637 cells)          synthesis       n/a       n/a        n/a        n/a          n/a    23,866 um² cells, 23,033 macros
`First placement`_ A, receive free          detail_place    -292.6    -46,590.7  -7.1       8%, 123%     n/a    core 360.1 x 226.8 um, 65%
`First placement`_ B, receive fenced        detail_place    -300.0    -36,282.1  -7.1       6%, 123%     n/a    core 360.1 x 226.8 um, 65%
`First placement`_ C, receive placed        detail_place    -260.0    -10,371.0  -7.1       8%, 122%     n/a    core 360.1 x 226.8 um, 65%
`First placement`_ C2, netlist of 161k      detail_place    -223.7    -45,562.8  -7.1       8%, 121%     n/a    core 359.3 x 224.6 um, 65%
`First placement`_ D, netlist of 155k       detail_place    -171.4    -23,013.5  -7.2       7%, 123%     n/a    core 359.4 x 222.5 um, 65%
`First placement`_ E, setup repair          detail_place    +24.1     0.0        -7.0       7%, 123%     n/a    core 359.4 x 222.5 um, 65%
`First placement`_ F, netlist of 153k       detail_place    +43.0     0.0        -7.1       7%, 124%     n/a    core 358.5 x 222.5 um, 65%
`Placement at 1,024`_ G                     detail_place    +25.4     0.0        -7.1       3%, 124%     n/a    core 317.4 x 198.7 um, 58%
`Clock tree and routing`_ H, free skew      cts             +10.1     0.0        +10.0      n/a          n/a    61%, 19,372 hold buffers
`Clock tree and routing`_ H2, skew 20 ps    cts             +28.5     0.0        +9.8       n/a          n/a    60%, 9,561 hold buffers
`Clock tree and routing`_ I, first route    detail_route    +25.7     0.0        +5.7       2,566 on M6  110    60%
`Clock tree and routing`_ J, pins off       final           +22.2     0.0        +5.7       5 edges      0      60%, wells cut by strips
`Clock tree and routing`_ K, grid 5.4 um    final           +33.1     0.0        +3.8       32 edges     0      60.2%
`Clock tree and routing`_ L, spare leaves   final           +19.8     0.0        +5.4       138 edges    0      60.4%, 12,887 hold buffers
`Closure`_ M, leaf slew                     final           +39.4     0.0        +5.6       60 edges     0      12,899 hold buffers
`Closure`_ N, hold delay cells              final           +35.2     0.0        +7.4       49 edges     0      11,896 hold buffers
`Closure`_ O, missed ends only              final           +50.9     0.0        +0.4       61 edges     0      5,432 hold buffers
`Closure`_ O2, ECO keeps 3 ps               final           +50.9     0.0        +3.3       61 edges     0      5,448 hold buffers
`Closure`_ P, ECO keeps 5 ps                final           +51.0     0.0        +5.1       61 edges     0      5,529 hold buffers
`Stepping B`_ on P, both changes            final           +51.0     0.0        +5.1       n/a          0      0 cells changed, 38 nets rerouted
`Flow power`_ 1, gated RTL                  final           +47.8     0.0        +5.0       52 edges     0      90.5 mW, 2,842 tree buffers
`Flow power`_ 2, outputs behind inverters   final           +48.3     0.0        +5.0       49 edges     0      90.5 mW, 2,560 tree buffers
`Flow power`_ 3, gates fixed on flops       final           +16.6     0.0        +3.9       55 edges     0      89.7 mW, 2,799 tree buffers
`Flow power`_ 4, gates apart moved          final           +31.8     0.0        +4.1       75 edges     0      88.0 mW, 2,100 tree buffers
`Flow power`_ 5, gates fixed after tree     final           +16.9     0.0        +3.3       35 edges     0      87.9 mW, 2,100 tree buffers
`Flow power`_ 6, gates moved at tree        final           +20.0     0.0        +5.1       58 edges     0      87.9 mW, 1,860 tree buffers
`Power recovery`_ Q, shrunk outline         detail_route    n/a       n/a        n/a        57 edges     262    core 316.4 x 198.7 um
`Power recovery`_ Q, banks and free map     final           +47.8     0.0        +5.0       52 edges     0      90.5 mW
`Power recovery`_ R, every unit gated       final           +28.9     0.0        +5.1       55 edges     0      89.4 mW, 20,053 um² cells
`Power recovery`_ S, packed arrays          final           +38.7     0.0        +4.5       58 edges     0      88.8 mW, 19,923 um² cells
`Power recovery`_ T, ports and tree         final           +26.6     0.0        +5.1       71 edges     0      88.1 mW, 19,772 um² cells
`Speed grade`_ T timed at 714 ps            final           -59.4     -14,780    +5.1       71 edges     0      19,772 um² cells
`Speed grade`_ U, synthesized at 714 ps     final           +6.9      0.0        +5.1       41 edges     0      94.5 mW, 19,821 um² cells
`Speed grade`_ U1, east stage by its pins   final           -9.2      -400       +5.1       51 edges     0      19,920 um² cells
`Speed grade`_ U2, useful skew 40 ps        cts             n/a       n/a        n/a        n/a          n/a    tree identical to U's
`Speed grade`_ U3, SLVT tree                final           -20.9     -710       -15.8      39 edges     0      19,825 um² cells
`Speed grade`_ V, hold cells shrunk         final           +16.1     0.0        +7.9       41 edges     0      94.5 mW, 19,864 um² cells
`Speed grade`_ W, row-end straps            final           +6.7      0.0        +7.3       43 edges     0      93.3 mW, 19,822 um² cells
`Speed grade`_ X, late gates in LVT         final           +5.9      0.0        +7.5       43 edges     0      19,821 um² cells
`Speed grade`_ Z, pins of release 1.1       final           +4.0      0.0        +5.8       35 edges     0      19,881 um² cells
`Release 1.3`_ AA, modulo and alternation   final           +20.3     0.0        +7.4       53 edges     0      94.9 mW, 19,912 um² cells
==========================================  ==============  ========  =========  =========  ===========  =====  ===============================

.. _First synthesis: first_synthesis.rst
.. _First placement: first_placement.rst
.. _Placement at 1,024: placement_1024.rst
.. _Clock tree and routing: clock_and_route.rst
.. _Closure: closure.rst
.. _Stepping B: stepping_b.rst
.. _Power recovery: power_recovery.rst
.. _Flow power: flow_power.rst
.. _Speed grade: speed_grade.rst
.. _Release 1.3: release_1_3.rst

The sign-off runs on layouts J, K, L, P, S and T are recorded in `Sign-off`_, and those of stepping B in
`Stepping B`_.

.. _Sign-off: signoff.rst
