Top: closing the first whole run's failures
===========================================

Run 14 left the top with failures in IR drop, clock pin slew, one shift-mode
hold endpoint, two V4 spacing markers, the router's rule check (timed out),
and the equivalence and RTL comparison of 16 tile scan inputs. Each was
traced to its cause on the layout and fixed in the flow. The top was then
rebuilt on the tile of run 18 and judged in part (run 19) and whole (run 20).

IR drop
-------

Signoff's IR step was run again on the rebuilt top with the old grid. While
it ran, the tile's own run was being rewritten, so the tiles' power was left
out, and the top's own 28 mW alone dropped 3.51% on VDD (24.6 mV, at the
load repeaters where the east vertical channel meets the north strip). A copy
of that step's solver script was then run with one layer's resistance at a
time set near zero, and with the grid rebuilt in variants:

.. list-table:: VDD drop of the top's own cells, one change at a time
   :header-rows: 1

   * - Change
     - Drop
   * - none (M5 at 5.4 um, no M3, M8 and M9 1.6 um at 10 um)
     - 3.51 %
   * - M5 with no resistance
     - 2.03 %
   * - M1 and M2 with no resistance
     - 2.13 %
   * - V1 to V3 with no resistance
     - 2.22 %
   * - M6 with no resistance
     - 2.76 %
   * - M7 with no resistance
     - 3.03 %
   * - M5 at 2.7 um
     - 2.12 %
   * - M5 at 1.62 um
     - 1.65 %
   * - M5 at 1.62 um, M3 at 3.24 um
     - 1.48 %

With each tile's 15 mW added at its instance (as sign-off does), the
baseline read 4.17% (run 14: 4.13%) and the M5 and M3 change alone 2.17%,
the worst then at a tile's centre, fed through M8 and M9. M8 at 2.0 um every
6.25 um and M9 at 1.44 um every 5 um for each net brought the estimate to
1.33%. These went into the flow, and sign-off read:

.. list-table::
   :header-rows: 1

   * - Rail
     - Run 14
     - Run 19
   * - VDD
     - 4.13 %, 28.9 mV
     - 1.24 %, 8.7 mV at ``_04605_`` (197.559, 178.47)
   * - VSS
     - 3.79 %, 26.5 mV
     - 1.35 %, 9.42 mV at ``load_slew11632`` (244.971, 97.74)

The top's power at the virus is 150.6 mW, of which 120.0 mW are the eight
tiles at the 15 mW of their own run.

Clock pin slew
--------------

The worst leaf of run 14's layout (77 ps at TT on the rebuilt top) drove 16
load tag registers in the north-west corner from a buffer 80 um away in a
channel mouth. The clock tree builder places leaf buffers in no region, and
the legalizer keeps such cells out of the strips' regions. After the tree is
built, each leaf buffer now joins the group of most of its registers, and one
further than 30 um from their centre moves there (14 moved). Run 19 reads
34.2 ps at TT (limit 60), and port skew within 23 ps of the mean.

Two other tries were built and dropped: a sink cluster diameter of 25 um with
tree cells at most 40 um apart raised the tiles' clock latency by 70 ps and
left setup -30.5 ps at global route, and still had 70 ps of slew.

Hold in shift mode and the ECO stage
------------------------------------

A scripted ECO stage now runs on the routed database: in the functional mode
it repairs setup where setup fails and hold to the 6 ps margin, and in shift
mode it repairs hold where it fails, since margin buffers there land on
functional input paths that the shift constraints do not time for setup. On
the rebuilt top it changed 0 cells in the functional mode. A first version
that always ran setup repair resized 6,247 cells and lost 60 ps, and was
changed to run it only on failing setup. Run 19: worst hold +2.8 ps (shift,
FF), setup +18.0 ps (func SS, a tile's ``rf_rd_tag`` output).

Scan inputs of the tiles
------------------------

The top's flops headed the chains, so ``u_pipe0`` and ``u_pipe4`` got their
scan inputs from the top's flops instead of the ports, and the equivalence
check could not match 16 tile inputs, which are not top ports and so cannot
be declared inserted. The flops now end the chains: each chain runs through
its four tiles as the netlist wires them, then through the top's flops and a
buffer to ``scan_out``. Equivalence and the RTL comparison pass (run 19). The
scan shift run flushes 16 chains of 1,728 to 1,733 flops, 27,696 in all.

V4 spacing at the tiles' west edges
-----------------------------------

Both markers sat 0.1 um inside the west edge of ``u_pipe0`` and ``u_pipe4``,
on the M4 pins ``disp_uop[50]`` and ``mode_queue_disable``, where the router
dropped a V4 from M5 beside the tile's own cut. An M5 blockage 1 um wide along
each tile's west edge keeps the top's M5 off those pins.

Router's rule check
-------------------

Run 20, the first whole run on the new grid, passed everything up to the
router's rule check of the whole top, which was still working after an hour
when the run was stopped. Its database held about a million V8 and 380,000
V7 cuts: the wide M8 and M9 straps took cuts at the finest pitch. Cuts at
0.3 um (V7) and 0.456 um (V8) bring that to 90,600 and 29,400. Re-solving the
drop of run 19's layout with the spaced arrays gave 1.47% against 1.35%.
Run 22 started on that grid and was stopped for the rebuild below.

Flat timing
-----------

Flat timing of both levels on run 11's layout missed by 27.5 ps. On the layout
of runs 19 and 20 it read -12.5 ps at func SS on the result loop from
``u_pipe7`` to ``u_pipe0``, where a BUFx2 drove 90 um of channel to two
tiles' pins with 277 ps of slew at the far one; on the spaced-cut grid,
-3.4 ps on the wake loop from ``u_pipe3`` to ``u_pipe0``. Every other loop,
mode and corner passed. Port paths are no longer judged by the flat check,
since its port budgets count from the mean arrival over the tiles' registers
too, about 50 ps later than the top's own; sign-off judges them on the views.

Three fixes were tried on the flow and dropped:

- a buffer of its own for every group of tile pins more than 40 um from their
  driver (2,970 buffers): -7.5 ps between registers, but port paths 25 ps
  worse in the router's timer;
- wires derated 15% during repair at global route: -196 ps at the router's
  final report;
- 10 ps more setup uncertainty at the tiles' clock pins during repair:
  -13.6 ps.

The results moved by 10 ps from one build to the next with changes that do
not touch these paths, so the flow now has a flat ECO stage instead: after
the shift-mode ECO, flat timing lists the top's cells on register paths
within 5 ps, and those buffers and inverters go up two sizes. On the
spaced-cut layout it sized three buffers and flat timing passed everywhere
(+11.0 ps at func SS).

The tile of run 23 (threshold swap) changed the tile's views, and the top was
built again on it. Flat timing of that top read -10.8 ps on the wake loop
from ``u_pipe0`` to ``u_pipe7`` before the flat ECO and -11.3 ps after it
(six cells sized up): the top wire between the two tiles, 300 um across the
block, has two repeaters, and sizing them does not make up for the wire.
A trial that also gave every top wire of more than 60 um on those paths a
repeater halfway (six repeaters) read -8.7 ps, and was not kept for lack of
time for another whole run. Flat timing stays open; repeaters on the long
broadcast nets are the next change.

Whole run
---------

Run 24 ran every check on the files of commit d8ac275, on the tile of run 23,
and passed 28 of them. The one failure::

    ERROR routing      5 of 6 items passed, 5844 s
            error rules: openroad had not finished after 90 minutes (patience = 3 triples every time-out)

Opens, shorts, wires inside the die and the top signal and supply layers pass.
The router's own check after detailed routing and after each ECO stage
reports no marker on signal nets, and the 75 supply-to-supply markers it lists
on M9 are left by sign-off to the DRC deck, which passes.

.. list-table:: Top at sign-off
   :header-rows: 1

   * - Figure
     - Run 14
     - Run 24
   * - IR drop VDD, VSS
     - 4.13 %, 3.79 % (fail)
     - 1.530 %, 1.486 %
   * - Setup (func SS, views)
     - met
     - +31.6 ps, ``u_pipe0/rf_rd_tag[3]`` to ``rf_rd_tag[3]``
   * - Hold (worst, shift FF)
     - -0.5 ps (fail)
     - +6.7 ps, ``rf_rd_data[961]`` to ``u_pipe7``
   * - Clock pin slew at TT
     - 93.8 ps (fail)
     - 42.8 ps
   * - Port skew (func SS)
     -
     - 39.6 ps against 55.6
   * - Equivalence, RTL (16 tile scan inputs)
     - fail
     - pass
   * - DRC
     - 2 V4 markers (fail)
     - pass
   * - Power at the virus
     -
     - 148.7 mW, 119.6 mW of it in the tiles
   * - Top cells routed
     - 14,281
     - 16,055

The figures were recorded. The top-level mutation run caught 29 of 30; its
two survivors (5 and 106) are equivalent mutants, as the bench commit
6ce3a5c gives. Scan shift passes through all 16 chains on the routed
netlists, and flat timing misses by 11.3 ps as above.
