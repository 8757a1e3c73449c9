=======================
Coutances-SCH interface
=======================

This document gives everything that you can see at the ports and registers of ``iser_sched``: the
ports, the handshake and beat layout of each interface, the register ring and its register map, the
behaviour around each reset, and the outcome wherever two requests meet on one connection, task,
bank or register. How the block produces that behaviour, and the rules for the connection state
(the state word, its operations and the serial-number compares), are in the specification
(``spec.rst``), sections "State word", "State operations" and "Command numbering".

Conventions
===========

Every core interface is sampled at the rising edge of ``clk``, and the ring at the rising edge of
``ring_clk``. A transfer happens at an edge where valid and ready are both 1. Valid never depends
combinationally on ready, and ready may be registered. A sender holds valid and data stable until
the transfer, on the block's inputs as on its outputs. ``verdict_valid`` has no ready, because
verdicts cannot be refused.

Bit [0] is the least significant bit. Multi-byte fields inside the SCSI BHS and the iSER header are
big-endian, with the most significant byte at the lowest byte index, as in RFC 7143 and RFC 7145.
Fields shown as 0 are driven 0 by the block on its outputs. On its inputs they must be 0, and the
block ignores them except where a rule below says otherwise.

Connection numbers are 11 bits on every port. When ``CONNECTIONS`` is below 2,048, the block takes
a connection number modulo ``CONNECTIONS``.

A latency counts the clock edges from the edge that accepts the input to the first edge at which the
output is valid. A check accepted at edge 0 whose verdict is first valid at edge 5 has a latency
of 5.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 10 50

   * - Port
     - Dir
     - Width
     - Edge
     - Use
   * - ``clk``
     - in
     - 1
     - south
     - core clock, 1.4 GHz, or 1.25 GHz on the slower speed grade (10 ns in shift)
   * - ``rst_n``
     - in
     - 1
     - south
     - core reset, asynchronous, active low
   * - ``ring_clk``
     - in
     - 1
     - south
     - ring clock, 100 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - south
     - ring reset, asynchronous, active low
   * - ``scan_en``
     - in
     - 1
     - south
     - scan shift enable, 0 in functional operation
   * - ``scan_in``
     - in
     - 16
     - south
     - scan chain inputs (chain 15 on ``ring_clk``)
   * - ``scan_out``
     - out
     - 16
     - south
     - scan chain outputs, 0 in the RTL, connected when the chains are stitched
   * - ``doorbell_valid``, ``doorbell_ready``, ``doorbell_data``
     - in, out, in
     - 1, 1, 32
     - south
     - doorbells
   * - ``desc_tvalid``, ``desc_tready``, ``desc_tdata``, ``desc_tlast``
     - in, out, in, in
     - 1, 1, 512, 1
     - south
     - descriptors (AXI4-Stream)
   * - ``fetch_valid``, ``fetch_ready``, ``fetch_data``
     - out, in, out
     - 1, 1, 32
     - south
     - fetch requests
   * - ``task_cpl_tvalid``, ``task_cpl_tready``, ``task_cpl_tdata``, ``task_cpl_tlast``
     - out, in, out, out
     - 1, 1, 128, 1
     - south
     - task completions (AXI4-Stream)
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 32
     - south
     - register ring in
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 32
     - south
     - register ring out
   * - ``wreq_tvalid``, ``wreq_tready``, ``wreq_tdata``, ``wreq_tlast``
     - out, in, out, out
     - 1, 1, 512, 1
     - north
     - work requests (AXI4-Stream)
   * - ``rsp_tvalid``, ``rsp_tready``, ``rsp_tdata``, ``rsp_tlast``
     - in, out, in, in
     - 1, 1, 256, 1
     - north
     - responses (AXI4-Stream)
   * - ``send_cpl_valid``, ``send_cpl_ready``, ``send_cpl_data``
     - in, out, in
     - 1, 1, 64
     - north
     - send completions
   * - ``check_valid``, ``check_ready``, ``check_data``
     - in, out, in
     - 1, 1, 128
     - north
     - buffer checks
   * - ``verdict_valid``, ``verdict_data``
     - out
     - 1, 16
     - north
     - verdicts
   * - ``rx_in``
     - in
     - 704
     - west
     - receive bus in (640 data, 64 sideband)
   * - ``rx_out``
     - out
     - 704
     - east
     - receive bus out

Host side
=========

Doorbells
---------

A doorbell adds commands to a connection's pending count. ``doorbell_ready`` is low while the core
is in reset or sweeping and while RUN is 0, and it may also fall while the doorbell lane waits for
room in its target bank.

.. list-table:: ``doorbell_data``
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - [10:0]
     - connection
   * - [15:11]
     - 0
   * - [23:16]
     - count, the commands added to pending. A count of 0 is legal and changes nothing.
   * - [31:24]
     - 0

Fetch requests
--------------

The block sends one fetch request per pick, at most one every two cycles, and the host answers each
with exactly one descriptor for the same connection. A connection has at most one fetch in flight,
from its pick until its descriptor is dispatched. The host must never drop a fetch, because the
connection is not picked again until its descriptor returns or the core is reset.

.. list-table:: ``fetch_data``
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - [10:0]
     - connection
   * - [31:11]
     - 0

Descriptors
-----------

A descriptor is one beat. ``desc_tlast`` should be 1, and a beat with ``desc_tlast`` = 0 is still
taken as one whole descriptor. Descriptors may return in any order. While RUN is 1 the block takes
at most one descriptor every two cycles. While RUN is 0 it takes one every cycle and drops it.
``desc_tready`` is low while the core is in reset or sweeping and, while RUN is 1, while no task tag
is free. It may also fall while work requests are held back by ``wreq_tready``.

.. list-table:: ``desc_tdata``
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - [10:0]
     - connection
   * - [11]
     - 0
   * - [12]
     - remote read allowed (the target may RDMA Read this buffer, for a SCSI write)
   * - [13]
     - remote write allowed (the target may RDMA Write this buffer, for a SCSI read)
   * - [31:14]
     - 0
   * - [63:32]
     - buffer length in bytes
   * - [111:64]
     - buffer base address (48 bits)
   * - [127:112]
     - 0
   * - [511:128]
     - SCSI Command BHS template, 48 bytes, BHS byte i at bits [128 + 8i + 7 : 128 + 8i]

Task completions
----------------

Each response with retire = 1 gives exactly one task completion, whatever the outcome of its
retire check. A response with retire = 0 gives none. Completions may leave in a different order from
their responses. A completion is one beat with ``task_cpl_tlast`` = 1.

.. list-table:: ``task_cpl_tdata``
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - [31:0]
     - Initiator Task Tag as received in the response
   * - [42:32]
     - connection as received in the response (all 11 bits)
   * - [43]
     - 0
   * - [47:44]
     - outcome: 0 ok, 1 tag not allocated, 2 connection mismatch, 3 STag mismatch
   * - [55:48]
     - SCSI status of the response
   * - [63:56]
     - iSCSI response code of the response
   * - [95:64]
     - StatSN of the response
   * - [127:96]
     - the task's STag, from its buffer entry (0 when the outcome is 1)

Network side
============

Work requests
-------------

A work request is two beats, and ``wreq_tlast`` is 1 on beat 1 only. Beats of different work
requests never interleave. A work request is sent only after its task's buffer entry is valid, so a
check that names its STag can be accepted from the moment beat 0 leaves.

The task tag is 11 bits. The key is an 8-bit counter that increases at every tag allocation, and the
first allocation after a core reset gets key 0. The STag is ``{13'b0, tag[10:0], key[7:0]}``, so a
tag allocated again gets a different key unless the number of allocations between its two uses is a
multiple of 256.

.. list-table:: Work request beat 0
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - [23:0]
     - QP number (attribute word bits [23:0])
   * - [31:24]
     - 0
   * - [255:32]
     - iSER header, 28 bytes, byte j at bits [32 + 8j + 7 : 32 + 8j], as below
   * - [511:256]
     - 0

.. list-table:: iSER header in beat 0
   :header-rows: 1
   :widths: 20 80

   * - Bytes
     - Content
   * - 0
     - 0x10, ORed with 0x08 (W, write STag valid) when remote write is allowed and with 0x04 (R,
       read STag valid) when remote read is allowed
   * - 1 to 3
     - 0
   * - 4 to 7
     - write STag when remote write is allowed, else 0
   * - 8 to 15
     - write virtual address, the buffer base zero-extended to 64 bits, when remote write is
       allowed, else 0
   * - 16 to 19
     - read STag when remote read is allowed, else 0
   * - 20 to 27
     - read virtual address, the buffer base zero-extended to 64 bits, when remote read is allowed,
       else 0

.. list-table:: Work request beat 1
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - [383:0]
     - the 48-byte BHS, byte i at bits [8i + 7 : 8i]. Bytes 16 to 19 (Initiator Task Tag) hold the
       task tag zero-extended to 32 bits and bytes 24 to 27 hold the connection's CmdSN, both
       big-endian. Every other byte is the descriptor's template byte.
   * - [511:384]
     - 0

Responses
---------

A response is one beat. ``rsp_tlast`` should be 1, and a beat with ``rsp_tlast`` = 0 is still taken
as one whole response. Every response updates the window of its connection. A response with
retire = 1 also retires the task named by its tag and gives one task completion. ``rsp_tready`` is
low while the core is in reset or sweeping, and it may also fall while the response lane waits for
room in its target bank or the completions are held back by ``task_cpl_tready``. Responses are
taken while RUN is 0.

.. list-table:: ``rsp_tdata``
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - [10:0]
     - connection
   * - [11]
     - retire. 1 means the response completes the task named by the tag field. 0 means a window
       update only (NOP-In, unsolicited), with no retire and no completion.
   * - [12]
     - invalidate. 1 means the target sent with invalidate and [191:160] holds the invalidated
       STag.
   * - [15:13]
     - 0
   * - [23:16]
     - SCSI status
   * - [31:24]
     - iSCSI response code
   * - [63:32]
     - Initiator Task Tag. The task tag is bits [42:32], and bits [63:43] must be 0 for a retire.
   * - [95:64]
     - StatSN
   * - [127:96]
     - ExpCmdSN
   * - [159:128]
     - MaxCmdSN
   * - [191:160]
     - invalidated STag
   * - [255:192]
     - 0

The retire check passes when the tag's task is valid, the task's connection equals the response's,
and, when the invalidate bit is 1, the invalidated STag equals the task's STag. A retire whose
bits [63:43] are not 0 is taken as naming no valid task (outcome 1).

Send completions
----------------

A send completion returns send-queue slots to a connection. ``send_cpl_ready`` is low while the
core is in reset or sweeping, and it may also fall while the completion lane waits for room in its
target bank. While RUN is 0, send completions are accepted and dropped.

.. list-table:: ``send_cpl_data``
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - [10:0]
     - connection
   * - [15:11]
     - 0
   * - [23:16]
     - slots returned (0 to 255)
   * - [63:24]
     - 0

Buffer checks and verdicts
--------------------------

Each accepted check gets exactly one verdict, in check order, with a latency of exactly 5.
``check_ready`` is low while the core is in reset or sweeping, and for single cycles once the
oldest queued access of a buffer bank has lost 8 of the bank's slots to checks. The check accepted
as ``check_ready`` falls still takes the 9th slot, so the access goes in at the 10th. It is never
low in two cycles running. Checks are answered while RUN is 0.

.. list-table:: ``check_data``
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - [31:0]
     - STag
   * - [79:32]
     - address (48 bits)
   * - [111:80]
     - length in bytes
   * - [122:112]
     - connection
   * - [126:123]
     - 0
   * - [127]
     - access. 0 is an RDMA Read request, which needs remote read. 1 is an RDMA Write first
       packet, which needs remote write.

.. list-table:: ``verdict_data``
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - [0]
     - accept
   * - [3:1]
     - reason, 0 when accepted
   * - [14:4]
     - tag, STag bits [18:8] of the check
   * - [15]
     - 0

The reason is the first of these that applies, in this order:

#. task not valid, when the tag's valid bit is clear or STag bits [31:19] are not 0
#. key mismatch, when STag bits [7:0] differ from the task's key
#. connection mismatch, when the check's connection differs from the task's
#. right missing, when the access needs a right that the descriptor did not allow
#. out of bounds, unless address >= base and address + length <= base + buffer length

The bounds are computed without wrap. Both sums are formed in 49 bits, and a check whose
address + length carries out of 48 bits is out of bounds. A check of length 0 is checked like any
other. The verdict accepts (accept = 1, reason 0) only when none applies. Every verdict with
accept = 0 is counted in the reject counter.

Register ring
=============

Framing
-------

The ring carries 32-bit words, one per ``ring_clk`` cycle in which ``ring_in_valid`` is 1. A frame
is exactly two words on consecutive ring cycles, a header and then a data word. The data word is the
write data, or 0 for a read.

.. list-table:: Frame header
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - [31:28]
     - node id
   * - [27]
     - write
   * - [26]
     - reply
   * - [25]
     - error (replies only)
   * - [24:20]
     - 0
   * - [19:0]
     - address

This block is node 5 (top parameter ``RING_NODE``). A frame whose node id is not 5, or whose reply
bit is 1, leaves on ``ring_out`` unchanged one ring cycle after it arrives, both words. A request
frame for node 5 is taken off the ring. Its reply takes the request's own two slots, one ring cycle
after they arrive, when the request is for the ID, error status or reject counter, for an unmapped
address, arrives while another access is served, or is a core-domain access that is refused at once
because a reset handshake runs. A core-domain access that is served leaves its two slots idle
(``ring_out_valid`` = 0), and its reply frame leaves on ``ring_out`` when the access is done. The
reply header has reply = 1, node 5, the same address and write bit, and the error bit, and the reply
data word holds the read data, or 0 for a write or an error.

Flow control
------------

The ring master keeps at most one access outstanding on the whole ring and waits for its reply.
Every read and every write gets exactly one reply. A request for node 5 that arrives while an access
is still being served gets an error reply in its own slots (see Framing), ahead of the reply of the
access being served, which completes unchanged. The master must send no other frame while an
access is outstanding.

Register map
------------

.. list-table::
   :header-rows: 1
   :widths: 20 22 10 14 34

   * - Address
     - Register
     - Domain
     - Access
     - Reset
   * - 0x00000
     - ID, 0x5C4E0001
     - ring
     - read only
     - constant
   * - 0x00001
     - control, bit 0 RUN
     - core
     - read and write
     - 0 on a core reset
   * - 0x00002
     - error status
     - ring
     - write 1 to clear
     - 0 on a ring reset
   * - 0x00003
     - reject counter, verdicts with accept = 0, 32 bits, wrapping
     - ring
     - read only
     - 0 on a ring reset
   * - 0x00004
     - sweep status, bit 0 core ready (sweep done)
     - core
     - read only
     - 0 during reset and sweep
   * - 0x10000 + 4 x conn + field
     - state word field of connection conn
     - core
     - read and write
     - 0 after the sweep
   * - 0x20000 + conn
     - attribute word of connection conn
     - core
     - read and write
     - not cleared by a reset

Unused bits of the ID, control and sweep status registers read 0, and writes to them are ignored.
A write to a read-only register (ID, reject counter, sweep status) is ignored and answered without
error, apart from the reset cases under Address outcomes.
The state and attribute ranges cover conn 0 to 2,047. Below 2,048 connections, conn is taken modulo
``CONNECTIONS``, so the upper part of each range repeats the lower part.

.. list-table:: State word fields
   :header-rows: 1
   :widths: 12 88

   * - Field
     - Content
   * - 0
     - CmdSN
   * - 1
     - ExpCmdSN
   * - 2
     - MaxCmdSN
   * - 3
     - [11:0] slots, [23:12] pending, [24] class, [31:25] 0. A write sets slots and pending.
       The class bit and bits [31:25] are read only here.

.. list-table:: Attribute word
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - [23:0]
     - QP number, carried in beat 0 of every work request of the connection
   * - [24]
     - class, used by the picker. A write of the attribute word also writes this bit into the
       connection's state word.
   * - [31:25]
     - 0

.. list-table:: Error status
   :header-rows: 1
   :widths: 12 88

   * - Bit
     - Set by
   * - 0
     - a stale descriptor dropped (its connection had no fetch in flight)
   * - 1
     - a failed retire check
   * - 2
     - a ring access answered with error = 1
   * - 3
     - a count overflow, when the sum of a doorbell or send completion passes 4,095 and is held
       at 4,095
   * - 4
     - a descriptor or send completion dropped while RUN is 0
   * - 5
     - reserved, reads 0 (stepping B: set by a reject, see below)
   * - [31:6]
     - 0

Error events and rejects reach the ring domain as messages from the core, so the error status and
the reject counter change at most 150 ns after the event that caused them, at both speed grades
(derived in the specification, section Ring node). In stepping B, bit 5 is set whenever a message
carries one or more rejects, and a write with bit 5 = 1 clears it like the other bits.

Address outcomes
----------------

An access to an address that is not in the map returns 0 with error = 1 for a read, and is ignored
with error = 1 for a write. An access to the control register, the state or the attributes while
the core is in reset or sweeping gets an error reply with data 0. An access to sweep status gets an
error reply until the crossing's reset handshake has ended, and a read of it then returns 0 without
error until the sweep ends. Bit 0, not the error bit, therefore tells you that the core is ready.

Receive pass-through
====================

``rx_out`` equals ``rx_in`` delayed by exactly two ``clk`` edges, in every mode of operation and
during either reset, because the two stages have no reset and no enable.

Reset behaviour at the ports
============================

The minimum lengths are 4 ``clk`` cycles of ``rst_n`` low and 3 ``ring_clk`` cycles of
``ring_rst_n`` low. Both clocks must run during a reset.

.. list-table:: Core reset (``rst_n``)
   :header-rows: 1
   :widths: 30 70

   * - Ports
     - Behaviour
   * - readies (``doorbell_ready``, ``desc_tready``, ``rsp_tready``, ``send_cpl_ready``,
       ``check_ready``)
     - low from at most the 6th ``clk`` edge after ``rst_n`` falls (one edge for phase, three
       synchronizer stages, one reset-tree register, the ready register) until the sweep ends.
       ``doorbell_ready`` then stays low until RUN is set.
   * - valids (``fetch_valid``, ``wreq_tvalid``, ``task_cpl_tvalid``, ``verdict_valid``)
     - 0 over the same time
   * - ring
     - keeps forwarding frames. The ID, error status and reject counter are served, and accesses
       to the core domain are answered as given under Address outcomes.
   * - ``rx_out``
     - not affected

A transfer accepted after ``rst_n`` falls and before the readies are low is lost, like every
transfer in flight. An output that it or an earlier transfer would give may or may not appear
before the valids fall, and a work request whose beat 0 has left may end without its beat 1. The
readies rise about 134 ``clk`` cycles after ``rst_n`` rises (a plan value). Take the rise
of the readies, or sweep status bit 0, as the end of the reset. A transfer at the first edge with
ready = 1 is served normally.

.. list-table:: Ring reset (``ring_rst_n``)
   :header-rows: 1
   :widths: 30 70

   * - Ports
     - Behaviour
   * - ``ring_out_valid``
     - 0 from at most the 5th ``ring_clk`` edge after ``ring_rst_n`` falls (one edge for phase,
       two synchronizer stages, one reset-tree register, the output register) until the ring node
       leaves reset. Words that arrive while the node is in reset are dropped, those for other
       nodes included.
   * - core ports
     - not affected. Traffic continues.
   * - ``rx_out``
     - not affected

The ring node samples its first idle cycle out of reset at the 4th ``ring_clk`` edge after
``ring_rst_n`` rises (one edge for phase, two synchronizer stages, one reset-tree register), and
framing starts at the first valid word that follows an idle cycle seen out of reset. The ring master
sends no word while the ring is in reset, so the first frame that is served may begin at the 5th
edge. Until the reset handshake has finished, at most about 12 ``ring_clk`` cycles after
``ring_rst_n`` rises (derived in the specification), accesses to the core domain get error replies. An
access that was in flight in the core when the ring reset came may or may not take effect, and it
gets no reply. Rejects and error events in the core during the handshake are not counted.

When both resets are asserted together, each behaves as above.

Rates and latency
=================

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Figure
   * - responses, send completions, buffer checks
     - one per cycle each, sustained, with connections and tasks spread evenly over the banks and
       ``task_cpl_tready`` at 1
   * - descriptors and work requests
     - one every two cycles
   * - fetch requests
     - at most one every two cycles
   * - descriptor to first work-request beat
     - at most 7 when nothing contends
   * - buffer check to verdict
     - exactly 5

When requests meet
==================

Operations on a connection's state are applied in the order in which its bank takes them (the bank
order). Each bank takes at most one operation per cycle, and a D operation (dispatch) goes first.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - A check and the retire of the same task close together
     - When the check is accepted at most 32 cycles before or at most 61 cycles after the
       response that retires the task, the verdict may be either the task's verdict or reason 1
       (task not valid). Otherwise the verdict follows the order. A check accepted more than 61
       cycles after the response gets reason 1 (or reason 2 if the tag already holds a new task),
       and one accepted more than 32 cycles before it is judged against the live task. The 61
       cycles assume the worst case, five accesses queued ahead of the retire read in its buffer
       bank and a check into that bank in every cycle that ``check_ready`` allows (derived in the
       specification, section Buffer check and buffer banks).
   * - A check that names the STag of a task whose work request has not left
     - reason 1 until the task's buffer entry has been written, then judged like any other check.
       The entry is always written before beat 0 leaves, so a target that has the work request
       never sees reason 1 for this cause.
   * - Two checks of one tag
     - Each is judged on its own against the same entry, and the verdicts leave in check order.
   * - A doorbell and a dispatch of one connection
     - Both apply and the order is free. Pending is an exact count, so the result is the same
       either way, except when pending plus the doorbell's count passes 4,095. The order then
       decides between 4,094 and 4,095 and can decide whether the overflow event is raised. Slots
       behave the same way with a send completion and a dispatch.
   * - A response and a dispatch in one bank in one cycle
     - The D operation goes first and the response follows. Both apply.
   * - Back-to-back operations on one connection
     - They are applied in bank order. Forwarding makes every operation see the results of all
       earlier ones, so the state equals that of applying them one at a time.
   * - Operations from different interfaces on one connection
     - Doorbells, responses, send completions and dispatches commute (additions to pending and
       slots, advances of CmdSN and MaxCmdSN), so the final state does not depend on their order,
       except at the maximum of pending or slots as for a doorbell and a dispatch above.
       Operations from one interface on one connection stay in arrival order.
   * - A ring write of a connection's state during traffic
     - It is applied at its place in the bank order. Operations before it are overwritten in the
       fields that it writes, operations after it apply on top, and the other lanes' operations
       commute around it. The flags follow the new word. Write the state of a connection only when
       the connection is idle if you need an exact result.
   * - A ring write of an attribute word and a dispatch of the same connection
     - The order is free. The work request carries the old or the new QP number. A descriptor
       accepted after the write's reply has left gets the new one.
   * - A ring access during a core reset or sweep
     - as given under Address outcomes
   * - A second ring request while one is served
     - error reply at once, ahead of the current reply. The access being served is not disturbed.
   * - Doorbells while RUN is 0
     - held off (``doorbell_ready`` low)
   * - Descriptors and send completions while RUN is 0
     - accepted and dropped
   * - A descriptor for a connection that has no fetch in flight
     - dropped, with no work request. Its buffer entry is written and stays valid until beat 0 of
       every work request ahead of it has left and its cancel has been served in its buffer bank.
       A check that names its STag meanwhile is judged against it. The tag is then returned. With
       ``wreq_tready`` low the entry can stay valid for hundreds of cycles.
   * - A descriptor and the pick of its connection
     - A descriptor accepted at either of the two edges before the first edge at which
       ``fetch_valid`` is 1 with its connection may be taken as that fetch's descriptor or
       dropped. One accepted earlier is dropped.
   * - A response with retire = 0
     - updates the window only, with no retire and no completion
   * - A window update with MaxCmdSN behind ExpCmdSN - 1
     - ignored for both numbers. A retire in the same response still applies.
   * - A failed retire check
     - The window update applies and a completion with the outcome code goes to the host. The tag
       is freed only when the task is valid and the connection matches, so an STag mismatch
       (outcome 3) still retires the task.
   * - A retire that names a free tag, or a task that is being retired, while a descriptor takes
       that tag
     - The order is free. The retire read and the new entry write are served in the order in
       which they reach the buffer bank, so the retire gets outcome 1 or is judged against the new
       task, which it retires when the connection matches.
   * - Pending or slots at the maximum
     - A doorbell or send completion that would pass the maximum leaves the field at the maximum.
       A dispatch at 0 leaves the field at 0.
   * - Serial wrap of CmdSN, ExpCmdSN or MaxCmdSN
     - The numbers wrap from 0xFFFFFFFF to 0, and every compare is in serial arithmetic, so the
       window and the updates behave the same across the wrap. A difference of exactly
       2\ :sup:`31` counts as behind in both directions.
   * - All task tags in use
     - While RUN is 1, ``desc_tready`` stays low until a retire frees a tag.

Error cases
===========

.. list-table::
   :header-rows: 1
   :widths: 36 48 16

   * - Case
     - Outcome
     - Status bit
   * - descriptor whose connection has no fetch in flight
     - dropped, no work request, tag returned
     - 0
   * - retire of a tag with no valid task (or bits [63:43] not 0)
     - window applied, completion with outcome 1, no tag freed
     - 1
   * - retire whose connection differs from the task's
     - window applied, completion with outcome 2, no tag freed
     - 1
   * - retire with invalidate = 1 and a different STag
     - window applied, completion with outcome 3, task retired and tag freed
     - 1
   * - ring access to an unmapped address
     - read returns 0, write ignored, error = 1
     - 2
   * - ring access to the core domain refused during a core reset, the sweep or a reset
       handshake (see Address outcomes)
     - error reply, data 0
     - 2
   * - ring request while another is served
     - error reply at once, ahead of the current reply
     - 2
   * - doorbell that would pass the maximum pending count
     - pending held at its maximum
     - 3
   * - send completion that would pass the maximum slot count
     - slots held at their maximum
     - 3
   * - descriptor while RUN is 0
     - accepted and dropped, no tag taken
     - 4
   * - send completion while RUN is 0
     - accepted and dropped
     - 4
   * - doorbell while RUN is 0
     - not accepted (``doorbell_ready`` low)
     - none
   * - window update with MaxCmdSN behind ExpCmdSN - 1
     - window ignored, retire still applied
     - none
   * - verdict with accept = 0
     - counted in the reject counter
     - none (5 in stepping B)

Stepping B
==========

Stepping B is the second revision of the block. It changes the condition under which a connection
is fetched (slot reserve) and gives bit 5 of the error status register a meaning (sticky reject).
Everything else in this document holds for both revisions. The ID register reads 0x5C4E0001 in
both, so you cannot tell the revisions apart from a register.

Fetch condition
---------------

A connection is eligible, so that it can be picked and fetched, while every condition of its
revision holds.

.. list-table:: Eligibility
   :header-rows: 1
   :widths: 34 33 33

   * - Condition
     - Base
     - Stepping B
   * - RUN
     - 1
     - 1
   * - pending
     - 1 or more
     - 1 or more
   * - command window
     - MaxCmdSN equals CmdSN or is ahead of it
     - MaxCmdSN equals CmdSN or is ahead of it
   * - free send-queue slots
     - 1 or more
     - 2 or more
   * - fetch in flight for the connection
     - none
     - none

The reserve keeps one slot for task management and NOP-Out. Dispatch itself is the same in both
revisions. A descriptor for a connection with a fetch in flight takes one slot and one pending
command, and each stops at 0.

The table gives the fetches of one connection that starts with the given number of free slots,
while pending and the window allow more commands than that and no send completion or ring write
arrives for it.

.. list-table:: Fetches from a given slot count
   :header-rows: 1
   :widths: 20 40 40

   * - Free slots
     - Base: fetches, slots left
     - Stepping B: fetches, slots left
   * - 0
     - none, 0
     - none, 0
   * - 1
     - 1, 0
     - none, 1
   * - 2
     - 2, 0
     - 1, 1
   * - 3
     - 3, 0
     - 2, 1
   * - n
     - n, 0
     - n - 1, 1

After a core reset every slot count is 0. In stepping B a connection that you set up with one slot
is never fetched.

.. list-table:: Slot reserve cases in stepping B
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - A send completion that raises slots from 1 to 2 or more, with pending and the window open
     - The connection becomes eligible once the send completion has been applied, and is fetched
       like any connection that has just become eligible.
   * - A send completion with a count of 0 at 1 slot
     - nothing changes, and the connection stays ineligible
   * - A send completion that stops slots at 4,095
     - slots held at 4,095, and the connection is eligible as far as slots go
   * - A ring write of field 3 that sets slots to 0 or 1
     - The connection is ineligible from the write on. A pick that meets the write may still go
       out, as for any ring write during traffic, and its dispatch then takes a slot and stops at 0.

Error status bit 5
------------------

.. list-table:: Error status bit 5
   :header-rows: 1
   :widths: 20 80

   * - Revision
     - Bit 5
   * - Base
     - reserved. It reads 0, and a write has no effect.
   * - Stepping B
     - reject seen. It is set when a reject reaches the reject counter and cleared when you write 1
       to it.

Bits [31:6] read 0 in both revisions. In stepping B, bit 5 and the reject counter change at the
same ``ring_clk`` edge. Once no reject is on its way, bit 5 is therefore 1 exactly when the counter
has advanced at or after the edge that took the data word of the last write that cleared bit 5, or
since the ring reset if there was no such write.

.. list-table:: Bit 5 in stepping B
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - A verdict with accept = 0
     - When the core's message reaches the ring domain, the counter advances and bit 5 is set. A
       message that carries several rejects sets bit 5 once.
   * - Further rejects, reads, writes with bit 5 = 0 and writes to other registers
     - bit 5 stays as it is
   * - A write to 0x00002 with bit 5 = 1
     - bit 5 is 0 from the edge that takes the data word, with the other bits written as 1
   * - A reject that reaches the counter at the edge that takes the clearing write's data word
     - Bit 5 stays 1, as bits 0 to 4 do when their event meets a clear, so the reject is not lost.
       A reject whose verdict leaves after you have received the write's reply always leaves bit 5
       at 1. When you move one reject later across a clearing write in small steps, the final
       bit 5 changes once from 0 to 1 and never back.
   * - A read of 0x00002
     - bits [5:0] as held at the edge that takes the request header
   * - A clearing write that arrives while another access is being served
     - error reply, and bit 5 does not change
   * - A ring reset
     - Bit 5 is 0 after the reset, with the other status bits and the counter. Rejects in the
       core during the reset handshake are not counted and do not set bit 5.
   * - A core reset alone
     - Bit 5 keeps its value. Rejects that the core has not yet sent when the reset begins are
       lost, for the counter and bit 5 alike. A message that was already sent may still be taken
       early in the reset, and then it advances the counter and sets bit 5 together. After that no
       reject reaches the ring domain until the core has left reset.
   * - Both resets together
     - as a ring reset
