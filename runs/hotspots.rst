Tile: local straps over the hot spots (run 44)
==============================================

Under the virus the tile of run 43 drops 0.391% on VDD and 0.328% on VSS,
against its share of 0.5%. ``scripts/ir_hotspots.py`` on that run's
per-pin voltages and per-cell power (``excerpts/ir_hotspots.txt``) puts the
worst VDD windows along the inner edge (y 80 to 90 um), where some 60 port
buffers a window sit in the rows above the last M6 VDD strap (y 77.76 um),
and on the west side (x 0 to 10 um, y 40 to 60 um), where about 0.23 mW of
repair buffers a window lie between the core's edge and the first VDD M5
strap, 4.3 um in. On VSS the worst row is y 70 to 80 um, with input, leaf
clock and hold buffers. These are the spots that the uniform grid of M5
every 4.32 um and M3 every 8.64 um was made dense for during closure.

The stage
---------

``flow/exu_pipe/local_grid.tcl`` runs between the clock tree and global
route when ``EXU_PIPE_LOCAL_STRAPS=1``; by default it is left out. It cuts
the core into windows of 4.32 um and weighs each placed cell by its drive
strength (a clock tree buffer twice, a flop 2, a gate that is not a buffer
or inverter half). On run 43's tile these weights followed sign-off's power
per window with a correlation of 0.85. A window at 1.5 times the mean
density or more is hot. In each run of hot windows of a column, an M5 strap
of the other net goes 0.48 um west of each grid strap, from the M6 strap of
its own net below the run to the one above, and pdngen adds the M2 to M5
and M5 to M6 vias of the existing grid. Where a net's outermost M5 strap
lies more than a window from the core's west or east edge, a full-height
strap of that net is added there. ``EXU_PIPE_M5_STRAP_PITCH`` sets the
uniform M5 pitch for a sparser grid.

Results
-------

Each variant was laid out from run 43's tile at the flow's fixed thread
counts and judged by sign-off's power, IR and timing checks alone, each
with its own output folder. The sparser variants place and build the tree
again (25,354 instances against 24,958), so their timing is not a like for
like comparison.

.. list-table:: Tile under the virus, sign-off's figures (worst drop with its place in um)
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
     - Overflow at global route, before and after repair
     - Setup / hold
   * - M5 every 4.32 um (run 43)
     - 0.391% (45.7, 80.2)
     - 0.328% (31.0, 79.4)
     - 8 / 2
     - +8.1 / +3.7 ps
   * - the same, with local straps
     - 0.231% (1.8, 42.4)
     - 0.190% (23.3, 21.1)
     - 19 / 6
     - +6.9 / +4.9 ps
   * - M5 every 8.64 um, no local straps
     - 0.833% (1.3, 50.0), fails
     - 0.680% (26.5, 79.4), fails
     - 1 / 1
     - not run
   * - M5 every 8.64 um, local straps over hot windows only
     - 0.776% (1.8, 40.2), fails
     - 0.406% (8.3, 54.0)
     - 2 / 3
     - +7.3 / +7.7 ps
   * - M5 every 8.64 um, local straps and the edge rule
     - 0.401% (55.7, 75.9)
     - 0.364% (8.2, 54.0)
     - 4 / 2
     - +3.0 / +7.4 ps

On the dense grid the stage adds 54 straps (28 VDD, 26 VSS, 511 um of M5)
over 44 hot windows, with 156 M5 to M6 vias and 953 M2 to M5 stacks; pdngen
left out 14 stacks that same-net vias blocked (PDN-0110), and both nets
check connected. The router's report after detailed routing and the ECO
held no violation, and sign-off's grid, routing and DRC checks alone
passed on that tile (the deck on 36 of 81 windows). Markers of the rules
that stock blocks also break, which sign-off does not judge, rose from
19,246 to 21,116 with the added vias.

The local straps cut the tile's worst drop by about two fifths on the dense
grid, with timing held. On the sparser grid they alone do not hold the west
edge, and with the edge rule the drop comes back to about that of today's
dense grid with 5 ps less setup slack, so the dense grid stays and no
tracks were returned to signals.

Not run, and open
-----------------

The stage is not in release 1.0. No variant had a whole sign-off run, LVS,
views or a top built on it, and the local M5 straps narrow the gaps through
which the top's router crosses the tile on M5, which no top has been
checked against. The top's own hot spots (the north strip where the middle
channel meets it, and the centre channel) have no such stage. With the
stage off, the tile laid out from the commit that adds it is byte for byte
that of run 43 up to ``final.def`` (grid, placement, tree, both routes).
