===========================
Coutances-SCH specification
===========================

Coutances-SCH (top module ``iser_sched``) is the iSER initiator task scheduler of the 800 GbE RDMA
storage NIC. It keeps a ready state for every iSCSI connection, picks one ready connection every two
cycles and asks the host for that connection's next command descriptor. When the descriptor
returns, the block numbers the command against the target's window, allocates a task tag and sends
a two-beat work request to the network side. Responses from the target advance the window and
retire the task, send completions return send-queue slots, and task completions go back to the
host. Every inbound RDMA Read request and RDMA Write first packet is checked against the task's
buffer within a fixed five cycles. The receive path's 704-bit packet bus crosses the block from west
to east through exactly two register stages.

The block is built in ASAP7 for a 1.4 GHz core clock and is laid out flat as one level. The slower
speed grade runs the same layout at 1.25 GHz. The ports, beat layouts, register map and the outcome
of colliding requests are given in the interface specification (``interface.rst``).

Data flow
=========

Doorbells from the host add commands to a connection's pending count. Each connection has five flags
in flops (P pending, W window open, S slot available, C class, B fetch in flight), and a connection
is eligible when P, W and S are 1 and B is 0. A tile picker in each of the 16 state banks keeps its
next round-robin winner per class, and the central picker chooses among the tiles' winners every
two cycles. The pick sets B and issues a fetch request to the host.

The host answers each fetch with one 64-byte descriptor. Dispatch reads the connection's attributes
(QP number), runs a D operation on the connection state (which takes the CmdSN, consumes a slot and
a pending command, and clears B), takes a task tag and writes the buffer entry. It then sends the
work request, whose first beat carries the QP number and the iSER header and whose second beat
carries the SCSI Command BHS.

Responses run an R operation, which advances ExpCmdSN and MaxCmdSN, and, when they retire a task, a
retire read on the buffer table, which checks the task and frees its tag. A task completion then
goes to the host. Send completions run a C operation, which returns slots. Buffer checks read the
buffer entry selected by the STag and return a verdict.

Four lanes carry operations to the state banks: D (dispatch), R (responses), C (send completions)
and H (doorbells and ring accesses). The register ring, on its own clock, reads and writes the
block's registers, the connection state and the attributes.

.. list-table:: Units
   :header-rows: 1
   :widths: 22 38 40

   * - Unit
     - Modules
     - Function
   * - Bank field
     - ``bank_field``, ``bank_tile``, ``state_bank``, ``forward_cam``, ``bank_queue``,
       ``flag_slice``, ``slot_check``, ``tile_picker``, ``sweep_control``
     - lane queues, read-modify-write of the state with forwarding, the bank's flags and its local
       pick, the post-reset sweep
   * - Lanes and central picker
     - ``lane_issue``, ``picker``, ``doorbell_intake``
     - lanes into the bank queues by credit, the two-class pick every two cycles, fetch requests
   * - Task engine
     - ``task_engine``, ``dispatch``, ``tag_allocator``, ``attr_table``
     - descriptor intake, D operation, tag and key, buffer entry write, work request
   * - Response and completion
     - ``response``, ``send_return``
     - window advance, retire with the STag check, task completions, slot return
   * - Buffer check
     - ``buffer_check``, ``buffer_bank``
     - STag lookup, 48-bit bounds and rights check, verdict, the buffer banks' access queues
   * - Ring and resets
     - ``ring_node``, ``ring_access``, ``event_cross``, ``reset_control``, ``reset_pipe``,
       ``sync_cell``, ``clock_gate``
     - ring registers and framing, core register and memory access, event crossing, reset
       synchronizers and handshake, clock-gate wrapper
   * - Pass-through
     - ``rx_pipe``
     - 704 bits through two register stages

The SRAM wrappers are ``regfile_128x64``, ``sram_256x128`` and ``sram_256x32``. Parameters and
widths are in ``iser_pkg``.

Size parameter
==============

``CONNECTIONS`` sets the number of connections. It is planned at 2,048 and may be set to any
multiple of 256 from 1,024 to 2,048. Connection numbers are 11 bits wide on every port. Below 2,048
a port takes the number modulo ``CONNECTIONS``.

.. list-table:: What scales with ``CONNECTIONS``
   :header-rows: 1
   :widths: 40 30 15 15

   * - Item
     - Rule
     - 2,048
     - 1,024
   * - state banks (tiles)
     - ``CONNECTIONS / 128``
     - 16
     - 8
   * - state regfile macros
     - two per bank
     - 32
     - 16
   * - attribute macros
     - ``CONNECTIONS / 256``
     - 8
     - 4
   * - buffer table macros
     - fixed, 2,048 tasks
     - 8
     - 8
   * - all macros
     -
     - 48
     - 28
   * - flag flops
     - five per connection
     - 10,240
     - 5,120
   * - ``slot_check`` copies
     - one per bank
     - 16
     - 8

Connection ``c`` lives in state bank ``c mod BANKS`` at word ``c / BANKS`` (7 bits), and in
attribute macro ``c mod ATTR_MACROS`` at word ``c / ATTR_MACROS`` (8 bits). Task tags are always 11
bits. Tag ``t`` lives in buffer bank ``t mod 8`` at word ``t / 8``.

The flag array and the pickers halve at 1,024 connections, which removes about a third of the
instances. Throughput does not change, because the bank load stays well below one operation per
bank per cycle (see Lanes and bank queues). The first estimate at 2,048 is about 32,000 flops and
50,000 other cells before clock-tree and hold buffers. ``CONNECTIONS`` is set from the first
synthesis and the first placement (buffers, taps and spares included) to come nearest to 85,000
placed instances. The floorplan below is drawn for 2,048.

Measured size
-------------

The first synthesis at 2,048 connections gave about 153,000 cells, above the 110,000 synthesized
cells that the sign-off command fits on one machine, so ``CONNECTIONS`` is 1,024, the bottom of
the accepted range. The estimate of 85,000 placed instances is not a target, and the function is
neither padded nor cut to meet it. The table gives the placed instances of run P
(``runs/closure.rst``, release 1.0), of run T (``runs/power_recovery.rst``, release 1.1) and of
run Z (``runs/speed_grade.rst``, release 1.2), counted by ``scripts/cell_census.tcl``, taps and
fill aside, beside the estimate.

.. list-table:: Placed instances at 1,024 connections, releases 1.0 (run P), 1.1 (run T) and 1.2 (run Z)
   :header-rows: 1
   :widths: 26 10 10 10 44

   * - Class
     - Run P
     - Run T
     - Run Z
     - Against the estimate
   * - registers (scan flops)
     - 29,974
     - 29,974
     - 29,974
     - the estimate gave 32,000 flops at 2,048. The state pipelines, lane queues and forwarding
       entries do not halve with the flag array.
   * - inverters behind the flops
     - 15,917
     - 16,401
     - 16,329
     - the kit's scan flops have a QN output only, so a register whose true value is used gets
       an inverter. Not in the estimate.
   * - clock gates
     - 187
     - 634
     - 634
     -
   * - logic
     - 56,837
     - 52,995
     - 53,201
     - the estimate gave 50,000 other cells at 2,048
   * - timing repair buffers
     - 7,842
     - 7,780
     - 8,201
     - not in the estimate
   * - port buffers
     - 2,824
     - 771
     - 720
     - run P: one on each port but the clocks; run T: only where a port needs one. Not in the estimate
   * - clock tree buffers
     - 2,646
     - 2,490
     - 2,936
     - including the 28 SRAM clock buffers
   * - hold buffers and delay cells
     - 5,529
     - 6,295
     - 6,631
     - not in the estimate
   * - spare cells
     - 3,146
     - 3,146
     - 3,080
     - 2.27% of the cell area on run P, 2.25% on run Z
   * - SRAM macros
     - 28
     - 28
     - 28
     -
   * - all placed instances
     - 124,930
     - 120,514
     - 121,734
     - planned 85,000 at 2,048, about 57,000 at 1,024
   * - well taps (not counted above)
     - 9,699
     - 9,699
     - 9,699
     -

Against the estimate for 1,024 connections, the registers, the inverters behind them and the
repair, port, clock and hold buffers account for the difference. The synthesized netlist of the
RTL freeze holds 100,981 cells, 29,974 of them flops.

Clocks and modes
================

.. list-table:: Clocks
   :header-rows: 1
   :widths: 14 18 18 50

   * - Clock
     - ``func``
     - ``shift``
     - Use
   * - ``clk``
     - 0.714 ns (1.4 GHz)
     - 10 ns
     - core logic and every macro port
   * - ``ring_clk``
     - 10 ns (100 MHz)
     - 10 ns
     - register ring, asynchronous to ``clk``

In ``func`` mode the core runs at 1.4 GHz, the faster of the chip's two speed grades. The slower
part runs the same layout at 1.25 GHz (0.8 ns), which carries 800 Gb/s on the 640 data bits of
the receive bus, and every path on ``clk`` below has 86 ps more there. In ``shift`` mode the
tester drives both clocks at 100 MHz with ``scan_en`` at 1.
Setup is met at SS (0.63 V, 100 C) and hold at SS and FF, with 25 ps of setup uncertainty and 8 ps
of hold uncertainty on every clock, 5% OCV on the cells and 10% on the SRAMs. The SRAM views are
typical only, so every figure that rests on them is an estimate.

Every path between ``clk`` and ``ring_clk`` goes through a synchronizer (``sync_cell``) or carries
data held stable by a request and acknowledge handshake. These paths are bounded to one period
of ``clk``, 0.714 ns, with ``set_max_delay``.

Speed grades
------------

One layout serves both parts, and it is signed off at the faster part's 714 ps. The slower part
can use the same views with a period of 800 ps. Every setup check on ``clk`` then gains the 86 ps
by which the period grows, since the port budgets are fixed in ps, every other setup path runs
from one edge of ``clk`` to the next, and the crossings are bounded to one period. Hold and the
SRAM clock window do not depend on the period.

.. list-table:: Margins of the two parts on the layout of release 1.3 (layout AA)
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - 1.4 GHz (714 ps)
     - 1.25 GHz (800 ps)
     - Source
   * - setup, SS, worst path
     - +20.0 ps
     - +106.0 ps
     - sign-off slack check at each period
   * - hold, FF, worst path
     - +5.0 ps
     - +5.0 ps
     - sign-off slack check at each period
   * - power, workload at TT
     - 94.9 mW
     - 89.1 mW
     - sign-off power check at each period
   * - limit on power
     - 98.4 mW
     - 92.0 mW
     - locked limits of releases 1.2 and 1.1

The figures at 714 ps are those of sign-off run 14 (``runs/signoff.rst``). The figures at 800 ps
come from ``make power-period`` (the power check) and ``make power-period PERIOD_CHECKS=slack``,
which run the sign-off command on layout AA in a copy of the sources and constraints with the
period set to 800 ps (``runs/release_1_3.rst``, The 1.25 GHz part). The worst setup path, from
``task_cpl_tready`` to the responder's done flags, is the same at both periods, and gains
exactly the 86 ps. The 1.25 GHz part draws 89.05 mW on this layout, against 88.4 mW on layout Z
of release 1.2 and 88.1 mW on release 1.1's layout.

Memories
========

.. list-table:: Macros
   :header-rows: 1
   :widths: 17 22 13 8 20 20

   * - Group
     - Macro and wrapper
     - Size (um)
     - Count
     - Organization
     - Users
   * - connection state
     - ``fakeregfile_128x64`` (1R1W) behind ``regfile_128x64``
     - 8.36 x 33.6
     - 32
     - 16 banks of two, one 128-bit word
     - four lanes, sweep
   * - buffer table
     - ``fakeram_256x128`` (single port) behind ``sram_256x128``
     - 16.72 x 84.0
     - 8
     - bank = tag mod 8
     - check, retire read, dispatch write
   * - connection attributes
     - ``fakeram7_256x32`` (single port) behind ``sram_256x32``
     - 8.36 x 42.0
     - 8
     - macro = connection mod 8
     - dispatch read, ring access

Every macro sits behind its wrapper, and no other module instantiates a macro. Both ports of the
regfile run on ``clk``, and its write mask is tied to all ones. All three macros have 50 ps of setup
and hold on their inputs and about 220 ps from clock to read data (typical view). Read data appear
in the cycle after the edge that samples the read.

The kit's behavioural models are not used. They OR each write into the old word, so a freed and
reused entry keeps old bits, and the regfile's model has single-port pins that do not match the
macro. The project has its own model of each macro with the kit's pins, and each of them overwrites
the word plainly on a write. The models treat a read and a write of one word at one edge as
follows.

* ``regfile_128x64``: a read and a write of the same word sampled at the same edge return
  undefined read data (X in simulation), and the write takes effect. A read and a write of
  different words at one edge both work.
* ``sram_256x128`` and ``sram_256x32``: one access per cycle, a read or a write. A write returns no
  read data, so the read data after a write are undefined (X).

The design never uses read data that the models leave undefined. The forwarding CAM covers the
regfile case, and the buffer and attribute banks issue at most one access per cycle.

For power and IR analysis each regfile and each 256x128 macro counts 1.5 mW and each 256x32 macro
0.8 mW, 39.2 mW in all at 1,024 connections (16 x 1.5 + 8 x 1.5 + 4 x 0.8; 66.4 mW at 2,048). The
kit's Liberty views also give each macro clock pin 1.345 pJ on every rising and every falling
edge, 2 x 1.345 pJ x 1.4 GHz = 3.8 mW a pin (3.4 mW at 1.25 GHz), which would count the macros
several times over. Power and IR analysis therefore read run-time copies of the three views with
their power groups removed, written by ``scripts/strip_power_groups.py`` (``make macro-libs``) into
``build/macro_libs/`` and named under ``[[macro]]`` in ``signoff/iser_sched.toml``, so the figures
above stand alone. ``power.rst`` gives the budget and the drop.

Connection state and buffer entries
===================================

State word
----------

Each connection has one 128-bit state word. Bits [63:0] are held in the bank's first regfile and
bits [127:64] in its second.

.. list-table:: State word
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - [31:0]
     - CmdSN, the next CmdSN to assign
   * - [63:32]
     - ExpCmdSN
   * - [95:64]
     - MaxCmdSN
   * - [107:96]
     - slots, free send-queue slots (0 to 4,095)
   * - [119:108]
     - pending, commands rung but not yet dispatched (0 to 4,095)
   * - [120]
     - class (0 or 1)
   * - [127:121]
     - 0

State operations
----------------

Every transfer that changes a connection becomes one operation on its state word. The bank computes
the new word in S2 and writes it in S3.

.. list-table:: Operations
   :header-rows: 1
   :widths: 16 84

   * - Operation
     - Effect on the state word
   * - D (dispatch)
     - If B is 0 for the connection, the word does not change and the result is ok = 0. Otherwise
       the result is ok = 1 with the current CmdSN, CmdSN increases by 1 (modulo 2\ :sup:`32`),
       slots and pending each decrease by 1 and stop at 0, and B is cleared.
   * - R (response)
     - With e the ExpCmdSN and m the MaxCmdSN of the response, both are ignored when m is behind
       e - 1 in serial arithmetic. Otherwise MaxCmdSN becomes m if m is ahead of it, and ExpCmdSN
       becomes e if e is ahead of it.
   * - C (send completion)
     - slots increase by the returned count and stop at 4,095.
   * - H doorbell
     - pending increases by the count and stops at 4,095.
   * - H field read
     - no change. The field is returned to the ring.
   * - H field write
     - field 0, 1 or 2 replaces CmdSN, ExpCmdSN or MaxCmdSN. Field 3 replaces slots with
       wdata[11:0] and pending with wdata[23:12] and leaves the class unchanged.
   * - H class write
     - bit 120 takes wdata[0]. It is issued by every attribute write.
   * - Sweep
     - the word becomes 0.

A doorbell or send completion whose sum passes 4,095 is held at 4,095 and raises the overflow event
(error status bit 3). A sum of exactly 4,095 raises none. The D operation stops at 0 silently.

After each operation the bank writes the connection's flags from the new word:

* P = (pending != 0)
* W = MaxCmdSN equals CmdSN or is ahead of it, that is (MaxCmdSN - CmdSN) read as a signed 32-bit
  number is 0 or more
* S = ``slot_check(slots)``, which is (slots != 0) in the base design and (slots >= 2) in stepping B
* C = class

B is set by a pick and cleared by a D operation with ok = 1, by the reset and by the sweep.

Command numbering
-----------------

The window follows RFC 7143, iSCSI Protocol (Consolidated), section "Command Numbering and
Acknowledging". A new command may be sent only while its CmdSN is not ahead of MaxCmdSN. ExpCmdSN
and MaxCmdSN from the target are taken only where they advance the values held, and a response
whose MaxCmdSN is behind its ExpCmdSN - 1 carries no window information and is ignored for both
(the retire of the response still applies). MaxCmdSN = ExpCmdSN - 1 is a closed window.

All three numbers are compared in the serial number arithmetic of RFC 1982, Serial Number
Arithmetic, section "Comparison", with 32 bits. With d = (a - b) modulo 2\ :sup:`32` read as a
signed 32-bit number, a is ahead of b when d is greater than 0 and behind b when d is less than 0.
RFC 1982 leaves the comparison undefined when the two numbers differ by exactly 2\ :sup:`31`. This
design reads that difference as negative whichever way it is taken, so each number of such a pair
counts as behind the other and neither as ahead. A response value exactly 2\ :sup:`31` from the
held value therefore updates nothing, a response whose MaxCmdSN is exactly 2\ :sup:`31` from its
ExpCmdSN - 1 is ignored, and a MaxCmdSN exactly 2\ :sup:`31` from CmdSN closes the window. Every
compare is one 32-bit subtraction with its sign and zero, so the numbers wrap from 0xFFFFFFFF to 0
with no special case.

Because MaxCmdSN only advances and only a D operation advances CmdSN, a connection that is eligible
when it is picked is still inside its window when its D operation runs. The one exception is a ring
write of the state word between the pick and the D operation.

Buffer entry
------------

Each task has one 128-bit buffer entry at word ``tag / 8`` of buffer bank ``tag mod 8``. It holds
the key (8 bits), the buffer base address (48 bits), the buffer length in bytes (32 bits), the
connection modulo ``CONNECTIONS`` (in an 11-bit field) and the remote read and remote write rights
(one bit each). The other 27 bits
are 0. The bit positions are set in ``iser_pkg``. The task's STag is not stored, because it is
``{13'b0, tag, key}`` and the tag is the entry's address.

Whether a tag holds a live task is kept in a valid bit per tag, in flops beside its buffer bank,
not in the entry. The valid bit is set when the entry write lands and cleared when the retire read
or a cancel takes effect. The free map, which allocates tags, is separate (see Dispatch).

Units
=====

Lanes and bank queues
---------------------

Each lane issues at most one operation per cycle into a short queue for its target bank, one queue
per lane in every bank. A lane keeps a credit count per bank queue and stalls only when the queue of
its current target is full, so a bank conflict costs no throughput while the bank's load stays below
one. The required load is one R, one C and half a D operation per cycle, plus doorbells, about three
operations per cycle over 16 banks (0.19 per bank, 0.375 at 8 banks). The queue depths are two to
four entries, set by the throughput run.

Each bank takes one operation per cycle. D goes first, and R, C and H share the rest in round
robin. D comes at most once in two cycles, so it never waits and its result returns a fixed 4
cycles after it is issued (``D_LATENCY``). Operations of one lane on one connection stay in order.
Operations of different lanes on one connection commute, because they add to pending and slots or
advance CmdSN and MaxCmdSN. The H lane merges ring accesses and doorbells, ring accesses first.

State bank pipeline
-------------------

A bank reads and writes its two regfiles as one 128-bit word.

.. list-table:: Bank stages
   :header-rows: 1
   :widths: 10 90

   * - Stage
     - Work
   * - S0
     - The operation is registered and drives the read address. Its address is compared with the
       CAM's entries.
   * - S1
     - Read data and forwarded data are captured.
   * - S2
     - The new word, the flags and the result are computed, with the S3-to-S2 bypass.
   * - S3
     - The write register drives the write port. The write is sampled at the edge that ends S3.
   * - S4
     - The flags of the new word, registered at the end of S3, are written into the flag slice at
       the edge that ends S4. A pick sees them from the next cycle on.

Forwarding
----------

A read of the word that an earlier operation is writing must see the new value. The forwarding
structure is a small address CAM beside the bank, written through a ring pointer and searched with
every read address, which answers for the most recent writes until they are safely in the array,
the most recent first when several match. It follows the CAM-assisted write path described in
the paper on a 9T multi-threshold SRAM macro with equalized bitline leakage and CAM-assisted write
performance boosting (its text carries no title line), section III.B (Proposed CAM-assisted Write
Performance Boosting),
and in "Implementation of SRAM Using Ultra Low Power TCAM", section II (Existing Technique), where
the number of CAM rows is set by how long a write takes before the array can be read back.

Here that time is the write-to-read latency of the regfile. Take an operation A in S0 in cycle t.
Its write is sampled at edge t + 4. An operation B on the same word in S0 in cycle u has its read
sampled at edge u + 1, and it reads A's data from the macro only if that edge comes after A's
write, that is u >= t + 4. Read at the same edge (u = t + 3) the data are undefined. The three
earlier cases are covered as follows.

.. list-table:: Forwarding cases
   :header-rows: 1
   :widths: 16 34 50

   * - B behind A
     - Where A's word is when B needs it
     - Source
   * - 1 cycle
     - in S3 while B is in S2
     - S3-to-S2 bypass
   * - 2 cycles
     - in S3 when B captures in S1
     - CAM entry holding the S3 write
   * - 3 cycles
     - written at the edge that samples B's read
     - CAM entry holding the write before it

The CAM therefore has two entries, the S3 write and one older write, each with a 7-bit word
address, a 128-bit word and a valid bit. An operation entering S3 writes the entry that the ring
pointer selects and advances the pointer, so the newest entry is always the S3 write. When both
entries match, the newest wins, and the S3-to-S2 bypass wins over both. In the plan the address
compare is done in S0 and registered, so S1 adds only a three-way select to the macro's read path.
The reset clears the entries' valid bits.

With this, every operation sees the result of every earlier operation on its connection in bank
order, and the bank never uses the regfile's undefined read.

Flags and tile picker
---------------------

Each tile holds the flags of its own 128 connections. The bank writes P, W, S and C of at most one
connection per cycle, as absolute values from the word after its operation, so the flags follow the
bank's order. A pick sets B and a D operation with ok = 1 clears it. A pick cannot meet a D
operation on one connection, because the pick needs B = 0 and the D operation needs B = 1. The
flags are clock-gated in groups of 32 connections (64 gates at 2,048), and each gate's enable is
the OR of any update in its group, the reset and the sweep, so the reset and the sweep reach every
flag.

Each tile keeps per class the word of its last pick (word 127 after a reset) and offers, in a
register, the first eligible connection of that class after it, in ascending word order with
wrap-around. A flag change reaches the tile's offer within 4 cycles after S4. A pick sets B in the
tile. The granted tile withdraws the offer of the granted class at the grant, searches that class
again from the granted word in the next cycle, and offers it again from the 4th cycle after the pick,
so it takes no part in that class's picks made 2 or 3 cycles after it. The offer of the other class
stays and can be picked 2 cycles after the first. It is withdrawn as well only when a class change
has put the granted connection into it. A connection is therefore never picked twice for one
fetch.

Central picker
--------------

The central picker makes one pick every two cycles. It keeps per class the tile of its last pick
(the last tile after a reset). It takes the class other than its last pick's when tiles offer both
(class 0 first after a reset), otherwise the offered class, and within the class the first
offering tile after its pointer. A class whose only offer comes from the tile of its own last
pick, made 2 or 3 cycles before, is passed over for that pick. A tile withdraws a class's offer only
after a pick of that class from it, so it never loses its turn in the class's round robin. An
eligible connection of class c, in a tile with n eligible connections of that class (itself
included), is therefore picked within n x B picks of class c, where B is the number of tiles
offering class c, and within 2 x n x ``BANKS`` picks in all. With ``fetch_ready`` high that is at
most 4 x n x ``BANKS`` + 2n + 4 cycles. With connections interleaved over the banks, this visits the
connections of a class in ascending order when all are eligible.
The pick sets B and issues a fetch request for the connection, and a pick waits while
``fetch_ready`` is low. No pick is made while the core is in reset or sweeping.

Dispatch
--------

The host returns one descriptor beat per fetch, in any order, carrying its connection. Dispatch
issues the D operation, reads the attribute word (QP number), takes a task tag and queues the buffer
entry write in parallel. It takes at most one descriptor every two cycles.

Task tags come from a 2,048-bit free map in eight banks of 256 tags. Each bank keeps its next free
index ready, and the allocator rotates over the banks. Dispatch clears a tag's free bit when it
takes the tag, and the tag's valid bit is set only when the entry write lands. When no tag is free,
dispatch takes no descriptor until a retire frees one. The key is one 8-bit counter that increases
at every allocation, and the STag is ``{13'b0, tag, key}``, so a reused tag gets a new key unless
the number of allocations between its two uses is a multiple of 256.

When the D result is ok = 1, dispatch sends the two-beat work request (layout in the interface
specification). A work request leaves only after its buffer entry write has landed, so the target
can never name an STag whose entry is not yet valid. When the D result is ok = 0, the descriptor
belongs to no fetch in flight. Dispatch then frees the tag, clears its valid bit (a cancel), sends
no work request and raises the stale event (error status bit 0).

While RUN is 0, dispatch accepts descriptors and drops them before the D operation, with no tag
taken, and raises the dropped event (error status bit 4).

Response and completion
-----------------------

A response issues an R operation on its connection. When its retire bit is 1 it also queues a
retire read on the buffer bank of its tag. The retire read checks that the tag's valid bit is set,
that the entry's connection matches and, when the invalidate bit is set, that the invalidated STag
equals the task's STag. The entry itself is not written. When the task is valid and the connection
matches, the valid bit is cleared and the tag is freed in the free map, also when the STag differs.
One task completion per retire goes to the host, with its outcome code, and a failed check raises
the retire-fail event (error status bit 1). A response with retire = 0 changes the window only.
Task completions may leave in a different order from their responses.

Responses are taken while RUN is 0, so late responses drain after a core reset.

Send return
-----------

A send completion issues a C operation that returns its slot count. While RUN is 0, send completions
are accepted and dropped, with the dropped event (error status bit 4).

Buffer check and buffer banks
-----------------------------

The task tag in the STag (bits [18:8]) selects the buffer bank (``tag mod 8``) and word. Each
buffer bank serves one access per cycle, a check first, else the oldest of its queued retire reads
and dispatch writes. The check reads the entry and samples the tag's valid bit in the same cycle.
The verdict compares the key, the connection, the right and the bounds in 48 bits, and is valid
exactly 5 cycles after the check is accepted.

A check reads its buffer bank at a fixed offset from its acceptance, so a cycle in which no check is
accepted leaves every buffer bank free at that offset. When the oldest queued access has lost 8
slots to checks, ``check_ready`` is held low for one cycle. The check accepted as it falls still
takes the 9th slot, and the access goes in at the 10th. This bounds the wait of every queued access
and keeps the verdict latency fixed. The load with checks, retires and dispatch writes spread evenly
is (1 + 1 + 0.5) / 8 = 0.31 accesses per bank per cycle, so the rule does not act. With every check
aimed at one bank, each starved access costs one cycle of ``check_ready``, and dispatch and
responses keep running.

A retire read that waits in a starved bank clears its valid bit late, and this sets the window in
which a check may still find a retired task (interface specification, section When requests meet).
A bank's access queue has six entries and holds at most four retire reads, one entry write and one
cancel, because the response unit keeps four retire credits per bank and dispatch keeps at most one
write and one cancel pending per bank. With the response accepted at edge 0, its retire read enters
the queue at edge 2. In the worst case five accesses are ahead of it, the first of them has just
become the oldest, and a check goes into the bank in every cycle that ``check_ready`` allows. Each
of the five then takes 10 slots, and the read is served in the slot of cycle 2 + 5 x 10 + 9 = 61.
The macro samples it at edge 63 and the valid bit clears at edge 64. A check samples the valid bit
at the second edge after its acceptance and sees a clear made at that edge, so every check accepted
at edge 62 or later finds the task retired. The earliest clear is at edge 5, when the read is served
at once, so a check accepted up to 2 cycles after the response always finds the task valid.

Ring node
---------

The ring carries 32-bit words on ``ring_clk``. A frame is a header and a data word on consecutive
ring cycles. A frame for another node, or any reply frame, is forwarded unchanged one ring cycle
later. A request frame for this node (node 5) is taken off the ring and answered by one reply
frame. The ring master keeps at most one access outstanding on the whole ring and waits for its
reply. A request for this node that arrives while one is served is answered at once with an error
reply in the two slots of its own frame, so that reply leaves ahead of the reply of the access being
served, which is not disturbed.

The ID, error status and reject counter registers are in the ring domain (``ring_node``). The
control register (RUN), the sweep status, the connection state and the attributes are in the core
domain, behind ``ring_access``. A ring access to them crosses to ``clk`` through a request and
acknowledge handshake with the address and data held stable, and its reply crosses back the same
way. ``ring_access`` turns state accesses into H operations and attribute accesses into accesses to
``attr_table``. The frame layout and the register map are given in the interface specification.

Events cross from the core to the ring domain on a second handshake of the same kind. Each message
carries the number of rejected verdicts since the last message (8 bits, held at 255 until sent) and
the error event bits [4:0]. Its arrival in the ring domain is the reject pulse, which adds the count
to the reject counter and ORs the bits into the error status. At 1.4 GHz one four-phase cycle of
this handshake, from a rise of the request to the next, takes at most 87.1 ns: two passes
through the two-stage ``ring_clk`` synchronizer at up to 30 ns each, two ``ring_clk`` edges for the
acknowledge register (20 ns), two passes through the three-stage ``clk`` synchronizer at up to
2.86 ns each, and two ``clk`` cycles (1.43 ns) to clear and set the request. That is about 122
``clk`` cycles, so at one check per cycle a message carries at most about 122 rejects against the
255 that the count holds, a margin of 2.1 times. The count would stop at 255 only with ``ring_clk``
below about 46 MHz. On the 1.25 GHz part the cycle takes 88.0 ns (110 ``clk`` cycles), and the count
would stop only below about 41 MHz.

An event reaches the error status and the reject counter at most 138.6 ns after the edge at which
its pulse rises (139.6 ns at 1.25 GHz). The core half takes two cycles to collect it, a message sent
just before then may still hold the handshake for one cycle, and the next request then takes up to
30 ns to pass the synchronizer, one ``ring_clk`` edge to register its arrival and one more to update
the registers (1.43 + 87.14 + 30 + 20 ns). The interface specification rounds this up to 150 ns for
both parts.

Pass-through
------------

``rx_in`` is registered at the west end of the bank field and again at its east end, and the second
stage drives ``rx_out``. The 1,408 flops have no reset and no enable, and they are in the scan
chains like every other flop.

Resets
======

``rst_n`` (core) and ``ring_rst_n`` (ring) are asynchronous active-low pins. ``rst_n`` passes a
three-stage synchronizer on ``clk`` to give ``core_rst``, and ``ring_rst_n`` a two-stage
synchronizer on ``ring_clk`` to give ``ring_rst``. Assertion and release are both synchronized. Each
unit registers its reset once more (``reset_pipe``), so a unit's logic is reset one cycle after
``core_rst`` or ``ring_rst``. No flop has an asynchronous reset, so every flop can be a scan flop.
Both clocks must run while their reset is asserted, and both must run for the crossing handshake to
finish.

Reset of the core alone
-----------------------

A core reset clears all core state: the flags, the free map and valid bits, the key, every valid
bit of a pipeline or queue, the counters, and the control register (RUN = 0). After the reset the
state words are swept to zero. The buffer table and the attribute macros are not cleared. Old
buffer entries are harmless because every valid bit is 0. The attribute words (QP number and class)
keep their old contents, and the class bit in the state word is swept to 0, so after a core reset
you must write each connection's attribute word again before you set RUN.

The ring node's own registers (ID, error status, reject counter) keep their values, and the ring
keeps forwarding frames. A ring access that is in the core when the reset arrives gets an error
reply. Other accesses to the core domain during the reset and the sweep are answered as the
interface specification gives under Address outcomes. Events that occur while the event crossing's
core half is in reset are lost.

While RUN is 0, doorbells are held off and descriptors and send completions are dropped, while
responses still update windows and retire tasks and checks are answered. This lets descriptors
fetched and sends posted before the reset drain without touching the swept state. You set RUN once
the host has no old fetch or send outstanding and no task of before the reset can still get a
response (for example, once the connections' queue pairs have been reset), because tags and keys are
handed out again from the start. The first task after the reset gets the tag and STag of the first
task before it, so a late response for an old task can retire the new one. RFC 7143, iSCSI Protocol
(Consolidated), section "Initiator Task Tag", requires a tag to identify one task while that task
exists, and only the firmware can ensure this across a core reset. The picker makes no pick while
RUN is 0, so no fetch goes out for a descriptor that would be dropped. A fetch already issued when
you clear RUN still has its descriptor dropped, and that connection keeps B set until the next core
reset, so you clear RUN only ahead of a core reset.

Reset of the ring alone
-----------------------

A ring reset clears the ring node's registers (error status and reject counter to 0) and its
framing. Framing restarts at the first valid word that follows an idle cycle. Core state, RUN and
traffic are not touched, except the core halves of the crossings. A ring access in flight in the
core is either completed or dropped, and it gets no reply. Rejects and error events that occur
while the reset handshake runs are not counted.

Crossing reset handshake
------------------------

Each half of every crossing is reset by either domain's reset, and each requesting half stays in
reset until it has seen the far half enter reset and leave it. There is one four-phase handshake
per direction (``reset_control``).

.. list-table:: Reset handshake signals
   :header-rows: 1
   :widths: 22 14 64

   * - Signal
     - Domain
     - Behaviour
   * - ``core_req``
     - ``clk``
     - set while ``core_rst`` is 1 and for 48 cycles after it, then cleared once ``core_ack`` is 1
   * - ``core_req_seen``
     - ``ring_clk``
     - ``core_req`` through a two-stage synchronizer
   * - ``core_ack``
     - ``clk``
     - ``core_req_seen`` through a three-stage synchronizer
   * - ``ring_req``
     - ``ring_clk``
     - set while ``ring_rst`` is 1 and for 3 cycles after it, then cleared once ``ring_ack`` is 1
   * - ``ring_req_seen``
     - ``clk``
     - ``ring_req`` through a three-stage synchronizer
   * - ``ring_ack``
     - ``ring_clk``
     - ``ring_req_seen`` through a two-stage synchronizer

The core half of every crossing is reset by ``core_rst | core_req | core_ack | ring_req_seen`` and
the ring half by ``ring_rst | ring_req | ring_ack | core_req_seen``. Because ``core_req`` holds
itself until the acknowledge returns, neither reset has to last long enough to cover the far
domain. The fixed hold after each reset keeps the request from being cleared by an acknowledge
that the synchronizer still holds from before the reset, or from power-up. The hold must outlast
the 30 ns in which the ring side samples the request, and 48 ``clk`` cycles are 34.3 ns at 1.4 GHz.

The figures that follow are for 1.4 GHz, a ``clk`` cycle of 0.714 ns. From the rise of ``core_req``
the handshake takes at most 30 ns to reach ``core_req_seen`` (one ``ring_clk`` edge for phase and
two stages), 2.86 ns to return as ``core_ack`` (one ``clk`` edge and three stages), one cycle to
clear ``core_req``, and the same 30 + 2.86 ns on the way down, which is
30 + 2.86 + 0.71 + 30 + 2.86 = 66.4 ns in all. The hold can delay the clear to 52 cycles (37.1 ns)
after the rise. After a pulse of minimum length the core halves are out of reset at most about
74 ns after ``rst_n`` falls, while the core itself is ready no earlier than about 135 cycles (96 ns)
after it, because the sweep alone takes 128 cycles (91.4 ns). After a longer pulse they are out of
reset at most about 71 ns after ``rst_n`` rises, against at least 131 cycles (94 ns) for the core.
An access to a core register after the sweep therefore always finds the crossing ready.

From the rise of ``ring_req`` the ring handshake needs at most 2.86 + 30 + 10 = 42.9 ns to clear
it and 2.86 + 30 = 32.9 ns more on the way down. The hold keeps ``ring_req`` up for the length of
``ring_rst`` and 3 more ``ring_clk`` cycles, which is at least 50 ns and up to 70 ns after a pulse
of minimum length, so the clear always waits for the hold. The ring halves are out of reset at
most about 12 ``ring_clk`` cycles after ``ring_rst_n`` rises. Until then the ring node answers core
accesses with an error reply.

On the 1.25 GHz part every term in ``clk`` cycles is 12% longer. The hold is 38.4 ns and the core
handshake 67.2 ns. After a minimum pulse the core halves are out of reset about 80 ns after
``rst_n`` falls, against 108 ns for the core, and after a longer pulse about 76 ns after ``rst_n``
rises, against 105 ns. Every comparison in this section holds there with more margin.

Minimum reset lengths
---------------------

``rst_n`` must be low for at least 4 ``clk`` cycles (2.86 ns at 1.4 GHz, 3.2 ns at 1.25 GHz, so a
3.2 ns pulse serves both parts) and ``ring_rst_n`` for at least 3 ``ring_clk`` cycles (30 ns). A
longer pulse is always allowed. The figures are derived as follows.

#. Sampling. The pin is asynchronous, so the first synchronizer stage samples it cleanly only at an
   edge that lies inside the pulse with setup and hold to spare, and the edge at each end of the
   pulse may go metastable. A pulse of two periods always holds one clean edge.
#. Synchronizer. The stages carry that sample through to ``core_rst`` or ``ring_rst`` without
   shortening it. The specified length adds one edge per further stage, so that every stage holds
   the reset value at once before the release (4 = 3 stages + 1 edge for phase on ``clk``,
   3 = 2 stages + 1 on ``ring_clk``). ``core_rst`` is then at least 3 cycles long and ``ring_rst``
   at least 2, whatever the stages held before the pulse.
#. Reset tree. ``reset_pipe`` delays each unit's reset by one cycle and does not shorten it. One
   cycle of synchronous reset clears every flop that has a reset, the flags behind their clock
   gates included, because each gate's enable contains the reset.
#. Handshake. ``core_req`` and ``ring_req`` are set in the first cycle of the internal reset and
   hold themselves until the acknowledge, so the far domain adds nothing to the length.

A pulse of two periods of its own clock would therefore be enough for each reset, and the specified
lengths keep two ``clk`` cycles and one ``ring_clk`` cycle of margin on the sampling. The reset
tests run each reset at exactly the specified length.

Sweep and readies
-----------------

When the core leaves reset, every state bank writes its 128 words to zero, all banks in parallel, in
128 cycles (91.4 ns at 1.4 GHz), and every flag (P, W, S, C and B) is cleared. ``sweep_done`` rises
130 cycles after the internal reset ends: one cycle in the sweep's own reset register, the 128
writes, and one cycle because the tiles see the sweep a cycle late. While the core is in reset or
sweeping, every core input holds its ready low (``doorbell_ready``, ``desc_tready``, ``rsp_tready``,
``send_cpl_ready`` and ``check_ready``), and every core output valid is 0. ``doorbell_ready`` also
stays low while RUN is 0.

From the rise of ``rst_n`` the readies come up after one edge for phase, three synchronizer stages,
one reset-tree register, the 128 sweep cycles and the ready register, about 134 ``clk`` cycles
(96 ns at 1.4 GHz, 107 ns at 1.25 GHz). This is a plan value, and the testbench takes the rise of
the readies or sweep status bit 0 as the end of the reset.

Stepping B
==========

Stepping B is two metal-only changes of at most 30 spare gates each. No cell is added, moved or
resized, and only the routing on M1 to M7 changes. Each change is an RTL patch in ``eco/``, a script
that rewires spares on the routed base database, an equivalence proof against the patched RTL, and
the sign-off configuration ``signoff/iser_sched_b.toml``, which includes the same locked limits and
adds a ``[frozen]`` table. The GDS of the two steppings must match layer by layer below M1.

Slot reserve
------------

Slot reserve makes S require at least two free slots, which keeps one slot for task management and
NOP-Out. The compare is the module ``slot_check``, used once in the flag update of each bank. It is
built as ``S = slots[0] | upper_or``, where ``upper_or`` is the OR of ``slots[11:1]`` and is kept
as its own net through synthesis, with the module boundary kept. Since slots >= 2 exactly when one of
bits 11 to 1 is set, stepping B needs ``S = upper_or`` alone.

The change reconnects the ``slots[0]`` input of the final OR in each copy to a tie-low net. Spare
groups have their inputs tied and lie at most 40 um apart, so a tie-low net is always close.

.. list-table:: Slot reserve cost
   :header-rows: 1
   :widths: 50 25 25

   * - Item
     - 2,048 connections
     - 1,024 connections
   * - ``slot_check`` copies
     - 16
     - 8
   * - rewired inputs (one per copy)
     - 16
     - 8
   * - spare gates
     - 0
     - 0

Sticky reject
-------------

Sticky reject makes error status bit 5 set on the reject pulse when its count is not 0, and clear
when you write 1 to bit 5. It is held in one spare scan flop on ``ring_clk`` beside the ring
registers. The count assumes that the base netlist keeps these nets: the reject pulse and its
8-bit count, the error status write strobe and write-data bit 5 (as bits 0 to 4 use them), the
status read select, the ring unit's registered reset, and read-data bit 5 of the reply.

.. list-table:: Sticky reject cost
   :header-rows: 1
   :widths: 44 36 20

   * - Function
     - Spare cells
     - Count
   * - count not 0 (8 bits)
     - 4 NOR2, 2 NAND2
     - 6
   * - set = pulse and count not 0
     - AOI22, INV
     - 2
   * - clear = write of 1 to bit 5
     - NAND2
     - 1
   * - hold or set
     - AOI22
     - 1
   * - synchronous reset
     - NOR2
     - 1
   * - read-back into reply bit 5
     - AOI22, INV
     - 2
   * - total gates
     -
     - 13
   * - storage
     - scan flop on ``ring_clk``
     - 1

This plan takes 13 gates and one flop, against the limit of 30. The reject pulse is 1 only for a
message whose count is not 0, so the first row falls away. The ECO script on the routed base takes
9 gates and one flop (Spare cells taken below). The cells come from the spare groups nearest the
ring registers, since each group holds one cell of each type.

Revisions compared
------------------

The two revisions differ only in the rows below. The ID register reads 0x5C4E0001 in both, so
software cannot tell them apart from a register.

.. list-table:: Base and stepping B
   :header-rows: 1
   :widths: 22 39 39

   * - Item
     - Base
     - Stepping B
   * - ``slot_check``
     - ``available = slots[0] | upper_or``
     - ``available = upper_or``
   * - S flag, and the slot term of eligibility
     - slots >= 1
     - slots >= 2
   * - error status bit 5
     - reserved, reads 0, a write has no effect
     - set by the reject pulse, cleared by a write of 1
   * - ring domain registers
     - error status bits 0 to 4, reject counter
     - the same and ``reject_sticky``

Slot reserve in the RTL
-----------------------

``eco/slot_reserve.patch`` changes ``slot_check`` alone. At 1,024 connections there are eight
copies, ``u_bank_field.gen_tile[N].tile.pipeline.slot_flag`` for N from 0 to 7, and each one
computes S for the flag update that its bank registers in S4 (``s4_slot``). Nothing else reads
``available``. The other uses of the slot count are unchanged, and each one still holds with the
reserve:

* The D operation takes one slot and stops at 0. It runs only while B is 1, and the flag update of
  that same operation clears B and writes S from the new word, so no later pick sees an S from
  before the slot was taken. A connection picked at 2 slots is dispatched and left at 1 with S = 0.
* A send completion adds its count and stops at 4,095, so a saturated count still gives S = 1.
* The reset and the sweep clear every flag and write zero words, as in the base design.
* A ring write of field 3 replaces the slot count, and S follows the written value like every other
  flag. A pick that meets such a write can still be dispatched at 1 or 0 slots, as the interface
  specification states for ring writes during traffic.

Synthesis keeps ``upper_or`` as a net in all eight banks. In the routed base database the repair
step has merged ``upper_or`` of banks 0 and 5 into a five-input OR that also takes ``slots[0]``, so
the ECO must find the pin to tie low as the ``slots[0]`` input of the gate that drives the D pin of
``s4_slot``, and not by the name of ``upper_or``.

Sticky reject in the RTL
------------------------

``eco/sticky_reject.patch`` adds the register ``reject_sticky`` to ``ring_registers``
(``u_ring_node.u_ring_registers.reject_sticky``) and widens the clear data from the ring node to
six bits. At each ``ring_clk`` edge the register takes::

   reject_sticky <= !rst & (reject_pulse | (reject_sticky & !(status_clear & clear_data[5])))

Here ``rst`` is the ring node's registered ring reset (``reset_stage``), ``status_clear`` is the
error status write strobe with its data word valid, and ``clear_data[5]`` is bit 5 of that data
word. The error status register reads ``{26'b0, reject_sticky, error_status}``.

The reset is synchronous, like that of the error status and the reject counter in the base design.
The layout builds the register from a spare scan flop, which has no reset pin, so the reset term
must come from spare gates in its D logic. The RTL describes that structure, so the equivalence
check compares like with like.

``reject_pulse`` is 1 only for a message whose reject count is not 0. The set therefore needs no
compare of the count, and the register is set at exactly the edges at which the reject counter
advances.

A core reset alone does not reach the register, which is in the ring domain. The core half of the
event crossing is reset with the core, so rejects that it has collected but not yet sent are lost.
A message sent before the reset keeps its count, because ``event_count`` has no reset, and the ring
half can still take it in the first ring cycles of the reset. It then sets the register and
advances the counter together. Once the ring half sees the crossing reset, ``event_arrival`` is 0,
and the core holds ``event_request`` at 0 until the handshake has ended, so the reset itself never
makes a pulse.

Patches and builds
------------------

The base RTL in ``rtl/`` stays frozen, so that make still rebuilds the base database. Each change is
a unified diff against it that is applied with ``patch -p1`` to a copy.

.. list-table:: Stepping B variants
   :header-rows: 1
   :widths: 20 40 40

   * - Variant
     - Patches
     - Files changed
   * - ``slot_reserve``
     - ``eco/slot_reserve.patch``
     - ``rtl/slot_check.sv``
   * - ``sticky_reject``
     - ``eco/sticky_reject.patch``
     - ``rtl/ring_node.sv``, ``rtl/ring_registers.sv``
   * - ``both``
     - both, which apply in either order
     - all three

``make stepping-b`` writes each variant to ``build/stepping_b/VARIANT/``. The folder holds a copy of
``rtl/`` with the variant's patches applied, a copy of ``tb/`` with the bench patches
``eco/slot_reserve_tb.patch`` and ``eco/sticky_reject_tb.patch`` applied where they exist, and a
``design.json`` whose design and bench files point into the copy, with paths from the repository
root. The bench may have twelve runs at most, so the bench patches add cases to existing runs:
``+test=phase`` goes on with the slot reserve case and ``+test=window`` with the sticky reject
case, each from a reset of both domains. A copy is rebuilt only when the content of a source, a patch or ``design.json`` changes. A
patch must apply without fuzz, so a change in the frozen sources stops the build.

Spare cells taken
-----------------

The table gives what the ECO script (``flow/stepping_b.tcl``) reports on the routed base database,
in ``build/stepping_b/VARIANT/final/stepping_b.txt``, on runs P, T and Z.

.. list-table:: Spare cells taken by each change
   :header-rows: 1
   :widths: 16 36 10 16 22

   * - Change
     - Gates by type
     - Gates
     - Scan flops
     - Rewired pins
   * - slot reserve
     - none
     - 0
     - 0
     - 8 OR inputs, each tied to the nearest spare group's tie-low net
   * - sticky reject
     - 3 NAND2, 3 NOR2, 1 AOI22, 2 INV (release 1.2, run Z: groups ``spare_79_99``,
       ``spare_66_99`` and ``spare_79_112``; release 1.1, run T: ``spare_90_17``,
       ``spare_90_5``, ``spare_90_29`` and ``spare_76_17``; release 1.0, run P:
       ``spare_76_110``, ``spare_76_122``, ``spare_76_99`` and ``spare_62_99``)
     - 9
     - 1 (``spare_79_99_flop0`` on run Z, ``spare_90_17_flop0`` on run T,
       ``spare_76_110_flop0`` on run P, each staying in chain 15)
     - 19 spare inputs taken off their tie nets, and 3 reply-data loads moved to the new bit 5
       net
   * - both
     - as the two rows above
     - 9
     - 1
     - 27 inputs and the 3 loads

Floorplan
=========

Outline
-------

The macros take 23,034 um\ :sup:`2`:

* 32 regfiles of 8.36 x 33.6 um, 8,988.7 um\ :sup:`2`
* 8 buffer macros of 16.72 x 84.0 um, 11,235.8 um\ :sup:`2`
* 8 attribute macros of 8.36 x 42.0 um, 2,809.0 um\ :sup:`2`

The standard cells are estimated at 15,000 to 18,000 um\ :sup:`2`. About 32,000 scan flops of
0.365 um\ :sup:`2` (1.35 x 0.27 um) take 11,700 um\ :sup:`2`, about 50,000 other cells of about
0.08 um\ :sup:`2` take 4,000 um\ :sup:`2`, and spares, clock-tree and hold buffers add the rest. The
plan takes 16,400 um\ :sup:`2`.

Utilization is (cells + macros) / core area, 58% at RTL freeze. The core area is then
(23,034 + 16,400) / 0.58 = 67,990 um\ :sup:`2`, and with a ratio of 1.6:1, long side east-west, the
width is the square root of 67,990 x 1.6, 330 um, and the height 206 um. The outline of
330 x 206 um (67,980 um\ :sup:`2`, ratio 1.60) gives 56% at 15,000 um\ :sup:`2` of cells and 60% at
18,000 um\ :sup:`2`. These are derived plan values. The outline is fixed from the measured area at
RTL freeze. At 1,024 connections the bank field has four rows of two tiles and the outline is
derived again the same way.

At RTL freeze (commit 8f09f09, run K) the synthesized netlist holds 100,981 cells and the
macros 17,135 um\ :sup:`2` (16 regfiles, 8 buffer macros, 4 attribute macros). The outline is
fixed at a die and core of 317.466 x 198.720 um (63,087 um\ :sup:`2`, ratio 1.598, long side
east-west, core equal to die). The measured utilization is 58.0% on the placed design and 60.2%
after the clock tree, the hold buffers and routing.

Arrangement
-----------

Coordinates are in um, x east of the core's west edge and y north of its south edge.

.. list-table:: Floorplan at 2,048 connections
   :header-rows: 1
   :widths: 17 23 60

   * - Block
     - Place
     - Contents
   * - bank field
     - x 50 to 221, y 36 to 170
     - 16 tiles in four rows of four (4 x 42.72 = 170.9 um by 4 x 33.6 = 134.4 um). A tile is its
       bank's two regfiles, MY and R0, with their pins facing a 26 um channel that holds the bank
       queues, pipeline, CAM, flag slice and tile picker (8.36 + 26 + 8.36 = 42.72 um by 33.6 um).
       Neighbouring tiles abut at the macros' pinless backs.
   * - buffer table
     - x 235 to 330, y 38 to 206
     - two rows of two facing pairs (MY, 14 um channel, R0), 2 x 47.44 = 94.9 um by 2 x 84 = 168 um,
       flush with the north and east edges. The buffer check and buffer-bank queues are in the
       channels, and the check and verdict registers at their north ends.
   * - attributes
     - x 0 to 31, y 19 to 187
     - four facing pairs stacked on one 14 um channel (8.36 + 14 + 8.36 = 30.7 um by 4 x 42 = 168 um),
       flush with the west edge
   * - dispatch column
     - x 31 to 50, and the west corners
     - descriptor intake (south-west), D lane, tag allocator, work-request assembly (north-west),
       first receive stage
   * - gap column
     - x 221 to 235
     - second receive stage, the buffer-table side of the retire
   * - north band
     - x 50 to 235, y 170 to 206
     - response and send-completion intake, R and C lanes, central picker
   * - south band
     - x 50 to 235, y 0 to 36
     - doorbell intake and H lane, fetch output, ring node at its west end
   * - south-east band
     - x 235 to 330, y 0 to 38
     - task completion queue and output

The widths add up to the outline (31 + 19 + 171 + 14 + 95 = 330 um), and so do the heights of the
middle column (36 + 134 + 36 = 206 um). Every logic column and band is at least 14 um wide. Macros
are kept in R0, MX, MY or R180, abut at their backs or leave at least 14 um of rows between them,
because shorter rows get no tap cells, and have a halo for their pins. The macros block M1 to M4 and
have their pins on M4.

Pins and routing layers
-----------------------

.. list-table:: Pins
   :header-rows: 1
   :widths: 12 14 56 18

   * - Edge
     - Layers
     - Interfaces
     - Pins
   * - west
     - M6
     - ``rx_in``
     - 704
   * - east
     - M6
     - ``rx_out``
     - 704
   * - north
     - M5, M7
     - work requests (north-west), responses, send completions, buffer checks and verdicts (over
       the buffer table)
     - 987
   * - south
     - M5, M7
     - doorbells, descriptors (south-west), fetch requests, task completions (south-east), ring,
       clocks, resets, ``scan_en``, ``scan_in``, ``scan_out``
     - 817

Pins are on M4 and M6 on the west and east edges and on M5 and M7 on the north and south edges,
following the layers' directions. Signals use M1 to M7, and M8 and M9 carry power.

The 704-bit bus enters the west edge over the attribute macros and leaves the east edge over the
buffer table, level with the bank field. It runs on M6 over the macros, where no cell routing
competes. M6 has a 0.064 um pitch, so the 134 um of field height holds about 2,100 tracks, three
times the bus. Its pins are on M6 because the macros block M1 to M4 there. Along its path the bus
crosses at most 33.4 um of macro (two abutting buffer macros) between cell channels, so it can be
buffered in the channels. The
512-bit and 256-bit buses run north-south on M5 and M7. In the 50 um of the attribute and dispatch
columns, M5 (0.048 um pitch) and M7 (0.064 um pitch) give about 1,800 tracks for the descriptor and
work-request buses.

Power grid
----------

M8 and M9 carry the power mesh, 1.6 um straps at a 5.4 um pitch. M5 straps at the same pitch take
it down to the M1 and M2 rails, and M5 straps at 4 um over each macro reach the macros' M4 power
pins. Static IR drop must be at most 2% of the supply on each rail, at the power of the sustained
workload with the macro figures given under Memories. The pitch was set from that power and the
drop map: at a 10.8 um pitch the drop was 2.5 to 2.8% even fed over every M9 strap, and most of it
lay in the M5 straps and their stacks to M8. ``power.rst`` gives the derivation and the figures.

Clocking
========

``clk`` enters at the centre of the south edge and is built as one balanced tree over the whole
core. The 44 macro clock pins (two per regfile, one per single-port macro) hang on the register tree
and are balanced to arrive 30 to 60 ps ahead of the flops' mean. This covers most of the macros'
50 ps input hold and gives the read paths the same time back, in place of about 20,000 hold buffers
(about five on each of some 4,000 switching macro inputs). ``ring_clk`` enters on the south edge
at x = 133.2 um, beside the ring ports, and has a local tree for the ring node.

Clock gating
------------

Every register group on ``clk`` that holds its value on most cycles is clock-gated. A gate's enable
is the OR of every condition that writes one of its registers, the unit's reset included, so a
gated register sees exactly the writes that an ungated one with a feedback mux would see.
``make rtl-equivalence`` proved this for releases 1.1 and 1.2 against the RTL of release 1.0
(commit 04e48fc), register by register, with each gate read as the enable of its flops. Release 1.3
changes the function of the buffer compares and the tile picker, so the proof no longer applies. Gates are wrapped in ``clock_gate``,
which uses ICGx1_ASAP7_75t_R, and take ``scan_en`` on their test enable.

.. list-table:: Clock-gated groups on clk
   :header-rows: 1
   :widths: 30 40 30

   * - Unit
     - Group
     - Enable
   * - flag slices
     - 32 connections
     - an update or set in the group, reset, sweep
   * - buffer banks
     - one valid row of 16 entries; one queue entry
     - a set or clear in the row, reset; a push to the entry
   * - tag allocator
     - one free-map row of 16 tags
     - a take or release in the row, reset
   * - tile pickers
     - round-robin pointer; each class's winner
     - reset or a grant to the tile; reset, grant or that class's search cycle
   * - bank queues, forwarding CAMs, lanes
     - pointers and counts; ring pointer and valid bits; credits per bank
     - reset, push or pop; reset or write; reset, issue or credit return
   * - response and send return
     - each queue entry; each task context; credits
     - a push to the entry; a write of the context; reset or change
   * - dispatch and attributes
     - each slot's QP number; cancel flags; ring request and read data
     - the slot's attribute read; a cancel; the request's capture and the read
   * - ring access and event crossing
     - command, reply and unit request words; totals and message
     - the capture condition of each word

Where the exact write condition would put a long path on an enable, a wider condition from
registers stands in for it (a held entry for a pop, a context shown on the task completion port
for its transfer). The gate then opens on a few more cycles and the register reloads the value
it holds.

Scan
====

There are 16 scan chains. Chains 0 to 14 run on ``clk`` and chain 15 on ``ring_clk``, so no chain
crosses a clock domain. The chains on ``clk`` hold about 2,100 flops each (32,000 / 15), so one
load takes about 21 us at 100 MHz. The scan ports are in the RTL with ``scan_out`` tied low. Flops
are swapped for scan flops after the floorplan and stitched by location after global placement, and
no chain ends on the first stage of a synchronizer. Clock gates take ``scan_en`` on their test
enable.

Spare cells
===========

Spare cells take 2% of the standard-cell area, in groups at most 40 um apart over every row area.
Each group holds NAND2, NOR2, INV, MUX2, XOR2, AOI22 and BUF, and two scan flops on the nearest
clock leaf (``ring_clk`` beside the ring registers), which are in the scan chains. The kit has no
MUX2 cell, so a group's MUX2 is an AO22x1 with its own INVx1 for the select, counted as two gates.
Spares are placed after global placement with their inputs tied.

With the smallest variant of each cell (NAND2xp5, NOR2xp33, INVx1, AO22x1 and INVx1, XOR2xp5,
AOI22xp5, BUFx2 and two SDFHx1) a group takes 1.36 um\ :sup:`2`. 2% of 16,400 um\ :sup:`2` is
328 um\ :sup:`2`, or about 240 groups. Spread over the 44,900 um\ :sup:`2` of the core that the
macros leave, that is one group per 190 um\ :sup:`2`, a pitch of about 14 um, well inside the 40 um
limit. The group count is set from the placed cell area.

Budgets
=======

Ports
-----

Every port is registered close to its pin. Inputs are driven by BUFx4_ASAP7_75t_R and outputs load
10 fF. Minimum delays are 0 at every port.

.. list-table:: Port budgets in ``func``
   :header-rows: 1
   :widths: 30 20 50

   * - Ports
     - External delay
     - Left inside (period less delay and 25 ps)
   * - south (host side)
     - 320 ps
     - 369 ps, pin to register or register to pin
   * - north (network side)
     - 360 ps
     - 329 ps
   * - pass-through, each side
     - 400 ps
     - 289 ps
   * - ring on ``ring_clk``
     - 4 ns
     - 5.975 ns

In ``shift`` every port's budget is 40% of the 10 ns period.

Bank pipeline
-------------

S1 is the path from the regfile's clock through its read data and the CAM select to the S1
register. It has the period plus the 30 to 60 ps by which the macros' clock arrives early, less
25 ps of uncertainty and the register's setup, against about 240 ps of clock-to-data with derate,
which leaves about 415 ps for the three-way select and the wire. The macros' input paths lose the
same time, so a path into a macro has 714 - 60 - 50 - 25 = 579 ps. S2 holds the bypass select,
the 32-bit serial compares and saturating additions and the flag values, within one cycle less
clock-to-output, setup and uncertainty. These are plan values from the macros' typical views.

Pickers
-------

The tile picker makes a 128-way round-robin choice per class, and the central picker a 16-way one,
each within one cycle. The pick loop (pick, set B, recompute the tile's winner) has two cycles.

Latency
-------

A latency counts the clock edges from the edge that accepts the input to the first edge at which
the output is valid. Both bounds hold when nothing contends.

.. list-table:: Latency
   :header-rows: 1
   :widths: 40 15 15 30

   * - Path
     - Bound
     - Plan
     - Figure printed by the workload
   * - descriptor to first work-request beat
     - 7
     - 6
     - ``dispatch_latency_max``
   * - buffer check to verdict
     - 6
     - exactly 5
     - ``check_latency_max``

The dispatch plan issues the D operation from the descriptor's input register in the cycle after
acceptance. The D result is back 4 cycles later (``D_LATENCY``), the first beat's register is
loaded at the next edge, and the beat is valid at the edge after that, 6 edges in all. The
attribute read and the buffer entry write fit inside those cycles when the buffer bank is free. The
check plan spends its five edges on routing to the buffer bank, the macro read with the valid bit,
capture of the read data, the 48-bit compare and the verdict register. Each path keeps one cycle of
margin against its bound.

Throughput
----------

The block sustains one response, one send completion and one buffer check per cycle, and one
dispatch every two cycles, with connections and tasks spread evenly across banks and the small-PDU
case at line rate. The workload prints ``response_rate``, ``send_cpl_rate``, ``check_rate`` and
``dispatch_rate`` (transfers per cycle over its steady window).

Cells, Vt and IR
----------------

SLVT cells are at most 32% of the placed standard cells, fill and taps aside. Static IR drop is at
most 2% per rail at the workload's power. Crossing paths are bounded to 0.714 ns.

Hierarchy
---------

The design is one level, the top ``iser_sched``, laid out flat. No partition is hardened, so flat
timing across a hierarchy does not apply, and the IR-drop limit and the port budgets belong to the
top alone.

Protocol models
===============

The command window and the bank pipeline were model-checked before their RTL was written. The
models, their sizes, what they leave out and what they found are described in
``protocol_models.rst``, and ``make model`` runs them. They found no flaw in the pipeline as
planned: the S3-to-S2 bypass and both CAM entries are needed, and two entries are enough.

References
==========

* RFC 7143, iSCSI Protocol (Consolidated), section "Command Numbering and Acknowledging".
* RFC 1982, Serial Number Arithmetic, section "Comparison".
* RFC 7145, iSCSI Extensions for the Remote Direct Memory Access (RDMA) Specification, section on
  the iSER header for iSCSI control-type PDUs.
* The paper on a 9T multi-threshold SRAM macro with equalized bitline leakage and CAM-assisted
  write performance boosting, section III.B (Proposed CAM-assisted Write Performance Boosting).
* "Implementation of SRAM Using Ultra Low Power TCAM", section II.
