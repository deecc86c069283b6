Top: first whole sign-off
=========================

The routed top of run 11 (tile of run 12 as its macro) was run through
sign-off whole on the files of commit 885de1f (run 14).

It passed lock, size, design, placement, parasitics, electrical, corners,
coverage, the bench (ten runs), gate simulation, grid, macros, power, sdc,
constraints, exceptions and LVS. Setup was met in both modes at SS and FF,
timed on the tile's Liberty views. The failures:

- ``ir``: the feed points under the 32 bumps left the strips and channels
  far from the grid::

    fail drop/VDD: 4.1271 % (at most 1.9), 28.9 mV at load_slew11164 (195.507, 178.47)
    fail drop/VSS: 3.7866 % (at most 1.9), 26.5 mV at load_slew11158 (204.741, 178.2)

  The map shows the drop on the repeaters of the centre channel and the north
  strip, whose rails reach the M7 and M8 mesh only at the ends of the strip
  and between tiles. The fix is M7 straps over the strips and the centre
  channel landing on their rails, not yet made.
- ``clocks``: the clock-pin slew at TT reaches 93.8 ps against 60 ps on 78
  of 904 top registers, all in the north load registers at the end of the
  longest branch of the tree.
- ``slack``: hold in shift mode at FF misses by 0.5 ps on one endpoint,
  ``rf_rd_data[657]`` to ``u_pipe5/rf_rd_data[17]``. No ECO has been run.
- ``drc``: two V4 spacing markers where the top's straps stop short of the
  west edge of ``u_pipe0`` and ``u_pipe4``::

    fail rule/V4.S.1-2-3: 2 of 'Min. spacing between V4 : 33nm' at (20.44, 72.16) in kudus_exu, (20.39, 163.36) in kudus_exu; stock blocks have none

  The deck ran on 152 of the die's 760 windows.
- ``routing``: the router's rule check had not finished after 30 minutes.
  The configuration now sets ``patience = 3``.
- ``levels``: the tile's own run fails on IR drop.
- ``record``: the top's figures were not recorded.
- ``structure``: ``disp_wake_spec[8..10]`` are constant outputs by design (a
  load wake is always speculative). The configuration now lists them.
- ``crossings``: ``rst_n`` into the reset synchronizer had no entry. The
  configuration now lists it as a reset crossing in the functional mode.
- ``equiv`` and ``rtl``: 16 of 8,304 tile inputs differ, the scan inputs of
  ``u_pipe0`` and ``u_pipe4``, which the top's own scan flops at the chain
  heads drive in layout. Declaring them as inserted failed, since that list
  takes only ports of the top (``[[inserted]] ports: u_pipe0/scan_in*
  matches no port of the final netlist``). They stay open.

Structure, crossings, equivalence and the RTL comparison were run again on
their own with the changed configuration (run 15): structure (7 of 7) and
crossings (3 of 3) pass, and equivalence and the RTL comparison still fail
on the 16 scan inputs. Flat timing of both levels (run 11)
misses setup in the functional mode at SS by 27.5 ps, with the result loop
8.3 ps and the wake loop 22.2 ps short, where the last stretch of a
tile-to-tile net runs unbuffered over a tile.
