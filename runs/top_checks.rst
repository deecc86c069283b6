Top checks: floorplan, cell mix and port paths in flat timing (run 46)
======================================================================

What was missing
----------------

The specification's floorplan targets for the top (outline about 2:1, tiles in
two rows of four, plain channels of at most 12 um, register file ports south,
dispatch west, load unit north, routing up to M7) and its SLVT share of at most
32% were measured by no check at the top: the floorplan and cell checks ran on
the tile alone, and the top's figures came from the floorplan stage's print
and a count. Flat timing, the only check that counts port budgets from the mean
clock arrival over all registers, tiles included, as the interface defines it,
reported port paths without judging them.

What changed
------------

- ``scripts/check_top_floorplan.py`` reads the routed top's DEF, the tile's
  abstract (its size), the technology LEF (its vias' layers) and the top's
  limits (``routing.top_layer``), and checks the outline ratio, the eight
  tiles in two rows (pipes 0 to 3 south in orientation N, 4 to 7 north in FS,
  west to east), the seven channels, the edge of every signal pin by port
  group, and that no signal wire, via or pin lies above M7.
- ``scripts/cell_mix.py`` counts hardened blocks apart (``--exclude-master``)
  and runs on the routed top against the estimate of 13,000 instances and the
  limit of 26,000.
- ``scripts/flat_timing.tcl`` fails on any path with negative setup or hold
  slack, port paths included, in each mode and corner, and prints its
  reference (the SDC's mean clock arrival, which in the flat session covers
  all registers) and the worst path of each kind.
- ``make signoff`` runs them (``make kudus_exu-checks``), each with a failing
  case: ``tests/cases/kudus_exu_floorplan`` breaks each floorplan item once,
  ``tests/cases/slvt_heavy.def`` is half SLVT, and
  ``tests/cases/kudus_exu_flat_ports`` sets port budgets that the layout
  cannot meet.

The first version of the flat check took the first path that the search
returned as the worst. The search gives one path per path group, and the
reset's bound has a group of its own, so on the repaired top before its flat
ECO (the flow's extraction) it judged the reset's +314.1 ps while a register
path stood at -45.7 ps. It now takes the worst over the groups and stops with
an error where that path differs from the design's worst slack (commit
0a5c65a); on the same database it then failed on -45.7 ps, as it should.

Run 46
------

``make signoff`` of commit 0a5c65a, in an empty build folder of a checkout
with no uncommitted change, ran without a stop. The tile took 3 minutes from
RTL to GDS; the top reached its views in about 50 minutes (the layout stages
ran beside a first, preview sign-off of the tile, whose figures equal those
below); the recipe itself took 1 hour 23 minutes: the tile's whole sign-off run 17
minutes, the top's 52 and the project's checks 15. Both layouts equal run 45's: every
sign-off figure is the same and the pictures are byte-equal.

- Tile: ``SIGNOFF PASS`` (28 checks): setup +6.9 ps, hold +4.9 ps, IR 0.231%
  (VDD) and 0.190% (VSS), power 14.975 mW.
- Top: ``SIGNOFF PASS`` (30 checks, the record check against run 45's
  figures among them): setup +4.3 ps (func SS), hold +4.8 ps (shift FF), IR
  1.313% and 1.490%, power 151.5 mW, cell area 1,836 um2.
- Top floorplan check: outline 379.944 by 190.620 um (ratio 1.993), pipes 0 to
  3 south and 4 to 7 north in their orientations, seven channels of 11.880 um,
  2,847 signal pins on their edges (south 1,848, west 774, north 225), nothing
  above M7. Its failing case failed on all five items it breaks.
- Top cell check: 15,855 cells without taps, fill and the 8 tiles (1.22 times
  the estimate), SLVT 12.8%. The same script on the placed top, run apart
  from ``make signoff``: 8,887 cells, SLVT 6.2%.
- Flat timing on sign-off's parasitics, all paths judged:

  ========  ==========  =================  ==============  ===============
  Run       Reference   Setup, all paths   Hold, all       Worst port path
  ========  ==========  =================  ==============  ===============
  func SS   391.7 ps    +6.4 (registers)   +19.9           +13.6 setup, ``disp_uop[454]`` into ``u_steer``
  func FF   237.0 ps    +207.9             +6.4            +29.3 hold, ``disp_uop[69]`` into ``u_steer``
  shift SS  541.6 ps    +315.9 (reset)     +19.9           +46.8 hold, ``rf_rd_data[380]``
  shift FF  302.5 ps    +359.2 (reset)     +6.4            +21.6 hold, ``disp_uop[69]``
  ========  ==========  =================  ==============  ===============

  At func SS the worst output path is +23.8 ps (``rf_rd_valid[11]``). The
  failing case failed on -541.4 ps (setup, ``disp_uop[454]``) and -448.9 ps
  (hold, ``rf_wb_flags[20]``).

The reference at func SS and FF is the block's insertion delay that chip
integration must use (integration notes, section Clocks). The excerpts are
``excerpts/run46_*.txt``.
