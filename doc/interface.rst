===================
kudus-EXU interface
===================

The cluster exchanges uops, credits and readiness reports with rename on its
west edge, register reads and write-backs with the register file on its south
edge, and load wakes, hit or miss and load data with the load unit on its north
edge. Every port is synchronous to ``clk`` except ``rst_n`` and the test ports.
This document gives every port of the top ``kudus_exu`` and of the tile
``exu_pipe``, and every rule that the cluster and its neighbours keep at them.

Conventions
===========

A signal "in cycle X" is driven during cycle X and sampled at the rising edge of
``clk`` that ends it. Cycles are named after the event they count from.

.. list-table:: Cycle names
   :header-rows: 1
   :widths: 15 85

   * - Name
     - Cycle
   * - D
     - A uop or configuration packet is presented on ``disp_valid``.
   * - C
     - A credit pulse appears on ``disp_credit``.
   * - P
     - Pipe p picks an op.
   * - K
     - A wake is broadcast (P+1 for an ALU op, W+1 for a load).
   * - W
     - The load unit presents a wake on ``ld_wake_valid``.

Tags, data and flags are defined only in a cycle in which their valid is 1 and
can hold any value otherwise, except at the write-back port (see Register
file). The budget of a port is the part of the cycle taken outside the cluster
in mode ``func``, counted from the mean clock arrival at the cluster's
registers. Hold is checked with an outside delay of 0.

Vectors are packed with element n at ``[w*n +: w]`` for an element of width w.
Dispatch slot s, wake index i, register read port r, write-back port p and load
port l each select one element this way.

Top ports
=========

.. list-table:: Clock, reset and test (west edge)
   :header-rows: 1
   :widths: 20 8 8 64

   * - Port
     - Dir
     - Width
     - Use
   * - ``clk``
     - in
     - 1
     - Core clock, 1111 ps.
   * - ``rst_n``
     - in
     - 1
     - Reset, active low, asynchronous at the pin. See Reset.
   * - ``scan_clk``
     - in
     - 1
     - Test clock, 10 ns, asynchronous to ``clk``.
   * - ``test_mode``
     - in
     - 1
     - Selects ``scan_clk`` in the clock mux. 0 in ``func``, 1 in ``shift``.
   * - ``scan_en``
     - in
     - 1
     - Scan enable and the test enable of every clock gate. 0 in ``func``,
       1 in ``shift``.
   * - ``scan_in``
     - in
     - 16
     - Chain inputs, timed against ``scan_clk`` in ``shift``.
   * - ``scan_out``
     - out
     - 16
     - Chain outputs, timed against ``scan_clk`` in ``shift``.

.. list-table:: Dispatch (west edge, budget 445 ps)
   :header-rows: 1
   :widths: 22 7 10 16 45

   * - Port
     - Dir
     - Width
     - Cycle
     - Use
   * - ``disp_valid``
     - in
     - 8
     - D
     - Slot s holds a uop or a configuration packet.
   * - ``disp_uop``
     - in
     - 8 x 64
     - D
     - Uop of slot s. See Uop format.
   * - ``disp_credit``
     - out
     - 8
     - C
     - One pulse per credit of queue q. See Credits.
   * - ``disp_wake_valid``
     - out
     - 11
     - K
     - Wake i was broadcast. Index i < 8 is pipe i, index 8+l load port l.
   * - ``disp_wake_spec``
     - out
     - 11
     - K
     - The wake is speculative.
   * - ``disp_wake_tag``
     - out
     - 11 x 8
     - K
     - Tag of wake i.
   * - ``disp_done_valid``
     - out
     - 11
     - P+4, W+3
     - Op i has written its result. Same indices as the wakes.
   * - ``disp_done_tag``
     - out
     - 11 x 8
     - P+4, W+3
     - Tag of done report i.

.. list-table:: Register file (south edge, budget 500 ps)
   :header-rows: 1
   :widths: 22 7 10 10 51

   * - Port
     - Dir
     - Width
     - Cycle
     - Use
   * - ``rf_rd_valid``
     - out
     - 16
     - P+1
     - Read port r = 2p + k reads source k+1 of the op picked by pipe p.
   * - ``rf_rd_tag``
     - out
     - 16 x 8
     - P+1
     - Tag to read.
   * - ``rf_rd_data``
     - in
     - 16 x 64
     - P+2
     - Read data.
   * - ``rf_rd_flags``
     - in
     - 16 x 4
     - P+2
     - Read flags (NZCV).
   * - ``rf_wb_valid``
     - out
     - 8
     - P+4
     - Write-back port p carries the result of pipe p.
   * - ``rf_wb_tag``
     - out
     - 8 x 8
     - P+4
     - Destination tag.
   * - ``rf_wb_data``
     - out
     - 8 x 64
     - P+4
     - Result.
   * - ``rf_wb_flags``
     - out
     - 8 x 4
     - P+4
     - Result flags (NZCV).

.. list-table:: Load unit (north edge, budget 610 ps)
   :header-rows: 1
   :widths: 22 7 10 10 51

   * - Port
     - Dir
     - Width
     - Cycle
     - Use
   * - ``ld_wake_valid``
     - in
     - 3
     - W
     - Load port l wakes a tag.
   * - ``ld_wake_tag``
     - in
     - 3 x 8
     - W
     - Destination tag of the load.
   * - ``ld_data_valid``
     - in
     - 3
     - W+2
     - The load of port l returns its result.
   * - ``ld_miss``
     - in
     - 3
     - W+2
     - With ``ld_data_valid``, the load missed.
   * - ``ld_data``
     - in
     - 3 x 64
     - W+2
     - Load data.

Uop format
==========

Each dispatch slot carries one 64-bit uop.

.. list-table:: Uop fields
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - [2:0]
     - Queue (0 to 7).
   * - [7:3]
     - Opcode.
   * - [15:8]
     - Destination tag.
   * - [23:16]
     - Source 1 tag.
   * - [31:24]
     - Source 2 tag.
   * - [32]
     - Source 1 ready, as rename sees it (see Readiness reports).
   * - [33]
     - Source 2 ready.
   * - [34]
     - Use immediate. Operand b is the immediate, and the source 2 tag and ready
       bit are ignored.
   * - [63:35]
     - Immediate, 29 bits, sign-extended to 64.

Operand a is the value of source 1. Operand b is the value of source 2, or the
immediate when bit 34 is set. Every value carries four flags: N (bit 3), Z
(bit 2), C (bit 1) and V (bit 0). The immediate and every load result carry
flags 0000.

An op waits for source 1, and for source 2 unless it uses the immediate,
whatever its opcode. Rename presents a source that the op does not use (source 1
of ``MOV``) as ready. The cluster then reads it from the register file and
ignores the value.

Opcodes
-------

.. list-table:: Opcodes
   :header-rows: 1
   :widths: 8 10 34 26 22

   * - Code
     - Name
     - Result
     - C
     - V
   * - 0
     - ``ADD``
     - a + b
     - carry out
     - signed overflow
   * - 1
     - ``SUB``
     - a - b
     - borrow (a < b unsigned)
     - signed overflow
   * - 2
     - ``ADC``
     - a + C of b
     - carry out
     - signed overflow
   * - 3
     - ``SBB``
     - a - C of b
     - borrow
     - signed overflow
   * - 4
     - ``AND``
     - a & b
     - 0
     - 0
   * - 5
     - ``OR``
     - a | b
     - 0
     - 0
   * - 6
     - ``XOR``
     - a ^ b
     - 0
     - 0
   * - 7
     - ``ANDN``
     - a & ~b
     - 0
     - 0
   * - 8
     - ``SLL``
     - a shifted left by b[5:0]
     - 0
     - 0
   * - 9
     - ``SRL``
     - a shifted right logically by b[5:0]
     - 0
     - 0
   * - 10
     - ``SRA``
     - a shifted right arithmetically by b[5:0]
     - 0
     - 0
   * - 11
     - ``ROR``
     - a rotated right by b[5:0]
     - 0
     - 0
   * - 12
     - ``ROL``
     - a rotated left by b[5:0]
     - 0
     - 0
   * - 13
     - ``SLT``
     - 1 if a < b signed, else 0
     - 0
     - 0
   * - 14
     - ``SLTU``
     - 1 if a < b unsigned, else 0
     - 0
     - 0
   * - 15
     - ``MOV``
     - b
     - 0
     - 0
   * - 16 to 30
     -
     - as opcode 0 to 14 and 15 with bit 4 ignored
     -
     -
   * - 31
     - ``CONFIG``
     - configuration packet, never enters a queue
     -
     -

N is bit 63 of the result and Z is set when the result is zero, for every op.
``ADC`` and ``SBB`` use only the C flag of operand b and not its data, so with
the immediate they add or subtract 0. ``ADC`` overflows only when a is
0x7fff_ffff_ffff_ffff and the C flag of b is 1, and ``SBB`` only when a is
0x8000_0000_0000_0000 and the C flag of b is 1. ``SBB`` borrows when a is 0 and
the C flag of b is 1.

Configuration packets and mode registers
========================================

A slot with opcode 31 is a configuration packet. Bits [15:8] give the new
``queue_disable[7:0]`` and bits [23:16] the new ``in_order_pick[7:0]``. Both
registers are written at the end of D+1 for a packet presented in D. The other
bits, the queue field included, are ignored. A packet may come in any slot,
takes no credit and no queue entry and does not count as naming a queue. When
several slots of one cycle hold packets, the highest slot is taken.

.. list-table:: Mode registers (top)
   :header-rows: 1
   :widths: 25 8 10 57

   * - Register
     - Width
     - Reset
     - Effect of bit q
   * - ``queue_disable``
     - 8
     - 0
     - A uop for queue q that reaches the queue in its write cycle D+1 while
       the bit is set is discarded, and its credit is returned. Ops already in
       queue q are picked, killed, replayed and released as usual.
   * - ``in_order_pick``
     - 8
     - 0
     - Queue q picks only its oldest waiting entry, and only when that entry is
       ready. An entry is waiting when it is valid, not picked and not in its
       read cycle. An entry that is picked and waits for its release is not
       waiting. An entry that the kill returns to waiting is waiting from the
       cycle after the kill: when a kill in W+4 returns the oldest entry to
       waiting, the pick of W+4 may take a younger ready entry of the queue.

A packet presented in cycle D applies to uops presented from D+1 on. Uops
presented in D, in the same cycle as the packet, see the old modes. Picks up to
D+1 follow the old ``in_order_pick`` and picks from D+2 on follow the new one.

Credits
=======

Each queue has ``QUEUE_DEPTH`` entries (19), 152 in the cluster, and one
credit per entry. A credit seen on ``disp_credit[q]`` in cycle C may be spent
by a uop for queue q presented in C+1 or later. Rename presents a uop only
with a credit, at most one uop per queue in a cycle, and none for a disabled
queue. The section Requests that meet gives the outcome when one of these rules
is broken.

After reset every queue returns its 19 credits in consecutive cycles, the
same cycles in all eight queues (see Reset). After that a queue returns one
credit for every entry it releases and for every uop it discards because the
queue is disabled. An entry is released when its op can no longer be killed:

- at the end of P+1, for an op whose load-dependency mask is empty in P+1,
- at the end of P+3 otherwise, unless a kill reaches the op in P+1, P+2 or P+3.

A discarded uop counts as released at the end of D+1. The credit for a release
at the end of cycle X is pulsed in X+1 at the earliest, so in P+2, P+4 or D+2.
A queue pulses ``disp_credit[q]`` in every cycle in which it holds a credit that
it has not yet returned. Up to three credits can arise in one cycle (two
releases and a discard), and they are returned one a cycle with none lost.

Readiness reports
=================

Rename keeps the state of every tag from the wakes and done reports. The
cluster reports each broadcast wake and each completed op.

.. list-table:: Reports
   :header-rows: 1
   :widths: 20 12 68

   * - Report
     - Cycle
     - Content
   * - wake i < 8
     - P+1
     - Destination tag of the op picked by pipe i. ``disp_wake_spec`` is 1
       when the op depends, directly or through other ops, on a load whose kill
       cycle (W+4) is P+1 or later, and 0 otherwise. The bit is 1 even when
       that load hits in P+1. ``disp_wake_spec`` is defined only with the
       valid.
   * - wake 8+l
     - W+1
     - Tag woken on load port l in W. ``disp_wake_spec`` is always 1.
   * - done i < 8
     - P+4
     - Equal to ``rf_wb_valid`` and ``rf_wb_tag`` of pipe i. Only ops that
       were not killed are reported.
   * - done 8+l
     - W+3
     - Tag of a load on port l whose wake came in W and whose result came in
       W+2 with ``ld_data_valid`` = 1 and ``ld_miss`` = 0.

Every op accepted into a queue is reported done exactly once. An op that is
killed after its wake has no done report for that wake and is woken again when
it is picked again. The wake of an op that the kill cancels in P+1 is still
reported, with spec = 1, and no done report follows it.

Tag states in rename
--------------------

.. list-table:: Tag states
   :header-rows: 1
   :widths: 18 52 30

   * - State
     - Entered on
     - A source with this tag
   * - not broadcast
     - allocation of the tag to a new op, or the due cycle of a speculative
       tag passing without a done report
     - is presented with ready = 0
   * - speculative
     - a wake with spec = 1
     - holds the uop back in rename
   * - ready
     - a wake with spec = 0, or any done report
     - is presented with ready = 1

The due cycle of a speculative tag is two cycles after a load wake (W+3) and
three cycles after an ALU wake (P+4). A done report in the due cycle makes the
tag ready. A newer wake of the tag restarts the count, even in the due cycle.

A uop presented in cycle D uses the reports up to D-1. The cluster compares
each source presented with ready = 0 with the wakes of D and D+1, so a source
woken in those cycles is not missed. A source presented with ready = 0 whose
tag was already ready in that view is never woken and its op waits forever, so
rename must present ready sources as ready.

Rename may allocate a destination tag again only after the done report of the
op that last held it. This holds for squashed ops too: the cluster has no
cancel, and every op that it accepts runs to completion.

Register file
=============

The register file is a neighbour, and the cluster relies on the following
timing. Pipe p owns read ports 2p (source 1) and 2p+1 (source 2) and write-back
port p.

- ``rf_rd_valid[r]`` and ``rf_rd_tag[r]`` are presented in P+1, only for a
  source that the op reads from the register file. A read is also presented
  for an op that the kill cancels in that cycle. ``rf_rd_data[r]`` and
  ``rf_rd_flags[r]`` must be returned in P+2.
- Of ``rf_rd_flags`` the cluster reads only the C flag of port 2p+1 (source 2),
  for ``ADC`` and ``SBB``. The other flag bits are not read.
- A read presented in cycle t must return the value of the latest of these
  writes: a write-back presented in a cycle before t, or a load hit whose data
  was at the load port in W+2, where W+3 is not later than t. A read
  presented in the cycle of a write-back of the same tag may return either
  value. The cluster presents one only for source 1 of ``MOV``, whose value it
  ignores, and for a squashed op whose source tag rename has allocated
  again.
- A load write sets the flags of its register to 0000.
- Write-backs (``rf_wb_*`` in P+4) carry ALU results only. The load unit writes
  load results itself.
- ``rf_wb_tag``, ``rf_wb_data`` and ``rf_wb_flags`` hold their value in every
  cycle in which ``rf_wb_valid`` is 0, because result stage 1 loads only for a
  valid op that is not killed. The same holds for ``res_out_data`` and
  ``res_out_flags`` of the tile. The rule does not apply across a reset, which
  cuts the ops in flight, and it applies again from the cycle of the first
  credit after reset.

Load unit
=========

- A load wake is presented in cycle W, at most one per port a cycle. The data,
  ``ld_data_valid`` and ``ld_miss`` follow in W+2 on the same port.
- A hit (``ld_data_valid`` = 1, ``ld_miss`` = 0) is reported done in W+3. Its
  value reaches a dependent picked in W+1 through the tile's load-return
  register, with flags 0000. Later dependents read the register file.
- A miss (``ld_data_valid`` = 1, ``ld_miss`` = 1) kills, in W+4, every op woken
  from the load's broadcast in W+1, directly or through other ops. The
  specification, section Kill, lists where the kill acts. A killed op is
  cancelled before it writes back, is not reported done, and goes back to
  waiting with the affected sources not ready.
- After a miss the load unit wakes the same tag again after the refill, on any
  port, no earlier than W+4. A wake presented in W+3 would be broadcast in the
  kill cycle, when the killed sources are still ready, and would be lost. The
  new wake follows the same rules. A tag is woken again only after its previous
  wake missed.
- The load unit wakes and completes every load that rename has sent it,
  squashed loads included.
- The load unit presents no wake before the cycle of the first credit after
  reset.

Reset
=====

There is one clock domain and one reset, ``rst_n``. It is asynchronous at the
pin and must stay low for at least 8 cycles of ``clk``, with ``clk`` running.
Let R be the first cycle at whose end ``rst_n`` is sampled low, and H the
first cycle at whose end it is sampled high again. Inside the cluster ``rst_n``
passes a two-flop synchronizer and one register stage, and the top and all eight
tiles leave reset in the same cycle.

- Ops in the cluster at R are lost. They may still write back, wake and return
  credits up to R+3. From R+4 until the first credit every valid output
  (``disp_credit``, ``disp_wake_valid``, ``disp_done_valid``, ``rf_rd_valid``,
  ``rf_wb_valid``) is 0.
- Rename ignores ``disp_credit`` while ``rst_n`` is low and counts credits from
  the first one after ``rst_n`` rises. Every queue pulses ``disp_credit`` in
  each of the 19 cycles from H+4 on, which returns its 19 credits. Credits for
  entries released in that time follow these pulses.
- Reset clears every queue and both mode registers. Rename restarts its tag
  states and credit counts from its own reset.
- No transfer is presented on ``disp_*`` or ``ld_*`` before the cycle of the
  first credit. In that cycle a configuration packet or a load wake may be
  presented, and uops follow from the next cycle, once they hold a credit.

Requests that meet
==================

The table gives the outcome wherever two requests can meet on one entry, tag,
queue or port, including requests that break a rule above.

.. list-table:: Outcomes
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - Two or more uop slots of one cycle name the same queue.
     - The highest slot is written. The others are discarded and their credits
       are lost until reset. They never wake and are never reported done.
   * - A uop for a disabled queue.
     - Discarded by the tile in D+1, and its credit is returned as for an
       entry released at the end of D+1. It never wakes and is never reported
       done.
   * - A uop presented without a credit.
     - Not allowed. The uop is written if its queue has a free entry, and
       its release later returns a credit that rename never spent. A uop that
       finds no free entry is dropped, and no credit is returned for it. The
       credit count of that queue is not defined after either case.
   * - A configuration packet beside uops in one cycle.
     - The uops see the old modes. The packet takes no credit and names no
       queue.
   * - Several configuration packets in one cycle.
     - The highest slot is taken for both registers.
   * - ``queue_disable[q]`` set while ops wait in queue q.
     - The waiting ops are picked, killed, replayed and released as usual, and
       their credits return. Only uops presented from D+1 on are discarded.
   * - ``in_order_pick[q]`` switched in mid-traffic.
     - Picks from D+2 on follow the new setting. Ops picked before are not
       affected.
   * - A transfer on ``disp_*`` or ``ld_*`` before the first credit.
     - Not allowed. It may be dropped or taken, and the credit count and tag
       states that follow are not defined.
   * - ``ld_data_valid`` or ``ld_miss`` with no wake on that port two cycles
       earlier.
     - No effect. The miss still reaches the tiles in W+3, but no op carries
       that port's mask bit at that age.
   * - A load wake with ``ld_data_valid`` = 0 in W+2.
     - Not allowed. No kill and no done report follow. Dependents picked in
       the shadow take undefined values, and rename times the tag out.
   * - A kill in the cycle an entry is written.
     - Sources whose wake holds the missing load are written not ready,
       whether the wake is in the wake copy or live, and wait for the
       re-wake.
   * - A kill and a wake of the same tag in one cycle (the wake of an op picked
       in W+3 that depends on the missing load).
     - The wake wakes nothing, in the queues, in a dispatch write or in the
       wake copy. It is reported on ``disp_wake_*`` with spec = 1, and no done
       report follows.
   * - A kill and the release of the same entry in one cycle (an op picked in
       W+1 reaches P+3 in W+4).
     - The kill wins. The entry goes back to waiting and no credit is
       returned.
   * - A re-wake after a miss.
     - Presented in W+4 or later, it is broadcast after the kill and wakes the
       killed ops like a first wake. Presented earlier it is not allowed, and
       its dependents may wait forever.
   * - Two releases in one cycle, and a discard for a disabled queue beside
       them.
     - Every credit is returned, one a cycle.
   * - A wake from the wake copy and a live wake for one source.
     - The live wake sets the producer and the count. The two cannot name one
       tag while rename and the load unit keep the rules above.
   * - Both sources of a uop name the same tag.
     - One wake wakes both, and both take the same operand source.
   * - A wake of a tag that a source already holds ready, presented ready by
       rename or woken earlier and not killed since (rename may allocate a tag
       again after its done report while a squashed op that named the old
       version still waits for its other source).
     - Ignored for that source, which keeps its operand source: the register
       file for a source presented ready, and the producer, count and mask of
       the earlier wake otherwise.
   * - Several wakes in one cycle, up to eight ALU and three load wakes.
     - All are taken.
   * - A write-back and a read of the same tag in one cycle.
     - The order is free, and the read may return either value. No op reads
       the version being written for a source that it uses.
   * - A done report and the due cycle of a speculative tag in one cycle.
     - The tag becomes ready.
   * - A wake of a speculative tag in its due cycle.
     - The count restarts from that wake.
   * - A squashed op.
     - It runs to completion. It is picked when ready, writes back and is
       reported done, and rename keeps its destination tag until then. A
       squashed load is still woken and completed by the load unit, with a
       re-wake after a miss.
   * - ``rst_n`` falls with ops in flight.
     - See Reset. Rename ignores every credit while ``rst_n`` is low.

Tile ports
==========

The tile ``exu_pipe`` has ``QUEUE_DEPTH`` = 19 by default, and the top
overrides no parameter. Ports that pass straight through keep the top's prefix
(``rf_``, ``ld_``). ``res_`` and ``wake_`` connect the tiles, ``disp_`` carries
the tile's own queue and ``mode_`` its mode bits. Vectors of the other pipes
are rotated: in tile p, element j (0 to 6) belongs to pipe (p + 1 + j) mod 8,
so every tile sees itself as pipe 0. The budgets of the tile ports are derived
from the top's, as the specification gives in section Tile port budgets.

.. list-table:: Tile ports
   :header-rows: 1
   :widths: 20 7 10 9 9 45

   * - Port
     - Dir
     - Width
     - Edge
     - Cycle
     - Use
   * - ``clk``
     - in
     - 1
     - west
     -
     - Clock from the top's clock mux.
   * - ``rst_n``
     - in
     - 1
     - west
     -
     - Synchronous reset from the top's reset stage, active low.
   * - ``scan_en``
     - in
     - 1
     - west
     -
     - Scan enable and the test enable of every clock gate.
   * - ``scan_in``
     - in
     - 8
     - west
     -
     - Chain inputs.
   * - ``scan_out``
     - out
     - 8
     - west
     -
     - Chain outputs, tied to 0 in the RTL and stitched in layout.
   * - ``disp_valid``
     - in
     - 1
     - west
     - D+1
     - A uop for this queue from the top's steering switch.
   * - ``disp_uop``
     - in
     - 64
     - west
     - D+1
     - The uop, written at the end of D+1.
   * - ``disp_credit``
     - out
     - 1
     - west
     - C
     - Credit pulse, from a register. The first after reset comes in the
       second cycle after this pin's ``rst_n`` rises.
   * - ``mode_queue_disable``
     - in
     - 1
     - west
     -
     - This queue's ``queue_disable`` bit, sampled in the write cycle D+1.
   * - ``mode_in_order``
     - in
     - 1
     - west
     -
     - This queue's ``in_order_pick`` bit.
   * - ``wake_out_valid``
     - out
     - 1
     - inner
     - P+1
     - Own wake.
   * - ``wake_out_tag``
     - out
     - 8
     - inner
     - P+1
     - Destination tag of the own wake.
   * - ``wake_out_mask``
     - out
     - 9
     - inner
     - P+1
     - Load-dependency mask of the own wake, the OR of the op's source masks
       in P+1.
   * - ``wake_in_valid``
     - in
     - 7
     - inner
     - K
     - Wakes of the other pipes.
   * - ``wake_in_tag``
     - in
     - 7 x 8
     - inner
     - K
     - Their tags.
   * - ``wake_in_mask``
     - in
     - 7 x 9
     - inner
     - K
     - Their masks.
   * - ``res_out_data``
     - out
     - 64
     - inner
     - P+4
     - Own RS1.
   * - ``res_out_flags``
     - out
     - 4
     - inner
     - P+4
     - Own RS1 flags.
   * - ``res_in_data``
     - in
     - 7 x 64
     - inner
     - P+4
     - RS1 of the other pipes.
   * - ``res_in_flags``
     - in
     - 7 x 4
     - inner
     - P+4
     - Their flags. Only the C flag is read.
   * - ``ld_wake_valid``
     - in
     - 3
     - inner
     - W+1
     - Load wakes from the top's north registers.
   * - ``ld_wake_tag``
     - in
     - 3 x 8
     - inner
     - W+1
     - Their tags.
   * - ``ld_miss``
     - in
     - 3
     - inner
     - W+3
     - ``ld_data_valid`` and ``ld_miss`` both 1 in W+2, from the north
       registers.
   * - ``ld_data``
     - in
     - 3 x 64
     - inner
     - W+3
     - Load data from the north registers.
   * - ``rf_rd_valid``
     - out
     - 2
     - inner
     - P+1
     - Read requests of sources 1 and 2.
   * - ``rf_rd_tag``
     - out
     - 2 x 8
     - inner
     - P+1
     - Their tags.
   * - ``rf_rd_data``
     - in
     - 2 x 64
     - inner
     - P+2
     - Read data, registered in the tile.
   * - ``rf_rd_flags``
     - in
     - 2 x 4
     - inner
     - P+2
     - Read flags. Only the C flag of source 2 is read.
   * - ``rf_wb_valid``
     - out
     - 1
     - inner
     - P+4
     - Write-back from RS1.
   * - ``rf_wb_tag``
     - out
     - 8
     - inner
     - P+4
     - Destination tag.
   * - ``rf_wb_data``
     - out
     - 64
     - inner
     - P+4
     - Result.
   * - ``rf_wb_flags``
     - out
     - 4
     - inner
     - P+4
     - Result flags.

The inner edge is the tile's north edge in its own frame. The north row is
mirrored, so that this edge faces the centre channel in both rows. The west
edge pins are on M4. The inner edge pins are bit-sliced, with bit b of every
bus at the same offset.

Bit 3l + k of ``wake_out_mask`` and of each element of ``wake_in_mask`` is set
when the op depends, directly or through other ops, on the wake that load port
l broadcast k + 1 cycles before the mask is read (k = 0 to 2). A receiving tile
ages the mask by one as it captures it, and ignores a wake whose bit (l, 2) meets
a miss of port l in that cycle. The same encoding holds in every copy of the
tile.
