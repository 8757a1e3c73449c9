Clock gating of the bank field and the ring access engine
=========================================================

Release 1.1 must come down from 100.8 mW to 92.0 mW at the same outline and targets. The
power census of the routed release 1.0 (``scripts/power_census.py``, per-instance power at TT on
the workload) found flops in the bank field and the ring access engine that are clocked every
cycle but only hold their value through a feedback mux. These are its rows for the units
changed here, all on ``clk``.

==================================================  =====  ==========
Unit                                                Flops  Power (mW)
==================================================  =====  ==========
``u_bank_field.gen_tile[*].tile.local_pick``          245       0.407
``u_ring_access``                                     183       0.278
``u_bank_field.gen_tile[*].tile.pipeline.cam``         32       0.093
``u_bank_field.gen_tile[*].tile.completion_queue``     56       0.090
``u_bank_field.gen_tile[*].tile.response_queue``       56       0.090
``u_bank_field.gen_tile[*].tile.host_queue``           56       0.086
``u_bank_field.doorbells``                             38       0.064
``u_bank_field.completion_lane``                       27       0.049
``u_bank_field.response_lane``                         26       0.048
``u_bank_field.host_lane``                             27       0.046
``u_event_cross``                                      26       0.039
``u_bank_field.fetch_pick``                            19       0.037
``u_bank_field.gen_tile[*].tile``                      16       0.029
``u_bank_field.sweep``                                  8       0.012
total                                                 815       1.368
==================================================  =====  ==========

Change
------

Registers that update together now share a clock gate (``clock_gate``, test enable on
``scan_en``). Each gate's enable covers every condition that writes one of its registers, the
reset included, and each register keeps its name, width and next-value expression. Where the
exact write condition would put a long decode on the enable, a wider condition from registers
stands in for it (a held entry for a pop, the head's bank for a credit-checked issue, both
access states of the ring access engine for the attribute unit's done pulse, ``doorbell_ready`` in
place of the doorbell valid pin).

==============  =================================================  ======================================  =====  =====
Unit            Registers                                          Enable                                  Flops  Gates
==============  =================================================  ======================================  =====  =====
tile picker     ``pointer``                                        reset, grant to the tile                  112      8
tile picker     ``winner_index``, ``winner_valid`` of a class      reset, grant, the class's search cycle    128     16
ring access     ``command_*``                                      ``start``                                  53      1
ring access     ``access_error``, ``access_rdata``                 result while serving                       33      1
ring access     ``s_access_*``, ``a_access_*``                     state DECODE or ATTR_ACCESS                89      1
bank queues     ``write_slot``, ``head_slot``, ``count``           reset, push, held entry                   168     24
forwarding CAM  ``pointer``, ``valid``                             reset, write                               32      8
lanes           ``credit`` of one bank                             reset, head for the bank, credit back      72     24
event crossing  ``reject_total``, ``error_total``                  reset, arriving event, nonzero total       13      1
event crossing  ``event_count``, ``event_bits``                    ``send``                                   12      1
doorbells       ``skid_connection``, ``skid_count``                port register held, ready high             18      1
central picker  ``pointer``, ``last_class``, ``fetch_connection``  reset, pick                                18      1
sweep           ``sweep_valid``, ``sweep_address``                 reset, sweep running                        8      1
total                                                                                                        756     88
==============  =================================================  ======================================  =====  =====

Note that the tile picker's enables take neither its pick result nor the central picker's
next pick, because the winner search is the tile's longest path. The capture registers of the
ring access crossing and the event crossing are gated on their capture condition alone, so the
data stays held while the request crosses and the crossing names in ``signoff/iser_sched.toml``
still match.

These 59 of the census's flops stay on the free clock:

* ``phase`` of the tile picker, which toggles every cycle.
* The control flops of the ring access engine (``state``, ``run``, ``serving``,
  ``access_acknowledge``, ``s_access_valid``, ``a_access_valid``), of the lanes (``main_valid``,
  ``skid_valid``, ``in_ready``), of the central picker (``fetch_valid``) and of the event
  crossing (``event_request``). A gate costs about as much as two idle flops.
* ``out_connection``, ``out_count``, ``out_valid`` and ``skid_valid`` of the doorbells. The
  port register loads whenever it is empty, which is the idle state, so a gate would stay open.
* ``last_served`` of each tile, two flops written on every queue pop.

Results
-------

The synthesis figures below compare the RTL of release 1.0 (``04e48fc``), that of the start of
this change and the change. All three keep 29,974 registers and meet 800 ps by the synthesis
estimate of the layout.

======================  ===========  =============  ============
Figure                  Release 1.0  Before change  After change
======================  ===========  =============  ============
Cells                       100,981         98,752        99,101
Clock gates (ICGx1)             187            491           579
Area with macros (um²)     32,366.5       32,255.8      32,288.0
======================  ===========  =============  ============

The area grows by 32.2 um² with the 88 gates (23.1 um²) and their enables, which is worth
watching against the cell area limit of 20,100 um² after layout. The synthesis log shows no new
warning (the same 15 as before).

You can repeat the checks from a clean checkout:

* ``make rtl-equivalence THREADS=4`` pairs all 29,974 registers with those of ``04e48fc`` and
  ends with ``equivalence: PASS``. It passed at each of the four RTL commits.
* ``signoff run signoff/iser_sched.toml --only design,bench -j 4`` gives ``PASS design 14 of 14
  items passed`` and ``PASS bench 16 of 16 items passed``, with rates of 1, 1, 1 and 0.5,
  latencies of at most 6 and 5 cycles over 11,917 cycles, within the targets.

To see that the proof catches a missing write condition, the enable of each lane's credit gate
was run without ``credit_return``, in an uncommitted copy. The proof then gave no verdict (exit
2) and ended with ``equivalence: FAIL (exit 2)``, naming the 72 credit flops of the three lanes
as the points that differ. The tile picker's pointer gate without the grant gave the same
result with its 112 pointer flops. A fault is therefore reported as unproven, and not as a
proven difference (exit 1), because the clock gates of both sides (187 and 579) have no
partners. Only exit 0 passes, so the target fails either way.

Not checked
-----------

No layout, power analysis, timing after layout, crossing check (it needs the routed DEF),
coverage or mutant run was made on this change. The saving is therefore an estimate from the
census's figures (1.5 uW for an idle clocked flop, under 0.3 uW for a gated one, 0.6 uW for a
gate), which give at most 0.85 mW for the 756 flops and 88 gates. It will be less where a gate
opens often, as the tile winners' gates do every other cycle.
