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
about 23,000 instances at a queue depth of 20 and the top about 13,000, so the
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
       selects and the payload are registered.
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

Each crossbar selects among 21 sources: RS1 and RS2 of all eight pipes, the
three load-return registers, the register read and the immediate. At wakeup the
queue records the producer of each source (a pipe, counted relative to its own,
or a load port) and then counts the cycles since the wake. At pick it turns the
two into the one-hot select.

.. list-table:: Source of an operand by pick cycle
   :header-rows: 1
   :widths: 40 30 30

   * - Producer
     - Consumer picked in
     - Source
   * - ALU op woken in cycle K (its P+1)
     - K
     - RS1 of the producer's pipe
   * - ALU op woken in cycle K
     - K+1
     - RS2 copy of the producer's pipe
   * - ALU op woken in cycle K
     - K+2
     - none, the source is held out of pick
   * - ALU op woken in cycle K
     - K+3 or later
     - register file
   * - load whose wake is broadcast in W+1
     - W+1
     - load-return register of that port
   * - load whose wake is broadcast in W+1
     - W+2 or later
     - register file
   * - source presented ready by rename
     - any
     - register file
   * - immediate
     - any
     - immediate

The register file is not assumed to write through. A write-back presented in
P+4 is returned only to reads presented from P+5 on, and a consumer picked in
K+2 would present its read in P+4. That cycle is the hole: no source covers it,
so the queue holds the source out of pick for exactly that cycle.

Flags are formed inside each functional unit ahead of the result select, with
the zero flag of add and subtract taken from the operands. The reference
integer unit takes its zero flag from the final result, but here that adds
about 145 ps to the result loop, which then does not fit.

Oldest-first pick
-----------------

Each queue keeps an age matrix over its entries and grants the oldest ready
one. The reference scheduler also picks its oldest ready op first, from an
ancestry table, and falls back to physical order for the others (*40-Entry
Unified Out-of-Order Scheduler and Integer Execution Unit for the AMD Bulldozer
x86-64 Core*, section on the integer scheduler). Here the whole order is kept.
In in-order mode a queue grants only its oldest waiting entry, and only when it
is ready. An entry stays in the age order from its write until it is freed.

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
       the north edge.
   * - W+3
     - Data and hit or miss reach every tile and are registered there. A hit is
       reported on ``disp_done_*``. The register file returns the load's value
       from this cycle.
   * - W+4
     - A miss kills its dependents. The load-return register feeds the
       dependent picked in W+1.

Load-dependency mask
--------------------

An op woken from a load can be picked before the load is known to hit. Each
waiting source, each in-flight op and each wake therefore carries a
load-dependency mask of twelve bits: three load ports by four ages. For each
port the mask records which of that port's wakes of the last four cycles, the
current one included, the op depends on, directly or through other ops. A load
wake sets its own bit, an ALU wake carries its op's mask, and an entry's mask is
the union of the masks of its sources. A bit is dropped after the kill cycle of
its load (W+4), when that load can no longer miss.

Three ages cover the shadow from W+1 to W+3. The fourth covers the registered
copy of recent wakes that the dispatch window reads, and a wake in the kill
cycle itself from an op picked in W+3.

Kill
----

Hit or miss reaches every tile registered at the end of W+3, and the kill acts
in W+4. A miss kills every op woken from the missing load in the shadow,
directly or through another op:

- an op in flight is cancelled before it writes RS1, so it neither writes back
  nor is reported done,
- its queue entry goes back to waiting, with the sources whose mask holds the
  load marked not ready,
- a wake whose mask holds the load wakes nothing in the kill cycle, in the
  queues or in the wake copy,
- an entry written in the kill cycle takes the kill like one already in the
  queue.

The load unit wakes the same tag again after the refill, and the killed ops are
woken again from that wake. Ops that do not depend on the load are not touched.

Freeing entries and credits
---------------------------

An entry is freed, and its credit returned, once its op can no longer be
killed. An op whose mask is empty at pick frees its entry in P. Any other op
frees its entry in P+3 unless a kill reaches it in P+3 or earlier, since its
youngest load is resolved in P+3 at the latest. Each tile counts freed entries
and returns them as credit pulses, one a cycle, so two frees in one cycle both
return. After reset every queue returns ``QUEUE_DEPTH`` credits, one a cycle.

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

A uop presented in cycle D is registered at the top, steered in D+1 and written
into its queue at the end of D+1. Rename knows the reports only up to D-1, so
each tile compares the not-ready sources of an incoming uop with the wakes of D
(a registered copy in the tile) and of D+1 (the live broadcast). The entry can
first be picked in D+2. A source woken live by an ALU op (K = D+1) then takes
RS2. One woken from the copy (K = D) meets the hole in D+2, so it is picked in
D+3 or later and reads the register file. A source woken by a load in either
cycle reads the register file.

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
     - ``QUEUE_DEPTH`` entries (20) of tags, ready bits, producer and age of
       each source, load-dependency mask and payload. Wakeup compare of each
       source against 8 ALU and 3 load wakes. Age-matrix picker, free list and
       credit counter.
   * - dispatch write
     - Entry allocation and the window compare against the wake copy and the
       live wakes.
   * - operand stage
     - Register-read and select registers, three load-return registers, RS2
       copies of all eight pipes.
   * - operand crossbar
     - Two 21-source one-hot AND-OR selects of 68 bits (data and flags).
   * - ALU
     - Add, subtract, add with carry, subtract with borrow, and, or, xor,
       and-not, logical and arithmetic shifts, rotates, signed and unsigned
       set-less-than and move. NZCV flags are formed in each unit.
   * - result stages
     - RS1 with its write-back port, and the wake output.
   * - kill
     - Mask aging, cancel of in-flight ops, entry and wake-copy kill.

.. list-table:: Units of the top ``kudus_exu``
   :header-rows: 1
   :widths: 20 80

   * - Unit
     - Contents
   * - dispatch steering
     - Input registers, configuration packet decode, the 8 by 8 slot-to-queue
       switch by the uop's queue field.
   * - mode registers
     - ``queue_disable[7:0]`` and ``in_order_pick[7:0]``.
   * - readiness reports
     - ``disp_wake_*`` from the tiles and the north registers, ``disp_done_*``
       from the write-backs and the load hits.
   * - load interface
     - North-edge registers for wake, hit or miss and data, and the
       distribution of kill and data to every tile.
   * - wiring
     - Result and wake broadcast, rotated per tile so that every tile sees
       itself as pipe 0, and the register file and load ports of each tile.
   * - clock and reset
     - Clock mux (``test_mode`` selects ``scan_clk``), reset synchronizer and
       the reset register stage in front of each tile.

There are no SRAMs. Clock gates, the clock mux and synchronizers are behind the
wrappers ``clock_gate``, ``clock_mux`` and ``sync_cell``. Queue control,
dispatch write, the wake copy, valid bits and the credit counter run on the free
clock. Only the wide data registers from pick to the result stages are gated,
each by the valid of the op that loads it.

Floorplan
=========

Tile size
---------

The tile is about square. At the estimate of 23,000 instances the cell area is
about 2,900 um2, and at 52% utilization the core needs 2,900 / 0.52 = 5,580 um2,
a side t of about 75 um. The utilization is low because the crossbar and the
result buses are bound by wire, not by cells. The first synthesis fixes the cell
area and with it t. Placed instances are reported against 23,000 (tile) and
13,000 (top), and ``QUEUE_DEPTH`` (14 to 28) is set after the first synthesis to
come nearest the estimate.

Top outline
-----------

The tiles are placed in two rows of four. Pipes 0 to 3 form the south row from
west to east and pipes 4 to 7 the north row. The north row is mirrored about the
x axis, so that the inner edge of every tile faces the centre channel. The three
channels between the columns and the centre channel between the rows are 12 um
wide and carry only routing and the top's repeaters. Around the tiles, a west
strip of W = 20 um holds dispatch steering, the mode registers, the clock mux
and the reset synchronizer, a north strip of N = 10 um holds the load
registers, and a south strip of S = 6 um holds the register file port buffers.

.. list-table:: Outline
   :header-rows: 1
   :widths: 30 40 30

   * - Dimension
     - Formula
     - At t = 75 um
   * - width
     - 4t + 3 x 12 + W = 4t + 56
     - 356 um
   * - height
     - 2t + 12 + N + S = 2t + 28
     - 178 um
   * - area outside the tiles
     - strips and channels
     - 18,370 um2

The width is exactly twice the height for any t, so the strips and not the tile
set the 2:1 ratio. The area outside the tiles takes the top's 13,000 instances,
about 1,600 um2 of cells at the tile's mean cell size.

Pins
----

Every tile pin except those of dispatch (with the mode bits), test, clock and
reset is placed on the inner edge, because the broadcast, the load wakes and
data and the register file all meet there. The others are on the west edge,
toward the dispatch strip. Inside the tile the crossbar, ALU and result stages
sit along the inner edge, the wakeup compare and picker behind them, and the
entry payload toward the outer edge.

The inner edge carries about 1,165 pins: 544 result bits and 168 wake bits
(tag, valid and mask) in and out, 222 from the load interface and 231 of the
register file. The edge is horizontal and its pins use M3 (36 nm pitch) and M5
(48 nm pitch), about 2,080 and 1,560 tracks over 75 um. At one pin every other
track there are about 1,820 places, so the edge is about two thirds full.

Top ports are placed by edge: dispatch, test, clock and reset on the west,
register file on the south and load unit on the north.

Layers
------

Tiles route on M1 to M6. Every third M6 track over a tile is kept free for the
top, as blockage bands that the tile abstract shows, and carries the top's
horizontal result and wake broadcast. The tile's M6 power straps stay clear of
those tracks. The top routes up to M7, and its vertical traffic (register file
to the north row, load data and kill to the south row) crosses the tiles on M7.
M8 and M9 carry only power.

The tiles' pins and reserved tracks must fall on the top's routing grid in both
orientations. The tile origins are therefore placed on the M3 and M5 grids in x,
and the mirrored row is offset in y so that its M6 tracks (64 nm pitch) land on
the top's.

At t = 75 um a tile spans about 1,170 M6 tracks, of which 390 are reserved. The
busiest east-west cut lies between the first and second columns, where the
broadcast of all eight pipes (712 bits) and the dispatch buses of the six tiles
further east (about 410 bits) cross. Against these 1,120 wires stand the
reserved M6 tracks of both rows (780) and M4 and M6 in the centre channel
(about 440), about 1,220 in all. M2 in the centre channel is the remaining
reserve.

Clocking
========

The core clock ``clk`` has a period of 1111 ps. The test clock ``scan_clk`` has
a period of 10 ns and is asynchronous to ``clk``. The two meet only in
``clock_mux`` in the west strip, where ``test_mode`` selects ``scan_clk``. The
mux output clocks every register of the cluster, the tiles included.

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
the west strip, followed by a register stage in front of each tile. Every
register has a synchronous reset or none, because the ASAP7 scan flops have no
asynchronous reset. The clock must run while ``rst_n`` is low.

The synchronizer and the register stage keep the tiles running for about three
cycles after ``rst_n`` falls, so ops still complete and return credits in that
time. The minimum low time of 8 cycles covers that pipeline with margin, and
rename ignores credits while ``rst_n`` is low. After ``rst_n`` rises the tiles
leave reset together and every queue returns its credits. The first credit
marks the end of reset at every port. The interface specification, section
Reset, gives the rules.

Scan
====

The design is full scan with SDFH flops, which have only a QN output, so the
data inverts at every flop along a chain. Each tile has 8 chains. The top has
16: chain c (0 to 7) runs from ``scan_in[c]`` through the top's own flops and
then through ``u_pipe0`` to ``u_pipe3`` to ``scan_out[c]``, and chain 8+c runs
the same way through ``u_pipe4`` to ``u_pipe7``. The top's flops are split
evenly over the heads of the 16 chains. The RTL ties the tile's ``scan_out`` to
0, and the chains are stitched by location after a first placement.

Every clock gate takes ``scan_en`` as its test enable, so gated flops shift.
``scan_en`` is buffered as a tree. No chain ends on the first stage of a
synchronizer.

Power grid
==========

The tile grid has M1 and M2 rails, M3 and M5 straps, denser over the crossbar
and ALU, and M6 straps that are the tile's power pins. The top has M7 straps
over the tiles that land on the tile's M6 straps, an M8 mesh, and M9 straps
under bumps on a 50 um pitch over the whole block, VDD and VSS alternating. At
the 356 by 178 um outline that is about seven columns by three rows of bumps.

Static IR drop
--------------

The limit is 3% per rail at 1.25 times the virus power. Static drop is linear
in current, so this is 2.4% at the virus power, and the sign-off workload is the
virus run at both levels. The drops of the two levels add. A tile with a plain
strap grid drops under 0.2%, and the top carries the bump grid, so the budget
is split as follows.

.. list-table:: IR drop budget per rail, at the virus power
   :header-rows: 1
   :widths: 40 30 30

   * - Level
     - Budget
     - Fed from
   * - tile ``exu_pipe``
     - 0.5%
     - its M6 power pins
   * - top ``kudus_exu``
     - 1.9%
     - bump pads
   * - total
     - 2.4% (3.0% at 1.25 times)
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
repair.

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

The farthest pair of pipes (0 and 7) is 3 x (t + 12) = 261 um apart in x and one
channel apart in y. The 400 um of the result loop allows for detours, and the
wake loop adds the run from the inner edge to the wakeup compare.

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
derived values are kept in the tile's own sign-off configuration. For each tile
port, the outside part is the top's budget for the top port it connects to
plus the delay of the top's wire and buffers between that port and the tile
pin. Where a top register sits in between, the outside part is that register's
clock-to-output time plus the wire to the tile pin. For the ports between tiles
(``res_*``, ``wake_*``) the loop budget is shared between the driving tile, the
top's wire and the receiving tile. The top wire delays are taken from the placed
top.

.. list-table:: Tile port budgets (``exu_pipe``, mode ``func``)
   :header-rows: 1
   :widths: 30 20 25 25

   * - Tile ports
     - Source
     - Input delay
     - Output delay
   * - ``disp_valid``, ``disp_uop``
     - top steering register
     - derived: see runs/
     -
   * - ``disp_credit``
     - top port, 445 ps
     -
     - derived: see runs/
   * - ``wake_out_*``
     - top port and other tiles
     -
     - derived: see runs/
   * - ``wake_in_*``
     - other tiles
     - derived: see runs/
     -
   * - ``res_out_*``, ``rf_wb_*``
     - other tiles, top port 500 ps
     -
     - derived: see runs/
   * - ``res_in_*``
     - other tiles
     - derived: see runs/
     -
   * - ``rf_rd_valid``, ``rf_rd_tag``
     - top port, 500 ps
     -
     - derived: see runs/
   * - ``rf_rd_data``, ``rf_rd_flags``
     - top port, 500 ps
     - derived: see runs/
     -
   * - ``ld_*``
     - north registers
     - derived: see runs/
     -
   * - ``mode_*``
     - mode registers
     - derived: see runs/
     -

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
under 40 seconds. The tile is tested where it stands, in all eight copies, by
the top's bench.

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
       and after a miss, re-wakes at W+4.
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

Model checking
--------------

The load wake, kill and replay rules and the readiness rules are checked in
Murphi before the wakeup and kill RTL is written, at the smallest size at which
requests collide. ``make model`` runs both models outside CI.

.. list-table:: Models
   :header-rows: 1
   :widths: 25 75

   * - Model
     - Scope
   * - message model (``murphi/load_messages.m``)
     - Messages between the load unit, rename and a queue: wakes, hit or miss,
       done reports, credits, the speculative timeout and re-wakes. A message
       that a state does not expect is an error. Checks that each op completes
       exactly once, reads its producers' values and never waits forever.
   * - pipeline model (``murphi/issue_pipeline.m``)
     - Pick, wake, dispatch window, hole cycle and kill, cycle by cycle, with
       the operand-source table and only the stalls and bypasses stated here.
       Checks data, single completion, order under in-order pick and freedom
       from deadlock.

.. list-table:: Model sizes and what they leave out
   :header-rows: 1
   :widths: 25 35 40

   * - Model
     - Size and run time
     - Left out, and decisions taken
   * - message model
     - measured: see runs/
     - to be entered from the model runs
   * - pipeline model
     - measured: see runs/
     - to be entered from the model runs

Other checks
------------

- A scan shift simulation flushes a pattern through every chain at both levels,
  taking the inversion at each flop into account.
- A short four-state simulation from reset checks that no control output
  (the valid outputs and ``disp_credit``) is unknown once reset has acted.
- Flat timing across the hierarchy reads both netlists with each tile's
  parasitics by instance, in ``func`` and ``shift`` at SS and FF, and covers
  the result and wake loops between tiles.
- The project's scripts check the targets that sign-off does not measure:
  placed instances against the estimate, the SLVT share, the virus power
  against the workload, clock skew and insertion delay at both levels and
  across tiles, and the placed design against the floorplan and scan targets
  (utilization, keep-outs, pin sides, tile orientation, chains, routing
  layers).

Everything else (bench, coverage, mutants, equivalence, timing in every mode and
corner, layout, power grid, static IR drop, DRC and LVS) is judged by the
sign-off command, configured in ``signoff/`` for each level.

References
==========

- *40-Entry Unified Out-of-Order Scheduler and Integer Execution Unit for the
  AMD Bulldozer x86-64 Core*, ISSCC 2011.
- *Design Solutions for the Bulldozer 32nm SOI 2-Core Processor Module in an
  8-Core CPU*, ISSCC 2011.
