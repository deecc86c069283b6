=============================
kudus-EXU integration notes
=============================

kudus-EXU is delivered as a hard block, ``kudus_exu``, that holds eight
copies of the hard tile ``exu_pipe``. Each big core contains one cluster,
placed between rename to its west, the register file to its south and the load
unit to its north. These notes give what chip integration needs to place,
connect, time and power the block. The port signals and protocol rules are in
the interface specification, and the design behind them in the specification.

Hand-off views
==============

.. list-table:: Views, for ``kudus_exu`` and for ``exu_pipe``
   :header-rows: 1
   :widths: 25 75

   * - View
     - Content
   * - GDS
     - Full layout. The top's GDS contains the tile's.
   * - LEF
     - Abstract with pins, routing blockages and the power pins. The tile's LEF
       closes M1 to M3 inside a 1 um edge and keeps the exact shapes of M4 to
       M6, whose gaps and free M6 tracks the top routes through. The pin
       shapes are not repeated as obstructions, and the tile's own metal of
       each signal pin is left out of the obstruction for 0.05 um beyond the
       pin's ends, so that a wire ending on the pin keeps its end-of-line
       keep-out (0.048 um) clear; no other wire fits in that gap where the
       tile's wire goes on in line beyond it. Where that wire turns off right
       behind the pin, its metal in the gap is part of the pin (195 pins), so
       that no wire of another net comes near it from the free track behind.
       Metal of the pin's net beside the pin stays in the obstruction. The
       tile's own via cuts within 0.1 um of a signal pin are obstructions on
       their cut layers (V2 to V5), so that the top's vias on a pin or in its
       gap keep the cut spacing from them. The LEF from the placed tile has no
       such cuts.
   * - Liberty
     - Timing models at SS, TT and FF, each written in a session with that
       corner alone. The top's models of release 1.0 were written without
       its wires (the extraction did not reach the timer); from commit
       abb9bf5 on they time the extracted wires.
   * - netlist
     - Verilog netlist after routing, with scan.
   * - SPEF
     - Sign-off's extraction at SS, TT and FF (one set of RC rules serves all
       three, so the files agree).
   * - SDC
     - One set per mode, ``func`` and ``shift``, as used for sign-off.
   * - database
     - The routed database of each level.

``make signoff`` builds and judges both levels from a clean checkout, and
``make views`` then copies the set of each level into
``build/handoff/exu_pipe`` and ``build/handoff/kudus_exu``. Figures in the
views come from the runs recorded in runs/.

Flat timing of both levels and timing of the top on the tile's Liberty agree
within 7.2 ps on the wake and result paths between tiles, on sign-off's
parasitics (``runs/top_rule_check.rst``). At FF the tile's views read hold on
those paths 51 to 103 ps lower than flat timing, because a view's hold arc at
a pin covers every register behind it.

Placement in the core
=====================

The outline is about 2:1 and follows from the tile side. The figures below are
those of the routed block, with the run that measured each. Earlier placements
of the top used other tile abstracts and gave other outlines. The outline in
the hand-off LEF is the one to use. The block is designed for placement
without rotation or mirroring, because its ports sit on the edges that face
their neighbours.

.. list-table:: Block outline
   :header-rows: 1
   :widths: 30 50 20

   * - Item
     - Value
     - Run
   * - block
     - 379.944 x 190.620 um, ratio 1.99
     - 11
   * - tile ``exu_pipe``
     - 81.00 um square
     - 12
   * - channels between tiles
     - 11.880 um
     - 11

.. list-table:: Pins by edge
   :header-rows: 1
   :widths: 15 85

   * - Edge
     - Ports
   * - west
     - ``disp_*``, ``clk``, ``rst_n``, ``scan_clk``, ``test_mode``,
       ``scan_en``, ``scan_in``, ``scan_out``
   * - south
     - ``rf_*``
   * - north
     - ``ld_*``
   * - east
     - none

The core routes no signal over the block. The block's signals use M1 to M7,
and M8 and M9 over the block carry only its power.

Clocks
======

``clk`` is the core clock (1111 ps) and ``scan_clk`` the test clock (10 ns,
asynchronous to ``clk``). Both enter on the west edge and meet only in the
block's clock mux, which passes ``scan_clk`` when ``test_mode`` is 1. The
mux drives one tree to the eight tiles and the top's registers.

In ``func``, ``test_mode`` and ``scan_en`` are 0 and ``clk`` runs. In
``shift``, both are 1 and ``scan_clk`` runs. Other combinations are not timed.
The port budgets count from the mean arrival of the block's clock at its
registers. The chip's clock tree must therefore deliver ``clk`` to the block pin
early by the block's insertion delay, so that the block's registers and the
neighbours' registers see the same edge together.

The insertion delay is the mean clock arrival over all the block's registers,
the tiles' included, as the interface defines the reference: 391.7 ps at SS
and 237.0 ps at FF in ``func``, from the ``clk`` pin driven as the SDC drives
it (BUFx2). Flat timing of both levels measured it on sign-off's parasitics in
run 46 (``make signoff`` of commit 0a5c65a), where it prints it as its
reference. The mean over the top's own registers alone, which sign-off uses
when it times the top on the tile's views, lies earlier, so those figures are
not the ones to use.

Reset
=====

``rst_n`` is asynchronous at the pin and is synchronized inside the block, so
it needs no timing relation to ``clk``. It must stay low for at least 8 cycles
of ``clk`` with ``clk`` running. The valid outputs are 0 from the fourth cycle
after ``rst_n`` is first sampled low, and the first credit comes four cycles
after it is first sampled high. Each queue then returns its 19 credits, one a
cycle. Rename ignores credits while ``rst_n`` is low, and after it rises no
neighbour presents a transfer before the first credit. The interface
specification, section Reset, gives the cycles.

The block forgets every op at reset. Rename, the register file and the load
unit must therefore be reset or flushed with it. A reset of the cluster alone
in mid-traffic leaves rename with tags that will never be reported done.

Port budgets
============

.. list-table:: Port budgets in ``func``
   :header-rows: 1
   :widths: 25 20 55

   * - Ports
     - Budget
     - Outside conditions
   * - ``disp_*``
     - 445 ps
     - inputs driven by BUFx2, outputs loaded with 5 fF
   * - ``rf_*``
     - 500 ps
     - inputs driven by BUFx2, outputs loaded with 5 fF
   * - ``ld_*``
     - 610 ps
     - inputs driven by BUFx2

A budget is the part of the 1111 ps cycle left to the neighbour and its wire,
for inputs before the block and for outputs after it. It counts from the mean
clock arrival at the block's registers. Hold is checked with an earliest
outside delay of 0. The SDC of mode ``func`` holds exactly these values.

Scan
====

The block has 16 scan chains, each with its own ``scan_in`` and ``scan_out``
bit. Chain c of 0 to 7 runs from ``scan_in[c]`` through the tiles of the south
row, ``u_pipe0`` to ``u_pipe3`` in that order, then through its share of the
top's flops and a buffer to ``scan_out[c]``; chains 8 to 15 run likewise through
the north row, ``u_pipe4`` to ``u_pipe7``, and their share of the top's flops.
The flops have an inverting output, so a chain inverts its data once per flop,
and the test program must use the parity of each chain's length.

.. list-table:: Chain lengths
   :header-rows: 1
   :widths: 30 70

   * - Chains
     - Flops per chain
   * - each of the 8 chains of a tile
     - 418 or 419 (run 12)
   * - 0 to 15 of the top
     - four tile chains and a share of the top's flops

Shift runs at 100 MHz on ``scan_clk`` with ``test_mode`` and ``scan_en`` at 1.
The SDC of mode ``shift`` gives the outside delays of the scan ports. Capture
with ``scan_clk`` is not among the timed modes.

Power
=====

The block has one supply pair, VDD and VSS. It is fed from bumps on a 50 um
pitch over the whole block, alternating VDD and VSS, with pads 20 um across.
Under the bumps the block has M9 straps, an M8 mesh, and M7 straps that land on
the tiles' M6 power pins. From commit 05d276a on, the tile has local M5 straps
over its densest windows and the top local M6 straps in the hot windows of its
strips and channels (``runs/hotspots.rst``); release 1.0 has neither. The
chip's bump map must put bumps of the right rail over the block's M9 straps. Each pad is fed at 12 points, three on each of the
four M9 straps of its own net.

.. list-table:: Bumps of the routed block (run 24)
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - bumps
     - 32, 8 by 4 at 50 um pitch, 16 VDD and 16 VSS
   * - pads
     - 20 um across
   * - feed points
     - 384, 192 for each net

The static IR drop is signed off with the power virus as the workload, at most
0.5% in a tile and 1.9% at the top per rail. The 2.4% in all is 3% at 1.25
times the virus power, the limit of the block. IR maps of both rails at both
levels come with the hand-off. Both levels meet their limits, and the sum of
the two levels at 1.25 times the virus power is 2.158% on VDD and 2.261% on
VSS (``make ir-total``, run 43). The top's map holds the top's own
cells; each tile's drop, measured in the tile's own run from its pins, adds
to the top's drop at those pins.

The virus is the bench's test ``virus``: eight dependency chains keep every
queue issuing each cycle, with adds and rotates whose operands alternate
between two patterns, so that every operand bit toggles each cycle (``make
test`` runs it among the bench's tests; sign-off runs it for power). Its power
is measured by sign-off on the routed tile with the bench's activity, and the
sustained workload (test ``workload``) the same way; ``make
exu_pipe-power-ratio`` checks that the virus draws at least 1.3 times the
workload (1.42 in run 43: 14.95 against 10.53 mW). At the top each tile
counts with its own run's power (148.4 mW in all at the virus, run 43).

.. list-table:: Static IR drop at the virus power, measured
   :header-rows: 1
   :widths: 30 25 25 20

   * - Level
     - VDD
     - VSS
     - Run
   * - tile ``exu_pipe``
     - 0.391%
     - 0.328%
     - 43
   * - top ``kudus_exu``
     - 1.336%
     - 1.481%
     - 43

Requirements on the neighbours
==============================

Rename:

- Keeps a credit count per queue, spends a credit per uop, and sends at most one
  uop per queue in a cycle and none for a disabled queue.
- Keeps the three tag states from ``disp_wake_*`` and ``disp_done_*``, with the
  due cycles and the ready bits of the interface specification, section
  Readiness reports.
- Presents a source that the op does not use as ready.
- Keeps the destination tag of every op, squashed ops included, until its done
  report.
- Ignores credits while ``rst_n`` is low and presents nothing before the first
  credit.

Register file:

- Returns reads two cycles after pick (one cycle after the request) on 16 read
  ports and takes 8 write-backs a cycle. It need not write through. A read can
  be presented for an op that the cluster cancels in the same cycle, and its
  data is then ignored.
- Takes the load unit's results itself and returns them to reads presented from
  W+3 on, with the flags set to 0000.

Load unit:

- Presents data, hit and miss exactly two cycles after each wake, on the same
  port. A miss or data with no wake two cycles earlier is ignored.
- Wakes a missed tag again after the refill, no earlier than W+4, and wakes and
  completes squashed loads.
- Presents no wake before the first credit after reset.
