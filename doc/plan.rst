==========================================
kudus-EXU integer issue and bypass cluster
==========================================

kudus-EXU is the integer issue and bypass cluster of a wide out-of-order core.
It takes up to eight renamed micro-ops (uops) a cycle from rename, steers each
to one of eight issue queues, picks the oldest ready op of every queue each
cycle and executes it in that queue's 64-bit ALU. A result can feed a dependent
op in any pipe in the next cycle, so dependent ops issue back to back, and the
cluster sustains eight ALU ops a cycle. The design is in ASAP7 and runs at
900 MHz (1111 ps) at the slow corner (SS, 0.63 V, 100 C).

The cluster is built on two levels. The tile ``exu_pipe`` is one pipe: issue
queue, operand crossbar, ALU and result stages. It is hardened once and placed
eight times as ``u_pipe0`` to ``u_pipe7``. The top ``kudus_exu`` holds dispatch
steering, the mode registers, the register stages of the load unit port, the
clock mux, the reset synchronizer and the wiring between tiles. The tile is
about 23,000 instances at a queue depth of 19 and the top about 13,000, so the
cluster is about 200,000 instances as placed. It contains no memory macros.

The queues hold 8-bit register tags and never data. This follows the reference
scheduler (*40-Entry Unified Out-of-Order Scheduler and Integer Execution Unit
for the AMD Bulldozer x86-64 Core*, section on the integer scheduler), which
moves physical register numbers instead of 64-bit operands to save power. Each
queue entry also records, for every source, which pipe or load port will produce
it and when, so that the queue can drive one-hot selects into its operand
crossbar at issue and no tag compare sits in the bypass path.

The port signals, uop format, opcodes and every rule that a neighbour must keep
are given in the interface specification. This document describes how the
cluster meets them.

Pipeline
========

Pipe ``p`` picks an op in cycle P. A value "valid during cycle X" is registered
at the end of cycle X-1. Results are 64 data bits with four flags (NZCV).

.. list-table:: Pipeline of one op
   :header-rows: 1
   :widths: 12 14 74

   * - Cycle
     - Stage
     - Work
   * - P
     - pick
     - Every queue selects its oldest ready entry (in in-order mode, its
       oldest waiting entry if that one is ready). The one-hot grant is
       registered.
   * - P+1
     - read
     - The grant reads the entry. The destination tag is broadcast to all
       queues as the wake and reported on ``disp_wake_*``. Source tags that
       need the register file go out on ``rf_rd_tag``. The one-hot operand
       selects and the payload are registered. An op with an empty
       load-dependency mask releases its entry.
   * - P+2
     - operand
     - Register file data arrives and is registered in the tile.
   * - P+3
     - execute
     - Two 21-source one-hot crossbars, the ALU and the result select. The
       result and its flags are registered in result stage 1 (RS1).
   * - P+4
     - result 1
     - RS1 drives the result broadcast, ``rf_wb_*`` and ``disp_done_*``.
       Every tile registers the broadcast into its own RS2 copy.
   * - P+5
     - result 2
     - The RS2 copies in every tile hold the result for one more cycle.

Every tile keeps its own RS2 copy of every pipe's result instead of a second
broadcast, and its own three load-return registers. Duplicating logic where wire
sets the bypass path is the approach of the reference integer unit, which copies
its register file and incrementers for the same reason (*40-Entry Unified
Out-of-Order Scheduler and Integer Execution Unit for the AMD Bulldozer x86-64
Core*, section on the execution unit, and *Design Solutions for the Bulldozer
32nm SOI 2-Core Processor Module in an 8-Core CPU*, section on the
floating-point unit, which contrasts its split register file with the
replicated integer one).

Operand sources
---------------

Each tile has two one-hot crossbars with 21 sources: RS1 and RS2 of all eight
pipes, the three load-return registers, the register read and the immediate.
For every waiting source the queue records the producer as a wake index and
counts the cycles since that wake. At pick the two give the select.

.. list-table:: Producer index
   :header-rows: 1
   :widths: 20 80

   * - Index
     - Producer
   * - 0
     - own pipe
   * - 1 to 7
     - other pipe j = index - 1, which is pipe (p + 1 + j) mod 8 in tile p
   * - 8 to 10
     - load port 0 to 2

The count is 0 in the cycle of the wake and saturates at 3. A source presented
ready by rename starts at 3. The source that an operand takes is set by the
count in the pick cycle.

.. list-table:: Operand source by count at pick
   :header-rows: 1
   :widths: 25 15 60

   * - Producer
     - Count
     - Source
   * - ALU op
     - 0
     - RS1 of the producer's pipe
   * - ALU op
     - 1
     - RS2 copy of the producer's pipe
   * - ALU op
     - 2
     - none, the source is held out of pick
   * - ALU op
     - 3
     - register file
   * - load port
     - 0
     - load-return register of that port
   * - load port
     - 1 to 3
     - register file
   * - presented ready
     - 3
     - register file
   * - immediate
     -
     - immediate

The register file is not assumed to write through. A write-back presented in
P+4 is returned only to reads presented from P+5 on, and a consumer picked at
count 2 would present its read in P+4. That cycle is the hole, and the queue
holds the source out of pick for exactly that cycle.

The select is formed in P+1 from the entry read, registered at the end of P+1
and again at the end of P+2, and drives the crossbars in P+3. It is one-hot over
21 bits.

.. list-table:: Select bits
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Source
   * - [7:0]
     - RS1 by relative pipe, bit 0 the own pipe
   * - [15:8]
     - RS2 by relative pipe, bit 8 the own pipe
   * - [18:16]
     - load-return register by port
   * - [19]
     - register read
   * - [20]
     - immediate

The RS2 copy of another pipe is loaded three cycles after that pipe's wake,
whether or not its op was killed, so that it holds the RS1 value of P+4 in P+5.
The own RS2 is loaded from the valid of RS1. The load-return register of a port
is loaded two cycles after the tile sees the load wake, at the end of W+3, on a
hit and on a miss alike.

Crossbar width
--------------

The crossbar of operand a carries 64 data bits, and that of operand b carries
64 data bits and the carry flag, 65 bits in all. No op reads the flags of
operand a or the N, Z and V flags of operand b. ``ADC`` and ``SBB`` read only the
carry of operand b, and for them the data select of operand b is cleared and the
carry select is used instead. Both crossbars were first sized at 68 bits (data
and four flags), before the op table fixed which flags are read. The change
saves three bit-slices of 21 sources in operand b and four in operand a.

The carry inputs of the load-return registers and of the immediate are tied to
0 at the crossbar, which gives every load result and the immediate the flags
0000. The flag bits of ``rf_rd_flags`` other than the carry of source 2, and the
N, Z and V bits of ``res_in_flags``, are therefore not read by the tile.

Flags are formed inside each functional unit ahead of the result select, with
the zero flag of add and subtract taken from the operands. The reference
integer unit takes its zero flag from the final result, but here that adds
about 145 ps to the result loop, which then does not fit. Opcode bit 4 is
ignored in the tile, so opcodes 16 to 30 act as 0 to 14 and 15. Only the top
decodes opcode 31.

Oldest-first pick
-----------------

Each queue keeps an age matrix over its entries and grants the oldest ready
one. The reference scheduler also picks its oldest ready op first, from an
ancestry table, and falls back to physical order for the others (*40-Entry
Unified Out-of-Order Scheduler and Integer Execution Unit for the AMD Bulldozer
x86-64 Core*, section on the integer scheduler). Here the whole order is kept.
An entry enters the age order when it is written and leaves it when it is
released. A killed entry keeps its place.

An entry is waiting when it is valid, not issued and not in its read cycle. In
in-order mode the queue finds the oldest waiting entry and grants it only if it
is ready. Entries that are picked and wait for their release are not waiting,
so they do not block the queue.

Loads and the miss kill
=======================

The load unit presents a wake tag in cycle W and the data, with hit or miss,
in W+2. The top registers the wake at the north edge and broadcasts it in W+1,
so a dependent can be picked in W+1 and execute in W+4. The cluster does not
write load results. The load unit writes them into the register file itself,
and the register file must return them to reads presented from W+3 on, with
flags 0000.

.. list-table:: Load timing
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Event
   * - W
     - Wake at the load port, registered at the north edge.
   * - W+1
     - Wake broadcast to every queue and reported on ``disp_wake_*``.
       Dependents can be picked.
   * - W+2
     - Data, ``ld_data_valid`` and ``ld_miss`` at the load port, registered at
       the north edge. The top forms the miss as ``ld_data_valid`` and
       ``ld_miss``.
   * - W+3
     - Data and miss reach every tile. The tile registers the miss and loads
       the load-return register at the end of the cycle. A hit is reported on
       ``disp_done_*``. The register file returns the load's value from this
       cycle.
   * - W+4
     - A miss kills its dependents. The load-return register feeds the
       dependent picked in W+1.

Load-dependency mask
--------------------

An op woken from a load can be picked before the load is known to hit. Each
waiting source, each in-flight op and each ALU wake therefore carries a
load-dependency mask of nine bits, three load ports by three ages. Bit 3l + k
is set when the op depends, directly or through other ops, on the wake that
load port l broadcast k + 1 cycles earlier (k = 0 to 2). The mask ages every
cycle. Bit k = 2 is compared with the kill of its port and then dropped, because
that load can no longer miss.

A load wake gives its consumer bit (l, 0) from the next cycle. An ALU wake
carries the mask of its op, and a consumer captures it aged by one. An entry's
mask is the union of its sources' masks. Every stored mask is kept aged to the
cycle in which it is read, and this includes the registered wake copy of the
dispatch window. The copy therefore needs no age of its own, and three ages cover
the shadow from W+1 to W+4.

The models count ages from the broadcast instead: age 0 is W+1, which only the
live wake bus carries, and the kill in W+4 matches age 3. Age a of the models is
bit k = a - 1 of the RTL.

The mask of an op is formed in P+1 as the union of its sources' masks in that
cycle, and it goes out as ``wake_out_mask`` with the wake. It leaves out a bit
that resolved without a kill in P, and it keeps a bit that resolves in P+1 even
if that load hits.

Kill
----

Hit or miss reaches every tile and is registered at the end of W+3, and the kill
acts in W+4, three cycles after the broadcast. It acts on every bit (l, 2) of a
port l that missed, at the following places.

.. list-table:: Where the kill acts in W+4
   :header-rows: 1
   :widths: 30 70

   * - Place
     - Action
   * - queue sources
     - A source that carries the bit goes not ready and its mask is cleared.
       The other source of the entry keeps its producer, count and mask.
   * - picked entries
     - An entry picked in W+1, W+2 or W+3 that carries the bit goes back to
       waiting and keeps its place in the age order. It is not released.
   * - ops in flight
     - The op picked in W+1 (in execute) does not write RS1, so it has no
       write-back and no done report. The ops picked in W+2 (operand) and W+3
       (read) are cancelled.
   * - the pick
     - A source that carries the bit is not ready in W+4. A pick in W+5 or later
       cannot carry the bit.
   * - live wakes
     - The wake of the op picked in W+3 goes out in W+4 with its mask and is
       reported with spec 1. No queue and no dispatch write takes it.
   * - the wake copy
     - A live wake killed in W+4 is not loaded into the copy. A wake in the copy
       whose bit is killed in W+4 is ignored by the dispatch write of W+4.
   * - dispatch write
     - An entry written in W+4 takes neither a killed live wake nor a killed
       copy. Its source is written not ready and waits for the re-wake.

A wake of the op picked in W+3 that is killed this way is still reported on
``disp_wake_*`` with spec 1, and no done report follows, so rename times the tag
out. The register read of an op picked in W+3 is still presented in W+4.

The load unit wakes the same tag again after the refill, no earlier than W+4,
and the killed ops are woken again from that wake. A re-wake broadcast in the
kill cycle would find the killed source still ready and be lost, so W+4 at the
load port, broadcast in W+5, is the earliest. Ops that do not depend on the load
are not touched.

Entry release and credits
-------------------------

An entry is released once its op can no longer be killed. The mask read in P+1
decides. An op whose mask is empty in P+1 releases its entry at the end of P+1.
Any other op releases its entry at the end of P+3, unless a kill reaches it in
P+1, P+2 or P+3. Its youngest bit resolves in P+3 at the latest.

Each tile counts released entries and discarded uops in a counter and returns
them as credit pulses, one a cycle, from a register. The first pulse for a
release comes one cycle after it at the earliest (P+2 or P+4). A tile can
return three credits in one cycle (two releases and a discard), and every one of
them is sent. After reset the counter holds ``QUEUE_DEPTH`` (19), so the first
19 credits go out one a cycle like any others. The first pulse comes in the
second cycle after the tile's ``rst_n`` rises.

Readiness at dispatch
=====================

Rename keeps the state of every tag from two reports of the cluster, as the
reference scheduler takes source readiness from rename (*40-Entry Unified
Out-of-Order Scheduler and Integer Execution Unit for the AMD Bulldozer x86-64
Core*, section on the integer scheduler). ``disp_wake_*`` carries the eleven
wakes (eight ALU picks, three loads) in the cycle they are broadcast, each with
a speculative bit. ``disp_done_*`` carries the eight write-back tags and the
tags of loads that hit. Rename's tag states, their due cycles and the rules for
presenting ready bits are given in the interface specification, section
Readiness reports.

The speculative bit of an ALU wake is the OR of the op's mask in P+1. It
includes the bit that resolves in P+1, because a wake that the kill cancels in
that cycle must not reach rename as ready. The speculative bit of a load wake is
always 1.

A uop presented in cycle D is registered at the top, steered in D+1 and written
into its queue at the end of D+1. Rename knows the reports only up to D-1, so
each tile compares the not-ready sources of an incoming uop with the wakes of D
(a registered copy in the tile) and of D+1 (the live broadcast). The entry can
first be picked in D+2.

.. list-table:: Sources caught by the dispatch window
   :header-rows: 1
   :widths: 25 15 60

   * - Caught from
     - Count written
     - Effect
   * - live wake of an ALU op (D+1)
     - 1
     - Takes RS2 if picked in D+2.
   * - wake copy of an ALU op (D)
     - 2
     - Held out of pick in D+2, register file from D+3.
   * - live wake or copy of a load
     - 1 or 2
     - Reads the register file. The load return only serves a pick in W+1.

When both catch a source, the live wake sets the producer and count.

Entries are allocated at the lowest free index. A uop that finds no free entry
has come without a credit. It is dropped, and no credit is returned for it.
``mode_queue_disable`` is sampled in the write cycle D+1. A uop that meets it
is discarded, and its credit is returned as for an entry released at the end of
D+1.

A speculative tag that is not reported done on its due cycle returns to "not
broadcast" in rename. A consumer that arrives after a miss therefore enters its
queue as not ready and waits there for the load's second wake, instead of being
held in rename until the refill.

Every dispatched op runs to completion. The cluster has no cancel input, so a
squashed op is picked, executed and reported done like any other, and rename
holds its destination tag until then.

Units
=====

.. list-table:: Units of the tile ``exu_pipe``
   :header-rows: 1
   :widths: 20 80

   * - Unit
     - Contents
   * - issue queue
     - ``QUEUE_DEPTH`` entries (19) of tags, ready bits, producer and count of
       each source, load-dependency masks and payload. Wakeup compare of each
       source against 8 ALU and 3 load wakes. Age-matrix picker and the
       release logic.
   * - dispatch write
     - Entry allocation at the lowest free index, and the window compare
       against the wake copy and the live wakes.
   * - operand stage
     - Register-read, select and payload registers, three load-return
       registers, RS2 copies of all eight pipes.
   * - operand crossbar
     - One-hot AND-OR selects over 21 sources: 64 bits for operand a, 64 bits
       and the carry for operand b.
   * - ALU
     - Add, subtract, add with carry, subtract with borrow, and, or, xor,
       and-not, logical and arithmetic shifts, rotates, signed and unsigned
       set-less-than and move. NZCV flags are formed in each unit.
   * - result stage
     - RS1 with its write-back port and the result broadcast.
   * - kill
     - Miss register, mask aging, cancel of in-flight ops.
   * - credits
     - Counter of released entries and discards, credit pulse register.

The grant is registered three times. Two copies serve the wake read, one for
the destination tag and valid and one for the mask, so that each bit of either
drives about nine mux inputs and the path to the wake outputs stays short. The
third copy reads the rest of the entry. Synthesis keeps all three, and the
copies change no cycle.

.. list-table:: Units of the top ``kudus_exu``
   :header-rows: 1
   :widths: 20 80

   * - Unit
     - Contents
   * - dispatch steering
     - Queue decode and highest-slot grant in D, registered with the uops.
       One-hot 8 by 8 switch in D+1. Every tile receives the whole 64-bit uop.
   * - configuration decode
     - Highest slot with opcode 31, held in a register at the end of D.
   * - mode registers
     - ``queue_disable[7:0]`` and ``in_order_pick[7:0]``, written at the end
       of D+1.
   * - readiness reports
     - ``disp_wake_*`` from the tiles and the north registers, ``disp_done_*``
       from the write-backs and the load hits.
   * - load interface
     - North-edge registers for wake, miss, data and the hit report, and the
       distribution of wake, miss and data to every tile.
   * - wiring
     - Result and wake broadcast, rotated per tile so that every tile sees
       itself as pipe 0, and the register file and load ports of each tile.
   * - clock and reset
     - Clock mux (``test_mode`` selects ``scan_clk``), reset synchronizer and
       nine reset register stages.

Steering does not read ``queue_disable``. A uop for a disabled queue is
delivered to its tile, which discards it and returns its credit. Configuration
packets are recognized by opcode 31 in any slot, whatever their queue field, and
never count as naming a queue. A packet of cycle D is written to the mode
registers at the end of D+1, so the uops of its own group, which are written at
the end of D+1 too, see the old modes.

The miss sent to the tiles is ``ld_data_valid`` and ``ld_miss`` of W+2,
without a check for a wake in W. A miss with no wake has no effect, because no
op then carries that port's bit at that age. ``ld_data`` is registered every
cycle. ``disp_done_valid[8+l]`` is raised in W+3 when a wake came in W and W+2
had ``ld_data_valid`` and no miss, and its tag is the wake's.
``disp_wake_spec[8+l]`` is always 1, and ``disp_wake_spec[p]`` is the OR of
``wake_out_mask`` of pipe p, meaningful only with the valid.
``disp_done_valid[p]`` and ``disp_done_tag[p]`` are the same nets as
``rf_wb_valid[p]`` and ``rf_wb_tag[p]``.

There are no SRAMs. Clock gates, the clock mux and synchronizers are behind the
wrappers ``clock_gate``, ``clock_mux`` and ``sync_cell``. Queue control,
dispatch write, the wake copy, valid bits and the credit counter run on the free
clock. Only the wide data registers from pick to the result stages are gated,
each by the valid of the op that loads it.

Floorplan
=========

Figures marked as measured in this section come from the routed tile at
``QUEUE_DEPTH`` = 19 (run 12) and the top routed on that tile (run 11), unless
a table names another run. Runs are numbered as in the table of runs. The
formulas hold for any tile side.

Tile size
---------

The tile is about square. At the estimate of 23,000 instances the cell area is
about 2,900 um2, and at 52% utilization the core needs 2,900 / 0.52 = 5,580 um2,
a side t of about 75 um. The utilization is low because the crossbar and the
result buses are bound by wire, not by cells. Synthesis fixes the cell area and
with it t. Placed instances are reported against 23,000 (tile) and 13,000
(top), and the queue depth is set to come nearest the estimate, as the section
Queue depth derives.

The layout flow sizes the core from the synthesized cell area, with every flop
counted at the area of its scan twin, adds 10% for repair and the clock tree,
and divides by 0.52. At depth 19 this gives
(2,764.8 + 244.1) x 1.10 / 0.52 = 6,365 um2, a side of 79.78 um, which is
rounded up to a step of 0.54 um. A margin of 0.54 um on each side gives the
die.

.. list-table:: Tile size at ``QUEUE_DEPTH`` = 19, measured
   :header-rows: 1
   :widths: 40 40 20

   * - Item
     - Value
     - Run
   * - synthesis
     - 19,896 cells
     - 12
   * - core
     - 79.92 um square
     - 12
   * - die
     - 81.00 um square
     - 12
   * - placement
     - 23,129 instances
     - 12
   * - routing
     - 24,879 cells without taps and fill, 3,552 um2 (56% of the core)
     - 12
   * - SLVT share
     - 28.6% of cells
     - 12
   * - scan
     - 8 chains of 418 or 419 flops
     - 12

The first placement of the tile, at depth 20 (run 2), had a core of 81.00 um
and a die of 82.08 um.

Queue depth
-----------

``QUEUE_DEPTH`` is 19, so the cluster holds 8 x 19 = 152 entries. The
requirements accept any depth from 14 to 28 once trial synthesis gives the
area, and the depth is chosen to bring the placed tile nearest the estimate of
23,000 instances. The first placement, at depth 20, gave 23,672 instances, 2.9%
over. Trial syntheses of the same RTL cost about 690 cells an entry.

.. list-table:: Synthesis by queue depth, measured
   :header-rows: 1
   :widths: 30 70

   * - ``QUEUE_DEPTH``
     - Cells after synthesis
   * - 14
     - 16,830
   * - 20
     - 20,436
   * - 24
     - 23,332
   * - 28
     - 26,466

The first placement had 1.16 placed instances for each synthesized cell, so an
entry costs about 800 placed instances. Depth 19 was then expected at about
22,900 instances and depth 18 at about 22,100. At depth 19 the tile placed
23,129 instances (run 12), 0.6% over the estimate.

Top outline
-----------

The tiles are placed in two rows of four. Pipes 0 to 3 form the south row from
west to east and pipes 4 to 7 the north row. The south row is placed R0 and the
north row MX, mirrored about the x axis, so that the inner edge of every tile
faces the centre channel. The three channels between the columns and the centre
channel between the rows are at most 12 um wide and carry only routing and the
top's repeaters. Around the tiles, a west strip of W = 20 um holds dispatch
steering, the mode registers, the clock mux and the reset synchronizer, a north
strip of N = 10 um holds the load registers, and a south strip of S = 6 um holds
the register file port buffers.

.. list-table:: Outline
   :header-rows: 1
   :widths: 30 40 30

   * - Dimension
     - Formula
     - At t = 81 um
   * - width
     - 4t + 3 x 12 + W = 4t + 56
     - 380 um
   * - height
     - 2t + 12 + N + S = 2t + 28
     - 190 um
   * - area outside the tiles
     - strips and channels
     - 19,710 um2

The width is exactly twice the height for any t, so the strips and not the tile
set the 2:1 ratio. The area outside the tiles takes the top's 13,000 instances,
about 1,600 um2 of cells at the tile's mean cell size. The routed top has
16,063 cells without taps and fill (layout of run 24; 14,281 in run 11).

The floorplan places the tiles on a 0.432 um grid in x, common to the sites and
the M3 and M5 tracks, and on a 2.16 um grid in y, common to the rows and the M4
tracks, so that every tile pin lands on a top track. The strips are rounded up
and the channels down to these grids, and the mirrored row moves down to the
next height at which its M4 tracks meet the top's.

.. list-table:: Top outline as routed, measured
   :header-rows: 1
   :widths: 30 55 15

   * - Item
     - Value
     - Run
   * - die
     - 379.944 x 190.620 um, ratio 1.99
     - 11
   * - strips
     - west 20.304 um, south 6.480 um, north 10.260 um
     - 11
   * - tile x positions
     - 20.304, 113.184, 206.064 and 298.944 um
     - 11
   * - tile rows
     - south row R0 at y 6.480 um, north row MX at y 99.360 um
     - 11
   * - channels
     - 11.880 um between columns and at the centre
     - 11
   * - top cells
     - 14,281 (1,726 um2), 18.4% of them SLVT, 2,920 hold buffers
     - 11

With the 81.00 um tile the column step is 81.00 + 12 = 93.00 um, rounded down
to 92.880 um on the 0.432 um grid, which leaves channels of 11.880 um. The
first placement of the top (run 3) used a tile abstract of 75.006 x 74.520 um,
and runs 9 and 10 the 82.08 um tile, so their outlines differ from these.

Pins
----

Every tile pin except those of dispatch (with the mode bits), test, clock and
reset is placed on the inner edge, because the broadcast, the load wakes and
data and the register file all meet there. The inner edge is the tile's north
edge in R0. The others are on the west edge, on M4, toward the dispatch strip.
Inside the tile the crossbar, ALU and result stages sit along the inner edge,
the wakeup compare and picker behind them, and the entry payload toward the
outer edge.

The inner edge carries about 1,140 pins: 544 result bits and 144 wake bits
(valid, tag and mask) in and out, 222 from the load interface and 231 of the
register file. Its pins use M3 (36 nm pitch) and M5 (48 nm pitch), about 2,280
and 1,690 tracks over 81.00 um. At one pin every other track there are about
1,970 places, so the edge is under 60% full. The pins are bit-sliced: bit b of
every bus on the inner edge sits at the same offset, which keeps the crossbar's
bit-slices short. Control pins come first from the west.

Top ports are placed by edge: dispatch, test, clock and reset on the west,
register file on the south and load unit on the north.

Layers
------

Tiles route on M1 to M6. One M6 track in three over a tile is kept free for the
top, as blockage bands that the tile abstract shows, and carries the top's
horizontal result and wake broadcast. The routed tile (run 12) has 53 bands of
8 tracks in every 24, across the full width. The tile's M6 power
straps stay clear of those tracks. The top routes up to M7, and its vertical
traffic (register file to the north row, load data and miss to the south row)
crosses the tiles on M7. M8 and M9 carry only power.

The tiles' pins and reserved tracks must fall on the top's routing grid in both
orientations, which the placement grids above ensure.

At t = 81.00 um a tile spans about 1,265 M6 tracks, of which 424 are reserved.
The busiest east-west cut lies between the first and second columns, where the
broadcast of all eight pipes (688 bits) and the dispatch buses of the six tiles
further east (about 410 bits) cross. Against these 1,100 wires stand the
reserved M6 tracks of both rows (848) and M4 and M6 in the centre channel
(about 400), about 1,250 in all. M2 in the centre channel is the remaining
reserve.

Clocking
========

The core clock ``clk`` has a period of 1111 ps. The test clock ``scan_clk`` has
a period of 10 ns and is asynchronous to ``clk``. The two meet only in
``clock_mux`` in the west strip, where ``test_mode`` selects ``scan_clk``. The
mux output clocks every register of the cluster, the tiles and the reset
synchronizer included.

.. list-table:: Modes
   :header-rows: 1
   :widths: 15 15 15 55

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clock
   * - ``func``
     - 0
     - 0
     - ``clk``, 1111 ps
   * - ``shift``
     - 1
     - 1
     - ``scan_clk``, 10 ns (100 MHz shift)

The tile has a single clock pin, ``clk``. Its constraints for the shift mode
name the clock on that pin ``scan_clk``, so that both levels bind the same clock
names. The top's tree runs from the mux to the eight tile clock pins and the
top's own registers and is balanced to the tile's insertion delay. Port budgets
count from the mean clock arrival at the registers.

Reset
=====

There is one functional clock domain and one reset, ``rst_n``, active low. It is
asynchronous at the pin and enters a two-flop synchronizer (``sync_cell``) in
the west strip. The synchronizer drives nine register stages, one placed beside
each tile and one for the top's own registers, so the top and the tiles enter
and leave reset in the same cycle. Every register has a synchronous reset or
none, because the ASAP7 scan flops have no asynchronous reset. The clock must
run while ``rst_n`` is low.

Counting rising edges of ``clk`` from the first one that samples the new level
of ``rst_n`` as edge 1, the valid outputs are 0 from edge 4 after ``rst_n``
falls, and the first credit pulse follows edge 4 after ``rst_n`` rises. Until
edge 4 after the fall, ops in flight may still write back, wake and return
credits. The minimum low time of 8 cycles covers that pipeline with margin, and
rename ignores credits while ``rst_n`` is low. The first credit marks the end of
reset at every port. The interface specification, section Reset, gives the
cycles as the neighbours see them.

Scan
====

The design is full scan with SDFH flops, which have only a QN output, so the
data inverts at every flop along a chain. Each tile has 8 chains, of 418 or
419 flops at depth 19 (run 12). The top has
16: chain c (0 to 7) runs from ``scan_in[c]`` through ``u_pipe0`` to
``u_pipe3`` and then through the top's own flops and a buffer to
``scan_out[c]``, and chain 8+c runs the same way through ``u_pipe4`` to
``u_pipe7``. The top's flops are split evenly over the tails of the 16 chains,
so the tiles' scan inputs stay wired as in the RTL and only the top's scan
outputs are inserted. The RTL ties the tile's ``scan_out`` to 0, and the chains
are stitched by location after a first placement.

Every clock gate takes ``scan_en`` as its test enable, so gated flops shift.
``scan_en`` is buffered as a tree. No chain ends on the first stage of a
synchronizer.

Power grid
==========

The tile grid has M1 and M2 rails, M3 straps at 8.64 um and M5 straps at
4.32 um pitch, and M6 straps, denser over the crossbar and ALU, that are the
tile's power pins. In the top's strips and channels the rails are strapped on
M3 at 3.24 um and M5 at 1.62 um pitch, because the load repeaters at the
mouths of the channels draw the most current. The top has M7 straps over the
tiles that land on the tile's M6 straps, an M8 mesh, and M9 straps under bumps
on a 50 um pitch over the whole block, VDD and VSS alternating.

.. list-table:: Top grid and bumps as routed, measured
   :header-rows: 1
   :widths: 20 65 15

   * - Item
     - Value
     - Run
   * - M7
     - straps 0.544 um wide at 10.8 um pitch, over the tiles' M6 power pins
     - 20
   * - M8
     - mesh of 2.0 um straps at 6.25 um pitch
     - 20
   * - M9
     - 1.44 um straps at 5 um pitch for each net, four of the pad's own net
       under every bump pad
     - 20
   * - bumps
     - 32, 8 by 4 at 50 um, VDD and VSS alternating, 16 of each
     - 20
   * - feed points
     - 384, three on each of the four own-net M9 straps under every 20 um pad
     - 20

The first placement of the top (run 3) had 28 bumps and 168 feed points on
its smaller outline.

Static IR drop
--------------

The limit is 3% per rail at 1.25 times the virus power. Static drop is linear
in current, so this is 2.4% at the virus power, and the sign-off workload is the
virus run at both levels. The drops of the two levels add. A tile with a plain
strap grid drops under 0.2%, and the top carries the bump grid, so the budget
is split as follows.

.. list-table:: IR drop budget per rail, at the virus power
   :header-rows: 1
   :widths: 25 25 20 30

   * - Level
     - Budget
     - Fed from
     - Measured
   * - tile ``exu_pipe``
     - 0.5%
     - its M6 power pins
     - VDD 0.391%, VSS 0.328% (run 43, release 1.0); VDD 0.231%, VSS 0.190% with local straps (run 45)
   * - top ``kudus_exu``
     - 1.9%
     - bump pads
     - VDD 1.336%, VSS 1.481% (run 43, release 1.0); VDD 1.313%, VSS 1.490% with local straps at both levels (run 45)
   * - total
     - 2.4% (3.0% at 1.25 times)
     -
     -

The top is fed at the points where M9 straps pass under each bump pad (20 um
across), because one point per bump overstates the drop about threefold. The
virus must draw at least 1.3 times the standard-cell power of the sustained
workload.

Threshold voltages
==================

At most 32% of the cells of each level may be SLVT. Both timing loops and the
``disp_wake`` outputs need at least LVT. SLVT is planned for the crossbar and
the ALU, about 13% of a tile's cells, which leaves the rest of the share for
repair. Repair after the clock tree reaches for SLVT on every path it touches,
so after the ECO the tile swaps SLVT cells with at least 50 ps of setup slack
back to LVT, which has the same footprint, until 30% is reached. The routed
tile has 30.0% SLVT cells (run 43, 35.3% before the swap) and the routed top
6.6% (run 43).

Timing budgets
==============

Setup is checked at SS with 35 ps of uncertainty and 5% OCV on cells and nets,
and hold with 8 ps at SS and FF. About 40 ps of clock OCV on the parts of the
top and tile trees that are not shared leaves (1111 - 35 - 40) / 1.05 = 987 ps
for data and setup.

.. list-table:: Loop budgets
   :header-rows: 1
   :widths: 20 50 30

   * - Loop
     - Path
     - Estimate against 987 ps
   * - result
     - RS1 clock to output, up to 400 um of top wire, crossbar, 64-bit adder,
       result select with flags, RS1 setup
     - about 870 ps in LVT, 720 ps with SLVT crossbar and ALU
   * - wake
     - grant register, tag read, up to 500 um of wire, 11-way compare,
       age-matrix pick, grant register setup
     - about 860 ps in LVT

The farthest pair of pipes (0 and 7) is 3 x (t + 12), about 279 um, apart in x at
t = 81.00 um and one channel apart in y. As routed (run 11) they are 278.640 um
apart. The 400 um of the result loop allows
for detours, and the wake loop adds the run from the inner edge to the wakeup
compare.

Port budgets
------------

A port budget is the part of the cycle taken outside the cluster, counted from
the mean clock arrival at the registers. The remainder, less uncertainty, is the
cluster's.

.. list-table:: Port budgets of the top, mode ``func``
   :header-rows: 1
   :widths: 25 25 25 25

   * - Ports
     - Budget
     - Cluster's part
     - After 5% OCV
   * - ``disp_*``
     - 445 ps
     - 631 ps
     - 601 ps
   * - ``rf_*``
     - 500 ps
     - 576 ps
     - 549 ps
   * - ``ld_*``
     - 610 ps
     - 466 ps
     - 444 ps

The load inputs have the least, and they go straight into the north-edge
registers.

Tile port budgets
-----------------

The tile is timed alone with port budgets derived from the top's, and the
derived values are kept in the tile's own constraints. The outside part of a
tile port is the top's budget for the top port it connects to, or the share of
the sending tile where the port comes from another tile, plus the top's wire
and buffers to the tile pin. Where a top register sits in between, it is that
register's clock-to-output time plus the wire. For the ports between tiles
(``wake_*``, ``res_*``) the cycle is shared between the sending tile, the top's
wire and the receiving tile, so that each loop sums to one cycle.

.. list-table:: Tile port budgets (``exu_pipe``, mode ``func``, ps)
   :header-rows: 1
   :widths: 22 9 41 14 14

   * - Tile ports
     - Cycle
     - Outside the tile
     - Input delay
     - Output delay
   * - ``disp_valid``, ``disp_uop``
     - D+1
     - top input register about 50, steering switch about 150, about 350 um
       to the farthest tile about 200, and margin
     - 450
     -
   * - ``disp_credit``
     -
     - west wire about 200 and the top's 445 ps budget
     -
     - 650
   * - ``mode_*``, ``rst_n``
     -
     - top register and wire
     - 300
     -
   * - ``wake_in_*``
     - P+1
     - sending tile's grant and tag read (250) and up to 500 um of top wire
       (250)
     - 500
     -
   * - ``wake_out_*``
     - P+1
     - top wire (250) and the receiving tile's 611, so the tile keeps 250
     -
     - 861
   * - ``res_in_*``
     - P+4
     - sending tile's RS1 to pin (150) and up to 400 um of top wire (200)
     - 350
     -
   * - ``res_out_*``
     - P+4
     - top wire (200) and the receiving tile's 761, so the tile keeps 150
     -
     - 961
   * - ``ld_wake_*``
     - W+1
     - north register and 100 to 250 um to the centre channel
     - 300
     -
   * - ``ld_miss``
     - W+3
     - north register
     - 400
     -
   * - ``ld_data``
     - W+3
     - north register, straight into the load-return register
     - 500
     -
   * - ``rf_rd_data``, ``rf_rd_flags``
     - P+2
     - the top's 500 ps budget, a south-strip buffer (about 30) and about
       100 um of wire (about 60)
     - 600
     -
   * - ``rf_rd_valid``, ``rf_rd_tag``
     - P+1
     - the top's 500 ps budget and 90 of buffer and wire
     -
     - 590
   * - ``rf_wb_data``, ``rf_wb_flags``
     - P+4
     - the top's 500 ps budget and 90 of buffer and wire
     -
     - 590
   * - ``rf_wb_valid``, ``rf_wb_tag``
     - P+4
     - also drive ``disp_done_*`` on the west edge: the top's 445 ps budget
       and about 200 of wire
     -
     - 650
   * - ``scan_*``
     -
     - quiet in ``func``
     - 500
     - 500

The wake loop sums to 250 + 250 + 611 = 1111 ps and the result loop to
150 + 200 + 761 = 1111 ps. The minimum delays are 20 ps on inputs and 0 on
outputs. In ``shift`` the scan ports have 3000 ps and the functional ports
5000 ps on the 10 ns ``scan_clk``.

Verification
============

The specification and a SystemVerilog reference model of the cluster come
before the RTL. The model executes the uops as the interface specification
defines them and gives the value and flags of every result, which the testbench
compares with each write-back. The testbench drives the top
from the specification alone. Its rename model keeps to the readiness rules and
its register file model keeps exactly to the stated read timing, so that a
design which relies on write-through or on stale flags fails.

Bench runs
----------

Every run has a watchdog, ends in ``BENCH PASS``, and all runs together take
under 40 seconds. The bench is run ten times, once for each run below and twice
for ``+test=random``, with seeds 1 and 2. The tile is tested where it stands, in
all eight copies, by the top's bench.

.. list-table:: Bench runs
   :header-rows: 1
   :widths: 22 78

   * - Run
     - Content
   * - ``+test=workload``
     - Sustained workload of eight dependent chains across the pipes. Prints
       ``FIGURE alu_ops_per_cycle`` over its steady window (goal at least
       7.95) and gives the activity for power.
   * - ``+test=virus``
     - All eight pipes issue dependent adds and shifts with operands toggling
       every cycle.
   * - ``+test=random``
     - Random uops with loads, hits and misses, chained carries, immediates,
       squashed ops and late consumers of hit, missed and speculative
       producers.
   * - ``+test=miss_storm``
     - Misses on all three load ports, consumers dispatched in the kill cycle
       and after a miss, re-wakes at W+4, and stray misses with no wake.
   * - ``+test=modes``
     - Queue disable and in-order pick switched in mid-traffic, with waiting
       ops and their dependents in other queues.
   * - ``+test=reset``
     - Reset in mid-traffic at the minimum low time, credits counted after
       reset, and a config packet, a uop and a load wake in the first cycles
       allowed after it.
   * - ``+test=credits``
     - Credit exhaustion, two frees in one cycle, two slots naming one queue
       and uops for a disabled queue.
   * - ``+test=directed``
     - Directed cases of the review table and one case for each counterexample
       of the models.
   * - ``+test=test_clock``
     - ``test_mode`` = 1 and ``scan_en`` = 0, so ``scan_clk`` at 10 ns clocks
       the cluster. Random traffic with loads and misses, with every result
       checked.

Model checking
--------------

The load wake, kill and replay rules and the readiness rules were checked in
Murphi before the wakeup and kill RTL was written, at the smallest size at which
requests collide. ``make model`` runs both models outside CI, and a run fails on
an error, an unreached cover or a limit of five minutes.

.. list-table:: Models
   :header-rows: 1
   :widths: 22 43 35

   * - Model
     - Scope and size
     - Checks
   * - message model (``murphi/load_messages.m``)
     - Messages between the load unit, rename and one queue of two entries on
       one ALU pipe, with one load port and three tags: wakes, hit or miss,
       done reports, credits, the speculative timeout and re-wakes. A message
       that a state does not expect is an error.
     - Each op completes exactly once, no register is read before it is
       readable, no woken op executes before its producer, no entry is
       released while it can be killed, credits are conserved, and all work
       drains.
   * - pipeline model (``murphi/issue_pipeline.m``)
     - Pick, wake, dispatch window, hole and kill, cycle by cycle, with two
       pipes, queues of two entries, one load port and three tags, with the
       operand-source table and only the stalls and bypasses stated here.
     - Every operand is read from a source that holds its producer's value,
       one write-back per op, no entry released while it can be killed, the
       in-order queue passes no older waiting entry, credits stay within the
       depth, the age order is total, and all work drains.

.. list-table:: Model runs
   :header-rows: 1
   :widths: 30 20 15 35

   * - Model
     - States
     - Time
     - Covers reached
   * - message model
     - 1,907
     - 7 s
     - 5 of 5
   * - pipeline model
     - 239,049
     - 40 s
     - 9 of 9

With four tags the pipeline model passed eight million states without finishing
in five minutes, so it was cut to three. It leaves out the following:

- more than three live results at once, so two loads in flight each with a
  consumer are not covered,
- a second and third load port,
- more than one uop presented a cycle,
- queues deeper than two entries,
- queue disable, configuration packets and reset,
- in-order pick switched in mid-traffic. Queue 0 runs in order or not from the
  start, and both cases are searched.

The message model has no operand timing and picks any ready entry. Both models
count mask ages from the broadcast (age 0 in W+1), as the section
Load-dependency mask relates to the RTL's bits.

Rules set by the models
-----------------------

Writing and running the models settled the following rules, which this
specification and the interface specification state where they belong.

.. list-table:: Rules from model checking
   :header-rows: 1
   :widths: 5 95

   * - No.
     - Rule
   * - 1
     - The kill matches age 3 in W+4. Registers hold ages 1 to 3 and only the
       live wake bus carries age 0. Kept aged to the cycle of use, the wake copy
       needs no fourth age.
   * - 2
     - In W+4 the kill acts on entry sources, on picked entries (back to
       waiting), on ops in flight from P+1 to P+3, on the wake copy during a
       dispatch write, on the live wake bus for entries and for the dispatch
       write, and on the pick. A wake killed in its own broadcast cycle is not
       loaded into the copy.
   * - 3
     - The mask of an op at pick, which also decides its release, is the union
       of its sources' masks less the bit that resolves in that cycle without
       a kill.
   * - 4
     - The speculative bit of an ALU wake includes the bit that resolves in
       that cycle. A wake from an op cancelled in that cycle is still reported
       with spec 1, and no done report follows.
   * - 5
     - Rename uses the reports up to D-1. The due cycle is W+3 for a load wake
       and P+4 for an ALU wake. A done report in the due cycle wins, and a newer
       wake restarts the count. A timeout one cycle early deadlocks, and a late
       one only delays.
   * - 6
     - A source caught from the wake copy is at age 2 (held out in D+2, register
       file from D+3), and one caught from the live wake at age 1 (RS2 in D+2).
       A load source caught either way reads the register file.
   * - 7
     - A killed entry keeps its place in the age order, and its unaffected
       source keeps its producer and age.
   * - 8
     - The oldest waiting entry of an in-order queue leaves out entries that are
       picked and wait for their release.

A re-wake after a miss presented at W+3 instead of W+4 also passed the message
model, which has no operand timing. The RTL needs W+4 (section Kill), and the
rule stays.

Planted faults
--------------

``make model-faults`` applies each patch in ``tests/cases/murphi/`` to its
model and passes only if the run fails with the expected message. All eleven
fail as expected. Each counterexample is also a bench case, which the bench
must reproduce with the stimulus given and pass on the correct design.

.. list-table:: Planted faults and their bench cases
   :header-rows: 1
   :widths: 25 20 33 22

   * - Fault case
     - Expected failure
     - Bench case (cycles from the load wake W or the producer's pick P)
     - Run
   * - ``issue_pipeline_copy_escapes_kill``
     - register read returned an old value
     - B (source L, caught live in W+1) picked in W+2, C (source B) presented
       in W+3 and written from the copy in W+4 while L misses. C must wait for
       B's second execution.
     - ``+test=directed``, ``+test=miss_storm``
   * - ``issue_pipeline_copy_keeps_killed_wake``
     - register read returned an old value
     - B (source L) written from the copy in W+2 and picked in W+3, C (source
       B) presented in W+4. B's wake of W+4 must not reach the copy.
     - ``+test=directed``
   * - ``issue_pipeline_free_two_after_pick``
     - entry freed while its op can still be killed
     - B picked in W+1 from the load return. Its entry must not be released
       before the end of W+4 and must go back to waiting on a miss.
     - ``+test=directed``, ``+test=credits``
   * - ``issue_pipeline_hole_pick``
     - register read returned an old value
     - Producer A picked in P, consumer C in another queue presented in P+1 and
       written from the copy. C must not be picked in P+3.
     - ``+test=directed``
   * - ``issue_pipeline_in_order_bypass``
     - in-order queue passed an older entry
     - In an in-order queue, B (source of a load not yet woken) written before
       A (no sources). A must not be picked before B.
     - ``+test=modes``
   * - ``issue_pipeline_live_wake_in_kill_cycle``
     - RS1 does not hold the producer's result
     - B (source L) picked in W+3, C (source B) written not ready in W+3. C
       must not take B's wake of W+4.
     - ``+test=directed``, ``+test=miss_storm``
   * - ``issue_pipeline_pick_in_kill_cycle``
     - RS2 does not hold the producer's result
     - B (source L) picked in W+2, C (source B) caught live in W+3. C must not
       be picked in W+4.
     - ``+test=directed``, ``+test=miss_storm``
   * - ``issue_pipeline_spec_bit_without_age3``
     - register read returned an old value
     - B (source L) picked in W+3 and cancelled in W+4. Its wake must be
       reported with spec 1, so that C (source B) is not presented ready.
     - ``+test=directed``
   * - ``load_messages_early_timeout``
     - liveness property "all work drains" violated
     - A load L that hits, and a consumer U ready for presentation in W+3.
       Rename must hold U while L is speculative and present it ready after
       the done report of W+3, never not ready in W+3.
     - ``+test=random``
   * - ``load_messages_no_wake_copy``
     - liveness property "all work drains" violated
     - Producer A woken (spec 0) in P+1, C (source A) presented not ready in
       P+1. C must be woken from the copy in P+2.
     - ``+test=directed`` (empty queue beside the wake)
   * - ``load_messages_speculative_ready``
     - register read before the value is readable
     - U (source L) ready for presentation in W+2 while L is speculative and
       then misses. The bench's rename must hold U until L is ready or has
       timed out.
     - ``+test=random``

Other checks
------------

- A scan shift simulation flushes a pattern through every chain at both levels,
  taking the inversion at each flop into account.
- A short four-state simulation holds every data input unknown, applies the
  shortest reset, and checks that no control output (the valid outputs,
  ``disp_wake_spec`` and ``disp_credit``) is unknown from the end of reset and
  that every queue returns a credit. It must fail on a top whose load wake
  register has no reset.
- Flat timing across the hierarchy reads both netlists with each tile's
  parasitics by instance, in ``func`` and ``shift`` at SS and FF, judges
  setup and hold on every path, the port paths included, and covers the
  result and wake loops between tiles. Its port budgets count from the mean
  clock arrival over all the block's registers, the tiles' included, as the
  interface defines them; sign-off, which times the top on the tile's
  views, counts them from the top's own registers.
- The project's scripts check the targets that sign-off does not measure:
  instances against the estimate and the SLVT share at both levels (the
  placed and routed tile, the routed top), the virus power against the
  workload, clock skew and insertion delay at both levels and across tiles,
  the placed tile against its floorplan and scan targets (utilization,
  keep-outs, pin sides, chains, routing layers), and the routed top against
  its floorplan targets (outline ratio, two rows of four tiles and their
  orientations, channel widths, pin edges by port group, routing layers).

Everything else (bench, coverage, mutants, equivalence, timing in every mode and
corner, layout, power grid, static IR drop, DRC and LVS) is judged by the
sign-off command, configured in ``signoff/`` for each level.

References
==========

- *40-Entry Unified Out-of-Order Scheduler and Integer Execution Unit for the
  AMD Bulldozer x86-64 Core*, ISSCC 2011.
- *Design Solutions for the Bulldozer 32nm SOI 2-Core Processor Module in an
  8-Core CPU*, ISSCC 2011.
