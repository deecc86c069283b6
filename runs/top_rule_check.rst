Top: flat timing, the tile's views and the router's rule check
==============================================================

Run 24 left two items open at the top: the project's flat timing missed by
11.3 ps on the wake loop from ``u_pipe0`` to ``u_pipe7``, and sign-off's
router rule check had not finished within 90 minutes. Sign-off, on the
tile's views, had read +31.6 ps on the same layout.

First end-to-end run (run 25)
-----------------------------

``make signoff`` was started in a clean clone of commit 14d1233, with
``build/`` empty, before any other change. The tile went from RTL to GDS and
its whole run ended in ``SIGNOFF PASS`` (27 checks), and the top was
synthesized, laid out and written as views with no missing file or stale
input. The top's whole run was stopped after 20 minutes, once the cause of
the rule check's time-out had been found (below). The project's checks then
ran on the files of that commit: clock tree, cell mix, power ratio and their
failing cases passed, and flat timing failed as in run 24. No dependency had
to be added to the make files.

Flat timing against the views (run 26)
--------------------------------------

Sign-off's ``--only timing`` on the layout of run 24 gave the wake path from
``u_pipe0`` to ``u_pipe7`` +46.5 ps on the views. The same path, timed flat
and on the views in one timer on the same netlist (``make kudus_exu-loops``),
differs by the top's parasitics, not by the views:

.. list-table:: Wake loop u_pipe0 to u_pipe7, func SS setup (run 24's layout)
   :header-rows: 1

   * - Top parasitics
     - Flat
     - Views
   * - router's extraction (``final.spef``)
     - -11.3 ps
     - +0.9 ps
   * - sign-off's extraction (``parasitics/SS.spef``)
     - +37.1 ps
     - +46.4 ps

The router's extraction gives the long top nets about 27% more capacitance
than sign-off's, with the same resistance (wake hop ``net11128``: 25.0 fF and
2,919 ohm against 19.6 fF and 2,957 ohm). On the wake loop that is 48 ps of
wire delay. Flat timing now reads sign-off's parasitics of both levels,
since sign-off's extraction is the one the design is signed off on. The flat
ECO stage, which runs before sign-off, still lists its cells on the router's
extraction.

On sign-off's parasitics of both levels the two analyses agree within 7 ps on
every loop path, at the tile pins and at the end (arrivals in ps, slack at
the capture register flat and at the sink tile's pin on the views):

.. list-table:: Func SS setup, run 24's layout
   :header-rows: 1

   * - Path
     - Source pin, flat / views
     - Sink pin, flat / views
     - Slack, flat / views
   * - wake 0 to 7
     - 626.3 / 635.2
     - 912.4 / 904.0
     - +43.4 / +46.4
   * - wake 4 to 3
     - 630.3 / 640.6
     - 901.1 / 899.6
     - +78.6 / +78.0
   * - result 0 to 7
     - 515.0 / 517.1
     - 765.1 / 764.9
     - +51.2 / +44.2
   * - result 3 to 4
     - 519.5 / 522.1
     - 764.8 / 765.5
     - +63.3 / +56.7
   * - register file read data into u_pipe0
     - port
     - 1,163.2 / 1,132.2
     - +211.6 / +242.8

The register file path differs by 31 ps, of which 26 ps is the clock arrival
that the port budgets count from: flat timing takes the mean over the tiles'
registers as well (a reference pin at 396.9 ps, against 370.6 ps over the
top's own registers). The flat check therefore judges register paths only.
At FF the views are the more cautious side for hold, by 51 to 103 ps on the
loops and 15 ps on the register file port, because a view's hold arc at a
pin covers every register that the pin reaches. The views were found
correct and were not rebuilt; the tile writes them one corner a session,
from constraints without the driving cell.

Repeaters on the broadcasts (run 27, not kept)
----------------------------------------------

The wake net from ``u_pipe0`` ran 191 um on M2 to M7 to a first repeater in
the centre channel, with 300 ps of slew there. A stage was written that gave
each of the 688 wake and result broadcast nets one repeater per tile column
in the centre channel (2,752 repeaters), chained outward from the source's
column. Each hop then measured 142 to 216 um of wire for a 90 um step, and
the stage with its wire took 105 ps, so the wake path from ``u_pipe0`` to
``u_pipe7`` took 344 ps from tile pin to tile pin, against 330 ps before. On
the router's extraction the worst loop went from -11.3 to -18.1 ps (wake
``u_pipe4`` to ``u_pipe7``), and the result loop from ``u_pipe0`` from +5.3 to
-11.8 ps. The stage was dropped. A chain would need two repeaters a column
and wires held to the channel's M4 and M6 tracks, which the router here
cannot be told per net.

The router's rule check (run 28)
--------------------------------

Sign-off's rule check runs the router's checker over the die in strips. A run
of the check alone with patience 12 had not finished its first strip (west
strip and part of the first column, 64 um by 191 um) after 26 minutes. The
checker's own timings on 100 um2 boxes of the same layout show where the time
goes: 21.5 s in the west strip, and over six minutes inside ``u_pipe0``. The
tile's abstract held every shape of the routed tile as an obstruction,
762,634 rectangles of which 688,245 lie on M1 to M3.

.. list-table:: Abstract and checker time over one tile (two threads)
   :header-rows: 1

   * - Abstract
     - Obstruction shapes
     - 100 um2 of tile
     - Whole tile
     - Top's global route
   * - exact
     - 762,634
     - over 360 s (stopped)
     -
     - 469 overflow
   * - M1 to M3 closed inside a 1 um edge
     - 83,018
     - 23.2 s
     - 333.6 s
     - 623 overflow
   * - M1 to M5 closed inside a 1 um edge
     - 34,174
     - 10.8 s
     - 86.7 s
     - 127,430 overflow (fails)

The top's router had been crossing the tiles through the gaps between the
tiles' own M2 to M5 wires (the checker found 10,548 shorts over one tile
against the closed abstract). The tile's abstract now closes M1 to M3 inside
a 1 um edge and keeps M4 to M6 exact, which the top still needs (M6's free
bands and the gaps in M4 and M5). The closed layers are a design choice of
the tile's view: the GDS and sign-off's DRC are unchanged.

The top was laid out again on that abstract (run 29). Its global route ended
at 623 overflow, and sign-off's timing alone read +19.7 ps setup (func SS,
``u_pipe5/rf_rd_tag[3]`` to ``rf_rd_tag[83]``) and +4.3 ps hold (shift FF).
Flat timing on sign-off's parasitics passed in both modes at SS and FF
(+29.5 ps between registers at func SS, loops +45.1 ps or more). The rule
check alone then finished its first strip in 16 minutes, with 1,733 markers::

    1302 Lef58EolKeepOut  M5  top wire against the tile's obstruction
     392 Lef58EolKeepOut  M4  top wire against the tile's obstruction
      36 markers between top wires or within one (M5 and M6)

Nearly all lay at the tiles' pins: a top wire that ends on a pin keeps a
zone beyond its end free of other metal, and the tile's own wire to that pin
stood there as an anonymous obstruction. Three ways of handling those wires
were tried on the same routed top and then laid out:

.. list-table:: The pins' own wires in the abstract
   :header-rows: 1

   * - Abstract
     - Markers at pins (check boxes)
     - Sign-off timing of the rebuilt top
   * - wires as obstructions (run 29)
     - 28 and 342
     - +19.7 ps setup, +4.3 ps hold
   * - wires joined to their pins
     - 0 and 2
     - -31.2 ps setup, ``u_load.wake_tag[11]`` to ``u_pipe7``
   * - wires joined within 1 um of their pins
     - 253 over ``u_pipe0``
     - +0.2 ps setup, -17.6 ps hold (shift SS)
   * - wires cut back 0.1 um from their pins
     - 0 at the west pins, 7 over ``u_pipe0``
     - -7.4 ps setup, +11.7 ps hold, one LVS short (run 33)

With the whole wire joined, the router reached pins along the joined wire
deep inside the tile, and the load wake nets across the north row missed
setup. With a part joined, top wires ran along that part to its end and met
the obstruction there. The last variant (runs 32 and 33) kept each pin's
shape and left the first 0.1 um of the pin's own wire out of the obstruction,
so that the zone beyond a top wire's end was clear. In the real layout that
gap holds the pin's own metal, and the router was free to put another net's
wire there, which run 33's LVS found.

Run 34 kept the shift-mode hold ECO off the paths from the top's registers
into the tiles, to see whether its 25 ps margin had slowed the load wake
paths. The layout and sign-off's figures came out identical to run 32's, so
the margin was not the cause, and the change was not kept. The load wake
nets run from the north strip across the north row to the inner edge of
every tile, and on the failing one a single BUFx16f drives the last 44 fF
with 254 ps of slew at ``u_pipe7``'s pin. The load data nets already get one
buffer a column in the north strip; the load wake nets have none.

Closing run (run 33)
--------------------

``make signoff`` ran in a clean clone of commit b320fef. The tile went from
RTL to GDS and its whole run ended in ``SIGNOFF PASS``, with the figures of
run 23 (``excerpts/exu_pipe_signoff.txt``). A run stopped earlier in the same
folder had left its tracebacks in the top's sign-off folder, so the top's
whole run was refused (``holds files that signoff did not write``) while the
project's checks went on. The folder was emptied and the top's whole run was
started again with the same command. It found::

    OPEN  slack   setup/func/SS: -7.4 ps, u_load.wake_tag[13] to u_pipe7/ld_wake_tag[13]
    FAIL  lvs     shorts: 1 shorts: _01013_ to net16886

and passed size, structure, equivalence, design, RTL, crossings,
parasitics, electrical, corners, placement, bench, coverage, gate
simulation, grid, macros, power, clocks, exceptions, constraints and SDC.
Both nets of the short end on pins of ``u_pipe1``'s inner edge
(``res_out_data[23]`` and ``rf_rd_data[12]``): with 0.1 um of each pin's own
wire left out of the abstract, the router had put one net's wire where the
tile's wire of the other lies. The run was stopped 27 minutes into the rule
check, whose first strip had not finished, since that abstract was given up.

Commit 4b35beb goes back to the flow of commit c98943e, whose top is the
layout of run 29: M1 to M3 closed in the abstract, the pins' wires kept as
obstructions, and no margin in the shift-mode hold ECO.

Top at commit 4b35beb (run 35)
------------------------------

The top was built again in a clean clone of commit 4b35beb on the tile of
run 33 (the same tile: its DEF is identical), and sign-off judged it on every
check but the router's rule check, which was left out for time. The layout is
that of run 29. Setup (+19.7 ps), hold (+4.3 ps), LVS, DRC, clocks,
equivalence, the bench, gate simulation, mutants and the rest passed. Two
items failed, both because the tile's files in that clone were rebuilt after
the tile's own run::

    FAIL  levels   exu_pipe: no run of its own has judged this GDS
    FAIL  record   power_mw: 31.413, recorded as 148.72

The tile's GDS had been written again (same layout, new file), so sign-off
found no run of the tile for it and left the tiles' power out of the top's
power and IR drop. With run 33's tile GDS put back, power, IR drop and
levels were judged again (run 36, below). The project's checks ran on the
layout after sign-off: flat timing in both modes at SS and FF, the loop
report, and the scan flush of every chain.

.. list-table:: Loops between tiles, flat timing at func SS setup and FF hold on sign-off's parasitics (run 35), slack in ps by source pipe
   :header-rows: 1

   * - Loop
     - u_pipe0
     - u_pipe1
     - u_pipe2
     - u_pipe3
     - u_pipe4
     - u_pipe5
     - u_pipe6
     - u_pipe7
   * - wake, setup
     - +72.7
     - +97.0
     - +96.6
     - +46.6
     - +74.1
     - +114.4
     - +103.3
     - +59.8
   * - result, setup
     - +55.7
     - +86.6
     - +94.6
     - +73.7
     - +57.3
     - +68.9
     - +92.8
     - +45.1
   * - wake, hold
     - +194.0
     - +203.4
     - +196.0
     - +197.8
     - +196.1
     - +205.9
     - +204.0
     - +199.5
   * - result, hold
     - +92.4
     - +96.3
     - +90.1
     - +95.9
     - +98.0
     - +92.2
     - +89.7
     - +94.1

Flat and on the views, on sign-off's parasitics of run 35's layout, the wake
and result loops agree within 7.2 ps (result from ``u_pipe7`` to ``u_pipe0``:
+48.9 flat, +41.7 on the views), and the register file path into
``u_pipe0`` within 24.9 ps (+210.2 and +235.1), the reference arrival of the
port budgets again making most of it.

Run 36 judged power, IR drop and levels of the same top again, with run 33's
tile GDS back in place, so that each tile counts with its own run's 14.95 mW::

    PASS  power    power_mw=151.04
    PASS  ir       VDD 1.4261 % (at most 1.9), 9.98 mV at _04667_ (198.423, 178.47)
                   VSS 1.4893 % (at most 1.9), 10.4 mV at load_slew3018 (244.836, 89.1)
    PASS  levels   exu_pipe: the tile's run 33 says PASS

``make ir-total`` on runs 33 and 36 gives 2.271% on both rails at 1.25 times
the virus power, against 3%.

The pins' own metal and the rule repair (runs 37 and 38)
--------------------------------------------------------

A check of boxes on the top of run 35 showed where the markers at tile pins
come from. A top wire on M5 ends at the inner end of ``u_pipe0``'s pin, where
the tile's own wire of the same net continues as an obstruction of no net;
the zero-area markers lie on the corners of that line end (420 over the
inner edge of ``u_pipe0``, 98 over its west edge). The exact abstract also
holds every pin shape a second time as an obstruction. The abstract now drops
an obstruction that lies within a pin, and clears 0.05 um of a pin's own
metal beyond each end of the pin (commit 366ebd8): more than the end-of-line
keep-out of M4 and M5 (0.048 um) and their end-to-end spacing (0.04 um), and
less than a wire with its spacing on both sides (0.072 um), so that no other
net can be routed through the gap, as one was through the 0.1 um cut of
run 33. Metal of the pin's own net beside the pin stays closed. Read under
the routes of run 35, which were made on the old abstract, the same boxes
then held no end-of-line marker but 18 corner markers, where top wires had
been drawn 0.027 um beyond the pin's end into what had been the obstruction.
Those routes were not kept: the top was laid out again on the new abstract.

The same layout also gives the load wake, wake valid and miss bits one buffer
a column in the north strip, as the load data bits already had (commit
272142e): 888 column buffers on 222 nets.

The open router's checker was then run over the whole die of that top in
parallel strips (run 37). It found 95 markers: 87 within or between the top's
own wires (end-of-line keep-out, end-of-line spacing, corner spacing, notch
and minimum width on M4 to M7) and 8 corner markers at tile pins on M4. They
name 55 nets, 9 of them new column branches of the load bits.

.. list-table:: Markers of the router's rule check, whole die unless said
   :header-rows: 1

   * - Top
     - At tile pins
     - Within or between the top's wires
   * - run 29 (first strip only)
     - 1,697
     - 36
   * - run 37, abstract clear of the pins' own metal
     - 8
     - 87
   * - run 38, before rule repair (the same layout, in twelve strips)
     - 9
     - 88
   * - run 38, after its first round (5 of 12 strips checked)
     - 0
     - 1

The router's own check passes these markers, and its ``finish_route``
leaves them. The top's flow therefore has a rule repair stage between the
flat ECO and fill (commit 17b0731, ``flow/common/rule_repair.py``): the open
router's checker goes over the die in twelve strips in six jobs, every signal
net that a marker names loses its wires and is routed again by the router,
and a second round follows if markers remain. On the top of run 35, routing
again the six nets marked in three test boxes had cleared every marker
between top wires there. In run 38 the stage found 97 markers on 58 nets,
routed those nets again, and its second check found one marker (corner
spacing on M4 between two nets in the west strip) in the five strips it had
finished when it was stopped. A whole check takes about a quarter of an hour
on 15 cores, most of it over the tiles (a 50 by 50 um box inside ``u_pipe1``
took 410 s on three threads, against 48 s for 1,320 um2 of the north strip).

Sign-off's timing alone on run 38's top after the first round read setup
+38.2 ps between registers (result loop ``u_pipe3`` to ``u_pipe0``, func SS),
+31.9 ps at the output ports (``u_pipe4`` to ``rf_rd_tag[67]``) and hold
+4.9 ps (shift FF, ``ld_data[23]`` to its load register), against +19.7 and
+4.3 ps on run 35's top.

Closing run (run 39)
--------------------

``make signoff SIGNOFF_RUN_FLAGS=--record`` was started in a clean clone of
commit e7dc49e, with ``build/`` empty. The tile went from RTL to GDS and its
whole run ended in ``SIGNOFF PASS`` (26 checks passed), with the figures of
runs 23 and 33 (``excerpts/exu_pipe_signoff.txt``). While the top's rule
repair stage ran, a command meant to stop the same stage in the working
checkout also stopped this clone's, since both were started with the same
relative paths; make signoff then went on into the top's whole run without a
layout, and was stopped. The remaining steps of make signoff's recipe were
then run by hand in the same clone, with the same commands: ``make
kudus_exu-gds kudus_exu-views`` (the rule repair stage again from its start),
the top's whole run with ``--record``, and the project's checks. This is
therefore not one uninterrupted make signoff.

The rule repair stage found 97 markers in its first check, routed 58 nets
again, found 6 in its second check and routed 9 nets again (48 minutes; the
strips are uneven, and the slowest job took twice the others). The top's
whole run then found:

::

    FAIL  drc      rule/V4.S.1-2-3: 50 of 'Min. spacing between V4 : 33nm' at
                   (23.48, 87.25), (26.27, 87.30), (25.69, 99.49) and 47 more
                   (the deck ran on 152 of the die's 760 windows)
    FAIL  routing  pending/rules: nothing fails under the pending row
                   kudus_exu:routing:rules: remove the row
    PASS  routing  rules: 0 violations; opens, shorts, inside, layers
    PASS  slack    setup +38.2 ps between registers (u_pipe3 to u_pipe0),
                   +31.9 ps at the ports (u_pipe4 to rf_rd_tag[67]),
                   hold +4.9 ps (shift FF)
    PASS  power    151.9 mW;  PASS ir  VDD 1.416 %, VSS 1.502 %
    PASS  lvs, equiv, clocks, levels, goals and 19 more

The router's rule check of the top ran to its end for the first time
(its verdict came 1 hour 49 minutes into the run, at patience 6) and found no violation; the pending row
was removed. The whole run's verdict lines are in
``excerpts/kudus_exu_signoff.txt``.

The project's checks of make signoff's recipe then ran in the same clone and
passed: flat timing on sign-off's parasitics of both levels (func SS +43.1 ps
between registers and +24.4 ps on all paths; hold +7.1 ps at FF; shift passes
at SS and FF), the loop path reports, the scan flush (8 chains, 3,349 flops
in the tile; 16 chains, 27,696 flops through tiles and top), the clock tree
and cell mix checks, the power ratio (14.953 against 10.534 mW, 1.419) and the
IR sum at 1.25 times the virus (VDD 0.391 + 1.416 = 2.258%, VSS 0.328 + 1.502 =
2.287%, against 3%), each with its failing case failing.

The V4 markers lie at the inner ends of tile pins, in the 0.05 um of each
pin's own metal that the abstract of commit 366ebd8 leaves open. At one of
them the top's net comes down on M6 beside the pin, drops to M5 and puts a
VIA45 at 0.05 um below the pin's end, where the tile's own wire has its via:
the abstract has no cut shapes, and with the pin's own metal cleared nothing
kept the top's cut away from the tile's. The cut-back of run 33 failed the
same way (a short through the gap). The next abstract keeps the pin's own
metal closed and narrows it by a nanometre on each side within the keep-out
distance, so that a line end's corner zones stay clear while no via or wire
fits; or it adds the tile's cuts next to its pins.

Sign-off's rule check ran the checker twice over each strip, on tiles of 17
and 21.3 um, and its help says that the false markers at the checker's tile
edges are left out. The raw reports of the two passes over the first strip
(x below 151 um) held 39 and 55 markers with none in common, and the check
reported no violation. The project's rule repair checks once, on one
grid, so most of the markers that it routed again were of that kind; it
should check twice as well and keep what both find.

The tile's cuts in its abstract (commit df2826b)
------------------------------------------------

The exact abstract holds the tile's metal but none of its via cuts. At the
inner end of a tile pin the tile's own wire has its via (for
``wake_in_valid[0]``, a VIA45 at 0.012 um inside the pin's end), and on
run 39's top the top's router had put its own VIA45 0.024 um from it, on the
pin or in the 0.05 um gap, below the cut spacing of 0.033 um that the deck
checks (0.034 um in the LEF). The abstract now reads the routed tile's DEF
and keeps every cut of the tile that lies within 0.1 um of a signal pin as
an obstruction on its cut layer: 885 cuts (165 on V2, 388 on V3, 314 on V4,
18 on V5). The pin gap stays as it was. The abstract of the placed tile,
which has no wires, holds no cuts.

With the new abstract, the open router's checker over the tiles' inner
edges (72 boxes of 9 by 1 um along the edges that hold the M3 and M5 pins)
found 881 markers on run 39's top, all cut spacing: 473 on V4 and 408 on
V3, 457 of them naming the tile and 424 naming two top nets, all within the
boxes along the pin edges, where run 39's own rule repair check, on the
abstract without cuts, had found no cut marker. So the checker, and with it the router, now sees the
fault that sign-off's deck found. On the top laid out again on the new
abstract (the working checkout, at the same thread count as the closing run,
whose database after the flat ECO came out identical to the closing run's),
the same boxes held one marker, a minimum width on M6, and no cut spacing.

The layout router's own report after detailed routing now lists 82 to 83
cut shorts between top nets and the tiles (49 on V3, 34 on V4, besides the
75 spacing markers on the M9 straps that every earlier top also left). Each
was read against the tile's pins: in all 83 the top's via lies exactly on
the tile's own cut at the end of a pin of the same net (V3 cuts of 0.018 by
0.024 um, V4 of 0.024 by 0.024 um, in full), so in the GDS the two are one
cut. The open router's checker, which sign-off's rule check runs, does not
mark them.

Run 40
~~~~~~

``make signoff SIGNOFF_RUN_FLAGS=--record`` was started in a clean clone of
commit df2826b, with ``build/`` empty. The tile went from RTL to ``SIGNOFF
PASS`` (26 checks) with run 39's figures, which it recorded again unchanged.
``signoff run signoff/exu_pipe.toml --release`` then ran in the same clone
(its own ``--out``) while the top was laid out, and gave ``SIGNOFF PASS``
with 27 checks, the record among them
(``excerpts/exu_pipe_release.txt``).

The top's rule repair stage found 128 markers on 65 nets, then 25 markers on
17 nets, none of them cut spacing (81 minutes, with the tile's release run
beside it). The top's whole run then failed LVS:

::

    FAIL  lvs          6 of 7 items passed, 1125 s
            fail shorts: 2 shorts: net11065 to net20820, _01407_ to net10018

Timing, power, IR drop, the bench, gate simulation and the rest that had
finished passed (``excerpts/kudus_exu_run40_partial.txt``). The run was
stopped there, about an hour in, since the layout had to change. The deck's
raw reports of the 113 windows (of the 152 sampled) that had finished by then
held no V4.S.1-2-3 marker, against 56 in the 152 windows of run 39; this is
no verdict, since the check did not end.

Both shorts have the same cause. ``net11065`` (``u_pipe0``'s
``wake_in_mask[48]``) comes up M3 on the track of ``u_pipe0``'s
``res_in_data[428]`` pin and ends in a VIA34 at 0.052 um below the pin's
inner end; the via's M3 enclosure reaches 87.245 um, and the tile's own metal
of ``res_in_data[428]`` (the M3 of its VIA23, where the tile's wire turns to
M2 right behind the pin) starts at 87.241 um. That metal lies in the 0.05 um
gap that commit 366ebd8 cleared from the abstract, and behind it the track is
free, so the top's router saw nothing there. ``_01407_`` does the same at
``u_pipe2``'s ``res_in_data[13]``. Where the tile's wire goes on in line
behind the gap, the obstruction beyond it keeps other nets out, and the gap
is too narrow for a wire with its spacing. The abstract now makes the metal
in the gap part of the pin where no obstruction goes on in line beyond it
(commit cd351aa: 195 pins), so the top's router keeps other nets at their
spacing from it, and leaves the other 753 gaps as they were.

Run 41
~~~~~~

``make signoff SIGNOFF_RUN_FLAGS=--record`` was started in a clean clone of
commit cd351aa, with ``build/`` empty, and ran without a stop. The tile again
ended in ``SIGNOFF PASS`` with the same figures, and ``signoff run
signoff/exu_pipe.toml --release`` in the same clone, beside the top's layout,
passed with 27 checks (``excerpts/exu_pipe_release.txt``; run 40's gave the
same lines in another order).

The top's layout after the flat ECO came out identical to the one laid out
beforehand in the working checkout at the same thread count (the same
database). There the layout router's report after detailed routing lists
only the 75 spacing markers on the M9 straps: the cut shorts of run 40 are
gone, since the tile's vias at those pins now stand on the pins' own metal.
The open router's checker over the 72 boxes along the tiles' pin edges found
one marker, an end-of-line keep-out between two top nets, and none at a
tile pin. The rule repair stage found 130 markers on 61 nets, then 57 markers
on 22 nets (100 minutes, with the tile's release run beside its first
check). Its strips are uneven: the last strip of the second check ran
alone for its last ten minutes.

The top's whole run failed the electrical check:

::

    FAIL  electrical   11 of 13 items passed, 316 s
            fail slew/func/SS: 1 pins over; worst u_clock_mux.u_mux/A2 0.3488 ns (at most 0.32)
            fail slew/shift/SS: 1 pins over; worst u_clock_mux.u_mux/A2 0.3488 ns (at most 0.32)

``u_clock_mux.u_mux`` (the clock mux, AO22) stands at the die's centre,
where the clock tree starts, and its select inverter ``u_select_inv`` by the
west edge near ``test_mode``, 132 um away. The inverter's output net
(``_03853_``) has no repeater in this layout; in run 39's it had one, which
repair had inserted, so the flow's own estimate of that slew lies close to
the limit and below sign-off's. The fix belongs in the floorplan: the
inverter placed beside the mux, or a repeater forced on that net. It was
not made in this session.

LVS passes on this top (7 of 7 items): the two shorts of run 40 are gone.

The project's checks of make signoff's recipe were run on a copy of run
41's top (its build folder and sign-off parasitics, copied into the working
checkout while the whole run went on): flat timing passes in both modes at
SS and FF (func SS +16.3 ps between registers and +15.0 ps on all paths, hold
+7.1 ps at FF; shift met), and the scan flush passes (8 chains, 3,349 flops
in the tile; 16 chains, 27,696 flops through tiles and top).

.. list-table:: Loops between tiles, flat timing at func SS setup and FF hold on sign-off's parasitics (layout of run 41), slack in ps by source pipe
   :header-rows: 1

   * - Loop
     - u_pipe0
     - u_pipe1
     - u_pipe2
     - u_pipe3
     - u_pipe4
     - u_pipe5
     - u_pipe6
     - u_pipe7
   * - wake, setup
     - +58.5
     - +93.4
     - +104.9
     - +41.4
     - +64.4
     - +113.7
     - +93.0
     - +26.1
   * - wake, hold
     - +190.0
     - +189.9
     - +200.0
     - +199.4
     - +190.4
     - +197.3
     - +194.9
     - +200.4
   * - result, setup
     - +73.8
     - +101.5
     - +94.5
     - +50.0
     - +59.3
     - +108.9
     - +76.8
     - +41.8
   * - result, hold
     - +91.6
     - +92.2
     - +93.8
     - +92.4
     - +93.1
     - +94.9
     - +100.3
     - +94.7

Figures from the summary lines of the flat reports (func SS setup, func FF hold).

The select inverter beside the clock mux (run 42)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The placement stage leaves the clock mux by the west edge, and the tree
builder then moves it to the die's centre (from 26.7, 97.7 um after placement
to 168.9, 94.2 um after the tree), without its select inverter. The clock
tree stage now moves the inverter beside the mux after the tree is built
(commit f976448). As a check of that change alone, the top was laid out
again in the working checkout up to the flat ECO, finished without the rule
repair stage, and judged by sign-off's electrical check alone (``--only
electrical``, its own ``--out``): 13 of 13 items passed, and the worst slew
was 313.1 ps at ``u_pipe4/res_in_data[63]``, against 320 ps. This layout
was not signed off, and no whole run has judged the change.

Closing run (run 43)
--------------------

``make signoff SIGNOFF_RUN_FLAGS=--record`` was started in a clean clone of
commit edd8fb3, which holds the select inverter's move of commit f976448,
with ``build/`` empty, and ran to its end without a stop in 4 hours 15
minutes. The tile went from RTL to GDS in 3 minutes and its whole run ended
in ``SIGNOFF PASS`` (26 checks) after 25 minutes, with every figure equal to
the record. ``signoff run signoff/exu_pipe.toml --release`` in the same clone
then passed (27 checks) beside the top's layout. The top took 10 minutes from
synthesis to the flat ECO and 68 minutes in the rule repair stage, which
found 205 markers on 92 nets, routed them again, found 58 markers on 25 nets
and routed those again. The top's whole run took 1 hour 52 minutes::

    PASS  slack        setup +17.8 ps (u_pipe3/wake_out_tag[1] to u_pipe4/wake_in_tag[49], func SS)
                       hold +0.4 ps (rf_rd_data[307] to u_pipe2/rf_rd_data[51], shift FF)
    PASS  electrical   worst slew rebuffer24600/A 317.5 ps (at most 320)
    PASS  routing      rules: 0 violations
    PASS  drc          the deck on 152 of the die's 760 windows, no violation
    PASS  lvs, ir (VDD 1.336 %, VSS 1.481 %), power (148.4 mW) and 21 more
    SIGNOFF PASS kudus_exu: 28 passed

The slew at the clock mux's select input no longer appears among the worst
pins. The project's checks of the recipe then passed in the same clone: the
clock tree and cell mix checks, the power ratio (14.953 against 10.534 mW,
1.419), the IR sum at 1.25 times the virus (VDD 0.391 + 1.336 = 2.158%, VSS
0.328 + 1.481 = 2.261%, against 3%), each with its failing case failing, flat
timing in both modes at SS and FF (``excerpts/kudus_exu_flat.txt``), the
loop reports, and the scan flush of 8 chains and 3,349 flops in the tile and
of 16 chains and 27,696 flops through tiles and top.

With the figures committed (commit 1bd5abd), ``signoff run
signoff/kudus_exu.toml --release`` in the same clone passed with 29
checks, the record among them, in 1 hour 57 minutes
(``excerpts/kudus_exu_release.txt``). Commit 1bd5abd is release 1.0.

.. list-table:: Loops between tiles, flat timing at func SS setup and FF hold on sign-off's parasitics (run 43), slack in ps by source pipe
   :header-rows: 1

   * - Loop
     - u_pipe0
     - u_pipe1
     - u_pipe2
     - u_pipe3
     - u_pipe4
     - u_pipe5
     - u_pipe6
     - u_pipe7
   * - wake, setup
     - +36.2
     - +61.7
     - +74.0
     - +23.2
     - +31.5
     - +82.3
     - +72.7
     - +46.1
   * - wake, hold
     - +199.8
     - +209.8
     - +197.7
     - +189.8
     - +198.8
     - +201.1
     - +193.9
     - +196.6
   * - result, setup
     - +30.9
     - +83.8
     - +88.0
     - +42.7
     - +37.2
     - +88.2
     - +73.7
     - +54.7
   * - result, hold
     - +92.3
     - +101.4
     - +98.3
     - +95.2
     - +93.7
     - +94.9
     - +101.7
     - +92.0

Flat timing reads +20.8 ps between registers at func SS (+15.9 ps on all
paths) and +7.1 ps of hold at FF. The worst loop is the wake loop from
``u_pipe3`` (+23.2 ps), where sign-off on the tile's views finds its worst
path too (+17.8 ps). Run 39 read +43.1 ps flat on an abstract without the
tile's cuts near pins and without the pins' own metal in the gap. The loss
since then has not been analysed path by path.

Sign-off's worst hold, +0.4 ps at shift FF, is a register file read data bit
from its input port to the pin of ``u_pipe2``. It is timed against the
tile's hold arc at that pin, which covers every register behind the pin and
reads lower than flat timing of the same path (15 ps lower on run 24's
layout, above). Flat hold of the whole cluster at FF is +7.1 ps.

What stays open
---------------

Both levels are signed off by run 43, both release runs pass, and
``signoff/pending`` holds no row.
Two margins are thin: the worst slew at the top (317.5 ps against 320 ps)
and the top's hold on the tile's views (+0.4 ps). The project's rule repair
checks on one grid, so most of what it routes again are markers that
sign-off's two-grid check drops, and its jobs are uneven.
