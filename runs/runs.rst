Runs
====

Every run that decided something, in order. Setup and hold are the worst
slack at SS (hold also at FF where measured), in ps; TNS in ps. Overflow is
global routing overflow. Flow figures come from the router's own extraction
unless the stage says sign-off. A record of each run follows the table where
it decided something.

The RTL was frozen at commit 849788a, after run 12 had placed and routed
depth 19 and the bench, gate simulation and mutants had passed on it.

.. list-table::
   :header-rows: 1
   :widths: 6 10 16 10 10 10 8 8 12 20

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - 1
     - tile
     - synthesis
     - (estimate)
     -
     -
     -
     -
     - 2,850 (20,436 cells)
     - ``tile_first_synthesis.rst``
   * - 2
     - tile
     - placement
     - -31.7
     - -630
     - +12.4
     - 0
     -
     - 3,304 (50.4%)
     - ``tile_first_synthesis.rst``
   * - 3
     - top
     - placement, stub tile views
     - -234.9
     - -54,400
     - +36.1
     -
     -
     - 2,102 own cells
     - ``top_first_placement.rst``
   * - 4
     - tile
     - routed
     - -46.6
     - -836
     - +1.9 (FF +5.7)
     - 0
     - 0
     -
     - ``tile_first_route.rst``
   * - 5
     - tile
     - routed, RTL of 06:45
     - -53.5
     - -1,253
     - +17.8 (FF +7.9)
     - 0
     - 0
     -
     - ``tile_first_route.rst``
   * - 6
     - tile
     - sign-off, whole run
     - -30.9 (sign-off)
     -
     - pass
     - 0
     - 0
     -
     - ``tile_first_route.rst``
   * - 7
     - tile
     - routed, LVT port buffers, scan flops sized
     - -23.0
     - -276
     - +12.4 (FF +4.8)
     - 0
     - 0
     - 3,659 (55%)
     - ``tile_first_route.rst``
   * - 8
     - tile
     - sign-off, whole run (slack, equiv, rtl, structure, gatesim fail)
     - -6.2 (sign-off)
     - -8.8
     - SS +10.9, FF +4.8
     - 0
     - 0
     - 3,659
     - ``tile_first_route.rst``
   * - 9
     - top
     - global route, 82.08 um tile
     - -76.5
     - -3,251
     - +4.6
     - 280 (678 after repair)
     -
     - 2,898 (18,137 cells)
     - ``top_route.rst``
   * - 10
     - top
     - routed, 82.08 um tile, congestion fixes
     - -22.4 (global route)
     - -98
     - +24.2 (FF +6.0)
     - 1,289 (2,930 after repair)
     - 1
     -
     - ``top_route.rst``
   * - 11
     - top
     - final and GDS, 81.0 um tile
     - -21.8
     - -33.6
     - +26.3 (FF +8.9)
     - 947 (1,448 after repair)
     - 0
     - 1,726 (14,281 cells)
     - ``top_route.rst``
   * - 12
     - tile
     - routed at depth 19, wake grant split
     - -13.5 (flow); met at sign-off
     - -51 (flow)
     - SS +12.0, FF +6.4
     - 0
     - 0
     - 3,552 (56%)
     - ``tile_depth19_signoff.rst``
   * - 13
     - tile
     - sign-off, whole run (bench, gatesim, structure, mutants, record rerun)
     - met
     -
     - met
     - 0
     - 0
     - 3,552
     - ``tile_depth19_signoff.rst``
   * - 14
     - top
     - sign-off, whole run (IR, clocks, one shift hold, configuration items fail)
     - met (tile views)
     -
     - shift FF -0.5
     - 947 (1,448 after repair)
     -
     - 1,726
     - ``top_signoff.rst``
   * - 15
     - top
     - sign-off, structure, crossings, equiv and rtl only
     -
     -
     -
     -
     -
     -
     - ``top_signoff.rst``
   * - 16
     - tile
     - sign-off, whole run, M5 at 4.32 um (only a stale pending row fails)
     - +8.1 (sign-off)
     -
     - +3.7 (TT)
     - 0
     - 0
     - 3,505
     - ``tile_grid_signoff.rst``
   * - 17
     - tile
     - sign-off, whole run, same files
     - +8.1 (sign-off)
     -
     - +3.7 (TT)
     - 0
     - 0
     - 3,505
     - ``tile_grid_signoff.rst``
   * - 18
     - tile
     - sign-off, whole run, bench with the shadow case, PASS
     - +8.1 (sign-off)
     -
     - +3.7 (TT)
     - 0
     - 0
     - 3,505
     - ``tile_grid_signoff.rst``
   * - 19
     - top
     - sign-off, power, IR, slack, clocks, equiv, rtl, electrical, levels
     - +18.0 (sign-off, views)
     -
     - +2.8 (shift FF)
     -
     -
     -
     - ``top_closure.rst``
   * - 20
     - top
     - sign-off, whole run; stopped in the router's rule check after an hour
     - met (views)
     -
     - met
     -
     - passed
     -
     - ``top_closure.rst``
   * - 21
     - tile
     - sign-off, whole run, bench with the entry case, PASS (SLVT 35.3%)
     - +8.1 (sign-off)
     -
     - +3.7 (TT)
     - 0
     - 0
     - 3,505
     - ``tile_grid_signoff.rst``
   * - 22
     - top
     - sign-off, whole run, spaced M8 and M9 cuts; stopped for the rebuild on the tile of run 23
     - met (views)
     -
     - met
     -
     -
     -
     - ``top_closure.rst``
   * - 23
     - tile
     - sign-off, whole run, SLVT swapped back to 30%, PASS
     - +8.1 (sign-off)
     -
     - +3.7 (TT)
     - 0
     - 0
     - 3,505
     - ``tile_grid_signoff.rst``
   * - 24
     - top
     - sign-off, whole run on the tile of run 23: 28 pass, the router's rule check times out
     - +31.6 (sign-off, views)
     -
     - +6.7 (shift FF)
     -
     - passed
     - 1,845 (16,055 cells)
     - ``top_closure.rst``
   * - 25
     - both
     - make signoff from a clean clone of 14d1233: tile PASS, top built; the top's whole run stopped
     - +8.1 (tile, sign-off)
     -
     - +3.7 (tile)
     -
     - passed (tile)
     - 3,505 (tile)
     - ``top_rule_check.rst``
   * - 26
     - top
     - sign-off timing alone and flat timing on run 24's layout, both parasitics
     - +46.5 (views), +43.4 (flat, sign-off RC)
     -
     -
     -
     -
     -
     - ``top_rule_check.rst``
   * - 27
     - top
     - repeater chain on the 688 broadcast nets, to the ECO stages; dropped
     - -18.1 (flat, router's RC)
     -
     -
     -
     -
     - (2,752 repeaters)
     - ``top_rule_check.rst``
   * - 28
     - top
     - the router's rule check alone, patience 12, exact tile abstract; stopped in its first strip
     -
     -
     -
     -
     - not finished
     -
     - ``top_rule_check.rst``
   * - 29
     - top
     - GDS on the tile abstract with M1 to M3 closed; sign-off timing and rule check alone
     - +19.7 (sign-off, views)
     -
     - +4.3 (shift FF)
     - 623
     - 1,733 markers in the first strip
     - 1,867 (15,724 cells)
     - ``top_rule_check.rst``
   * - 30
     - top
     - GDS on the abstract with each pin's own wire joined to the pin; sign-off timing alone
     - -31.2 (sign-off, views)
     -
     - +1.1 (shift FF)
     - 797
     - 0 and 2 markers in the pin boxes
     - 1,930 (16,196 cells)
     - ``top_rule_check.rst``
   * - 31
     - top
     - GDS on the abstract with the pins' wires joined within 1 um; sign-off timing alone
     - +0.2 (sign-off, views)
     -
     - -17.6 (shift SS)
     -
     - 253 markers over u_pipe0
     - 1,825 (14,576 cells)
     - ``top_rule_check.rst``
   * - 32
     - top
     - GDS on the abstract with the pins' wires cut back 0.1 um, shift hold ECO to 25 ps; sign-off timing alone
     - -7.4 (sign-off, views)
     -
     - +11.7 (shift FF)
     -
     - 7 markers over u_pipe0, 113 in the west strip
     - 1,890 (15,835 cells)
     - ``top_rule_check.rst``
   * - 33
     - both
     - make signoff from a clean clone of b320fef: tile PASS; top LVS short at a tile pin, stopped in the rule check
     - +8.1 (tile), -7.4 (top, views)
     -
     - +3.7 (tile)
     -
     - LVS: 1 short (top)
     - 3,505 (tile)
     - ``top_rule_check.rst``
   * - 34
     - top
     - run 32 with the shift hold ECO kept off register paths into the tiles; sign-off timing alone
     - -7.4 (sign-off, views)
     -
     - +11.7 (shift FF)
     -
     -
     -
     - ``top_rule_check.rst``
   * - 35
     - top
     - the top of 4b35beb (layout of run 29) on the tile of run 33: every sign-off check but the rule check, flat timing, scan
     - +19.7 (sign-off, views)
     -
     - +4.3 (shift FF)
     - 623
     - LVS passed
     - (15,732 cells)
     - ``top_rule_check.rst``
   * - 36
     - top
     - power, IR drop and levels of run 35's top with the tiles' power counted
     -
     -
     -
     -
     -
     - 151.0 mW
     - ``top_rule_check.rst``
   * - 37
     - top
     - GDS with the tile abstract clear of each pin's own metal and load wake and miss bits buffered by column (commits 366ebd8, 272142e); the open router's check of the whole die
     -
     -
     -
     - 429
     - 95 markers, 8 at tile pins
     -
     - ``top_rule_check.rst``
   * - 38
     - top
     - the same top through the rule repair stage of 17b0731 (round 1: 58 nets routed again); sign-off timing alone
     - +31.9 (sign-off, views)
     -
     - +4.9
     - 429
     - 97 markers before, 1 in the 5 of 12 strips checked after
     -
     - ``top_rule_check.rst``
   * - 39
     - both
     - make signoff SIGNOFF_RUN_FLAGS=--record in a clean clone of e7dc49e; tile SIGNOFF PASS; the top's steps by hand in the same clone after a stop by mistake; top SIGNOFF FAIL on DRC (and on the stale pending row of the rule check, which passed)
     - +8.1 (tile), +31.9 (top, sign-off)
     -
     - +3.7 (tile), +4.9 (top, shift FF)
     -
     - router's rule check: no violation; DRC: 50 VIA4 spacing faults in 152 of 760 windows (top)
     - 3,505 (tile), 1,959 (top, 16,593 cells)
     - ``top_rule_check.rst``
   * - 40
     - both
     - make signoff SIGNOFF_RUN_FLAGS=--record in a clean clone of df2826b (tile abstract with the tile's cuts near pins); tile SIGNOFF PASS and --release PASS; top rule repair 128 then 25 markers; top's whole run stopped after LVS failed on 2 shorts at tile pins
     - +8.1 (tile)
     -
     - +3.7 (tile)
     -
     - no V4 spacing marker in the 113 DRC windows finished; LVS: 2 shorts (top)
     - 3,505 (tile)
     - ``top_rule_check.rst``
   * - 41
     - both
     - make signoff SIGNOFF_RUN_FLAGS=--record in a clean clone of cd351aa, without a stop; tile SIGNOFF PASS and --release PASS; top rule repair 130 then 57 markers; top's whole run fails electrical (slew at the clock mux's select input)
     - +8.1 (tile)
     -
     - +3.7 (tile); +7.1 (top, flat, FF)
     -
     - top LVS passes
     - 3,505 (tile)
     - ``top_rule_check.rst``
   * - 42
     - top
     - working checkout: the top with the select inverter beside the clock mux (f976448) up to the flat ECO, finished without rule repair; sign-off's electrical check alone
     -
     -
     -
     -
     - not checked
     -
     - ``top_rule_check.rst``
   * - 43
     - both
     - make signoff SIGNOFF_RUN_FLAGS=--record in a clean clone of edd8fb3, without a stop; SIGNOFF PASS at both levels, every project check passes; --release PASS at the tile and, after the figures were committed (1bd5abd, release 1.0), at the top
     - +8.1 (tile), +17.8 (top, sign-off); flat +20.8 between registers
     - 0
     - +3.7 (tile), +0.4 (top, shift FF); flat +7.1 (FF)
     -
     - no violation at either level (top: router's rule check, DRC in 152 of 760 windows)
     - 3,505 (tile), 1,688 (top)
     - ``top_rule_check.rst``
   * - 44
     - tile
     - local M5 straps over the tile's hot windows (opt-in stage), on run 43's tile and on a sparser grid; sign-off's power, IR and timing alone
     - +6.9 (dense grid with straps)
     -
     - +4.9
     - 6 edges
     - rules, grid and DRC pass (dense grid with straps)
     -
     - ``hotspots.rst``
   * - 45
     - both
     - local straps at both levels by default (05d276a) and a slew ECO after the top's rule repair (f190adc), in a working build; whole sign-off at each level: tile SIGNOFF PASS, top SIGNOFF FAIL on the record check alone (cell area, power and wire length beyond release 1.0's recorded figures), 29 checks passed, then SIGNOFF PASS in a second whole run with --record; project checks passed (flat timing, loops, scan flush, clock and cell checks, power ratio 1.415, IR sum 1.931/2.100%)
     - +6.9 (tile), +4.3 (top, sign-off)
     - 0
     - +4.9 (tile), +4.8 (top, shift FF)
     - 6 (tile), 1,830 (top), after repair
     - no violation at either level (top: router's rule check, DRC)
     - 3,509 (tile), 1,836 (top)
     - ``hotspots.rst``
   * - 46
     - both
     - make signoff of commit 0a5c65a in an empty build folder of a checkout with no uncommitted change, without a stop (1 hour 23 minutes for the recipe); layouts equal to run 45's (same sign-off figures, byte-equal pictures); SIGNOFF PASS at the tile (28 checks) and the top (30 checks, the record against run 45's figures among them); every project check passed, the top's new floorplan and cell checks and flat timing with port paths judged among them, and each failing case failed
     - +6.9 (tile), +4.3 (top, sign-off); flat +6.4 on all paths (func SS)
     - 0
     - +4.9 (tile), +4.8 (top, shift FF); flat +6.4 (FF)
     - 19 (tile), 1,624 (top), at global route
     - no violation at either level (top: router's rule check, DRC)
     - 3,509 (tile), 1,836 (top)
     - ``top_checks.rst``
