Top: global route to GDS
========================

The top was taken from placement through detailed routing, fill, the final
database and a merged GDS, first on the 82.08 um tile and then on the 81.0 um
tile whose wake mask comes from a register. Global routing had ended with
280 tracks of overflow and the wake report to the west at -76.5 ps.

Causes
------

The guides of a global route were read by layer at cuts through the second
and third tile columns. Horizontal traffic over a tile used about 550 tracks
of M2 and M4, threading the gaps between the tile's own wires, which its
abstract shows as drawn, and only 30 to 50 tracks of M6. The centre channel
was full on M2, M4 and M6 (about 195, 173 and 141 tracks at each cut).

Four things added to the load near the centre channel:

* The input buffers of ``disp_uop`` (539 of them) and the output buffers of
  the dispatch reports were placed in the mouth of the centre channel, beside
  the inner-edge pins of ``u_pipe0`` and ``u_pipe4``.
* The inverters between the tiles and the report ports sat there as well.
* The load data ran along the centre channel to every column.
* Repair buffered the nets over the tiles against neighbour noise, which no
  limit asks for. That took 7,000 buffers and 17 minutes at global route,
  most of them in the centre channel.

Fixes
-----

* Port buffers are moved to their own pins and held in the strip of their
  edge. The gates between the tiles and the west report ports join the west
  strip.
* Each ``disp_wake_spec`` OR stands in a region of the centre channel next to
  the mask pins of its tile.
* Each load data bit gets one buffer per column in the north strip, held with
  dont_touch, and drops across the north tile on M7 to both tiles of the
  column.
* Repair no longer cures neighbour noise at the top. Global routing with
  repair now takes under two minutes.
* Pins are placed after the power grid, at 0.5 um long. Before, 263 pins lay
  on M7 and M6 straps that run to the die edge, and the short pins were
  reached from below, which left markers outside the die.
* Where a tile's M6 strap is cut up, the nested V6 arrays are removed (460
  cut spacing markers). The top's rails and M5 and M6 straps stop 0.3 um short
  of the tiles, which cleared the M5 spacing to the tiles' edge pins.

Lines from the reports, final run::

  [INFO GRT-9010] 1396 gcell edges exceed the adjusted capacity by 1448 tracks; all have free tracks.
  route: 0 markers left
  SS setup: worst slack -21.8 ps, total negative slack -33.6 ps
  FF hold: worst slack 8.9 ps, total negative slack 0.0 ps

Results
-------

Setup and hold are the flow's own figures at the stage named. The overflow is
the global router's count against capacity less the 25 % (M2 to M5) and 10 %
(M6, M7) kept in reserve, before and after repair.

.. list-table::
   :header-rows: 1

   * - Item
     - Before (82.08 um tile)
     - Old tile, fixed
     - New tile (81.0 um)
   * - Overflow (tracks)
     - 280, 678
     - 1,289, 2,930
     - 947, 1,448
   * - Global route and repair
     - 26 min
     - 1.5 min
     - 1.5 min
   * - SS setup at global route (ps)
     - -76.5, TNS -3,251
     - -22.4, TNS -98
     - -4.9, TNS -4.9
   * - Hold at global route (ps)
     - +4.6 (worst corner)
     - SS +24.2, FF +6.0
     - SS +24.5, FF +8.2
   * - Router markers
     - not routed
     - 1
     - 0
   * - Top cells (area)
     - 18,137 (2,898 um2)
     -
     - 14,281 (1,726 um2)

Final run on the new tile, from the extracted wires: SS setup -21.8 ps (TNS
-33.6 ps), SS hold +26.3 ps, FF setup +189.3 ps, FF hold +8.9 ps. The die is
379.944 x 190.620 um with channels of 11.880 um. At SS the tile clock pins see
210.6 to 216.8 ps and the top's registers 332.9 to 354.7 ps (mean 342.2 ps),
so every register lies within 13 ps of the mean. Of the top's cells 18.4 %
are SLVT. The top holds 2,920 hold buffers.

The two worst paths run between tiles and end in long unbuffered stretches
over a tile, with a slew of 265 to 309 ps at the receiving pin:
``u_pipe4/wake_out_mask[8]`` to ``u_pipe3`` (-21.8 ps) and
``u_pipe0/res_out_data[12]`` to ``u_pipe7`` (-5.9 ps).

Flat timing
-----------

Both levels flat, from the routed top and tile netlists and their extracted
parasitics, through ``make kudus_exu-flat``.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup (ps)
     - Hold (ps)
     - Result
   * - func SS
     - -27.5 (TNS -1,207)
     - +21.4
     - fail
   * - func FF
     - +196.3
     - +6.4
     - pass
   * - shift SS
     - +324.0
     - +21.4
     - pass
   * - shift FF
     - +362.9
     - +6.4
     - pass

At func SS the result loop misses by 8.3 ps (``u_pipe0`` to ``u_pipe7``) and
the wake loop by 22.2 ps (``u_pipe4`` to ``u_pipe3``). Hold of both loops is
met by 97 ps or more at FF. The flat run used sta before and took 15 minutes
for one mode and corner, most of it reading the constraints; the router's
timer takes 30 seconds and gives the same slack within 1 ps.

Sign-off
--------

The timing group ran on the final database of the new tile before the load
branch nets were renamed. Setup passed at every corner (worst +29.6 ps at
func SS). These items failed:

* parasitics: the 768 load branch nets had no parasitics, because each net
  took the name of its buffer and the SPEF name map gave one name to both.
  The nets were renamed and the layout rebuilt, with the same placement,
  routing and slack, and the group was not run again.
* slack: hold at shift FF misses by 0.5 ps on ``rf_rd_data[657]`` to
  ``u_pipe5/rf_rd_data[17]``. Layout repairs hold in the functional mode only.
* clocks: at TT the clock pin slew reaches 93.8 ps at the load registers in
  the north strip (78 of 904 pins over 60 ps). The tree is built to 70 ps at
  SS on estimated wires, and the leaves along the north strip are long.
* sdc: the limits give no ``[[timing.port]]`` entry for the scan ports in the
  functional mode, nor for any port in shift mode, so their delays, driver
  and load are not covered.

The layout group ran on the rebuilt database and GDS. Placement, grid,
macros and power passed, and the kit has no antenna rules. The static drop
failed: 4.17 % on VDD and 4.70 % on VSS against 1.9 %, worst at repeaters in
the centre channel (``load_slew10505`` at 146.4, 98.0 um). The configuration
gives no ``power.sources``, so the supplies were fed over their M9 pin shapes.

Not done
--------

Global routing still exceeds the reserve on about 1,400 edges, in the centre
channel and over the tiles beside it. The router had free tracks on every one
and detailed routing closed, but the horizontal traffic over the tiles still
runs mostly on M2 and M4. Setup misses by up to 21.8 ps on the tile-to-tile
paths after routing, and no repair runs on the routed wires.
