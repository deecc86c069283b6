Tile: denser grid and whole sign-off
====================================

Run 13 failed static IR drop on VDD and nothing else::

    fail drop/VDD: 0.55643 % (at most 0.5), 3.89 mV at rebuffer2109 (1.269, 52.11)

The map showed the drop along the west edge and under the inner edge, where
the rails run furthest to an M5 strap. The M5 straps were brought from 5.4 to
4.32 um apart and the M3 straps between them from 10.8 to 8.64 um, and the
tile was built again from the grid onwards with the same netlist (run 16).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 13
     - Run 18
   * - IR drop VDD
     - 0.556 % (fails)
     - 0.391 %, 2.74 mV at ``output5006`` (45.684, 80.19)
   * - IR drop VSS
     - 0.438 %
     - 0.328 %
   * - Setup at sign-off (func SS)
     - +8.7 ps
     - +8.1 ps, ``u_iq.wake_mask_grant_q[17]`` to ``wake_out_mask[6]``
   * - Hold at sign-off (worst corner)
     - +6.1 ps
     - +3.7 ps at TT, ``rf_rd_data[6]`` to ``u_operand.register_a[6]``
   * - Clock pin slew at TT
     -
     - 30.0 ps (limit 60)
   * - Cell area
     - 3,522 um2
     - 3,505 um2
   * - Power at the virus
     - 15.03 mW
     - 15.00 mW

Run 16, the first whole run on the new grid, failed only on the pending row
that the IR check no longer needed, which was then removed. Run 17 passed on
the same files. The bench then gained a directed case for the last surviving
mutant (30 of 30 caught), and run 18 on the files of commit 83dd1a9 passed
every check (``SIGNOFF PASS exu_pipe: 26 passed``) and recorded its figures.
The flow's own final report read -8.9 ps of setup on the wake outputs, against
+8.1 ps at sign-off.

Bench and threshold swap
------------------------

The bench gained a second directed case, for the survivor of the top's
mutation run, and run 21 on the files of commit f16ce8a passed every check
on the same layout. The project's own count then found the routed tile at
35.3% SLVT cells (8,680 of 24,558) against the 32% of the specification,
where run 13 had 28.6%: the denser grid cost repair more SLVT. A stage after
the ECO swaps SLVT cells with at least 50 ps of setup slack at SS to LVT in
place, clock network aside, until 30% is reached. It swapped 1,313 of 7,172
such cells. Run 23, on the files of commit 71ec7f3, passed every check
(``SIGNOFF PASS exu_pipe: 26 passed``) with the same slack as run 18 and
15.0 mW at the virus.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 21
     - Run 23
   * - SLVT cells
     - 8,680 (35.3 %)
     - 7,367 (30.0 %)
   * - LVT cells
     - 4,100 (16.7 %)
     - 5,413 (22.0 %)
   * - Setup, hold at sign-off
     - +8.1 ps, +3.7 ps
     - +8.1 ps, +3.7 ps
   * - IR drop VDD, VSS
     - 0.391 %, 0.328 %
     - 0.391 %, 0.328 %
   * - Power at the virus
     - 15.00 mW
     - 14.95 mW
