Clock gating of the task engine's holding registers
===================================================

The power census of the routed release 1.0 (per-instance power at TT on the workload) found
registers in the response, send-return, dispatch and attribute units that are clocked every
cycle but hold their value through a feedback mux on most of them. These four units held 817 of
the 7,395 such flops:

===============================  =====  ==========
Unit                             Flops  Power (mW)
===============================  =====  ==========
``u_task_engine.responder``        514       0.809
``u_task_engine.dispatcher``       166       0.282
``u_task_engine.attributes``        77       0.117
``u_task_engine.slot_returner``     60       0.101
===============================  =====  ==========

The responder row adds the census rows of the unit and of its contexts (482 and 32 flops).

Change
------

Each group of registers that update together now sits behind its own clock gate, with
``scan_en`` as the test enable. The enable is the OR of every condition that writes any register
of the group, the unit's reset included where the reset writes them. Inside the gate every
register keeps its name, width and next-value expression, so the proof pairs it with release
1.0's register of the same name.

===========  =====================================================  =====  =====  ==================================
Unit         Registers                                              Flops  Gates  Enable
===========  =====================================================  =====  =====  ==================================
Response     ``r_queue``, per entry                                   222      3  response written to the entry
Response     ``task_key`` and the stored result flags, per context    160     16  bank result for the context
Response     ``outcome``, ``done`` and ``free_ids``, per context       64     16  reset, claim, judgement, shown
Response     ``credit``, per buffer bank                               24      8  reset, retire to the bank, its pop
Response     ``after_last``                                            16      1  reset, any finished context
Send return  ``queue``, per entry                                      54      3  completion written to the entry
Dispatch     ``slot_qp``, per slot                                    120      5  attribute word for the slot
Dispatch     ``cancel_busy``                                            8      1  reset, head cancel, cancel popped
Attributes   the held ring access (``ring_*``)                         45      1  reset, accept, issue, done
Attributes   ``read_data``                                             32      1  read in the read stage
Total                                                                 745     55
===========  =====================================================  =====  =====  ==================================

Two enables are wider than the write that they cover, because the task completion ready pin
would otherwise reach a clock gate. The context state gate opens for every cycle in which the
context is shown, and the round-robin pointer gate for every cycle with a finished context.
The enables are otherwise built from registers and short decodes. A timing run on the
synthesized netlist at SS, with the two clocks and the port delays alone (ideal clocks, no
wires), gives the worst new enable (``cancel_gate``, through the head's cancel decision) 279 ps
of slack, against 308 ps for the dispatch output gate that release 1.0 already had.

Of the 817 flops, 72 stay ungated:

* The responder's ``showing`` and ``task_cpl_tvalid`` load whenever the host is ready, which is
  nearly every cycle in the workload (``task_cpl_tready`` is high 99.99% of the time).
* The queue pointers and counts of all three queues, ``free_count`` and the dispatch
  ``occupancy`` change with every response, completion or task, and are two to five flops each.
* ``write_busy`` changes twice per task and a gate per bank would cover one flop. A single gate
  would open on most cycles at one task per two cycles.
* The dispatch slot flags ``held``, ``landed`` and ``resulted`` (three per slot) are idle on
  about 70% of cycles, but the enable would need the pop of the head. That pop depends on the
  work request ready pin and on the head's cancel decision, so the enable path is long for an
  estimated gain of about 10 uW.
* ``wreq_tvalid`` and ``out_beat1`` follow the work request output on every cycle.

The read of each 3-entry queue and of the 5-entry dispatch slots with a pointer that can pass
the end is left exactly as it was, so synthesis still warns about those reads (14 lines, the
same as before).

Results
-------

Synthesis at SS against the functional constraints (``make synth THREADS=4``):

===========================  ===========  ==============  ===========
Figure                       Release 1.0  Commit 413e503  This change
===========================  ===========  ==============  ===========
Cells                            100,981          98,752       98,243
Registers                         29,974          29,974       29,974
Clock gates                          187             491          546
Area (um\ :sup:`2`)             32,366.5        32,255.8     32,210.7
Margin on 800 ps (estimate)         1 ps            1 ps         6 ps
SLVT flops                           467             689        1,161
===========================  ===========  ==============  ===========

The extra SLVT flops are the east stage of the receive pass-through and the work request output
register, where synthesis spends its margin on the port paths. None of them is in the gated
units.

The equivalence checker proves the synthesized netlist of this RTL equal to the RTL of release
1.0 (commit 04e48fc), register by register, with each clock gate read as the enable of its
flops and ``scan_en`` held at 0 (``make rtl-equivalence THREADS=4``). It ended with exit 0 in
strict mode, and the target printed ``equivalence: PASS``.

The sign-off command's design and testbench groups pass on the committed RTL, with the workload
figures unchanged:

.. code-block:: text

   PASS  design       14 of 14 items passed, 15 s
   PASS  bench        16 of 16 items passed, 145 s
   figures: bench_response_rate=1 bench_send_cpl_rate=1 bench_check_rate=1 bench_dispatch_rate=0.5
   bench_dispatch_latency_max=6 bench_check_latency_max=5 bench_cycles=11917
   SIGNOFF PARTIAL iser_sched (not signed off): 2 passed; not run: lock, coverage, ...

Fault run
---------

To show that the proof sees a missing write condition, the reset was dropped from the
responder's context state gate in an uncommitted copy, leaving
``enable(claim || arrived_last || showing[index])``. Synthesis and the proof were run again. The
proof ended with exit 1 (not equivalent) and the target printed ``equivalence: FAIL (exit 1)``.
It reported 32 differing points at register data pins. The first four named were
``u_task_engine.responder.free_ids[0]`` to ``free_ids[3]``, and the clock net of ``free_ids[0]``
was named as the suspect. The other 28 points were not listed by name. The reset writes
exactly 32 flops behind these gates (16 ``free_ids`` and 16 ``done``).

The line was then restored. Synthesis gave the same netlist as before the fault run, and the
proof passed again.

Not checked
-----------

No layout, timing with a clock tree or power run was made on this RTL, so the saving is not
measured. With the census figures of about 1.5 uW for a clocked idle flop, 0.3 uW for a gated
one and 0.6 uW for a clock gate, and the enable activity of release 1.0's workload run, it is
estimated at about 0.7 mW at TT. The enable timing above uses ideal clocks. The real margin
depends on how much earlier the clock reaches each gate than its flops after the clock tree is
built. Scan shift and the four-state reset run were not repeated.
