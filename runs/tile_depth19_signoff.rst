Tile: depth 19 and sign-off
===========================

The queue depth was set to 19 from the first placement, and the grant
register that reads the wake was split in two, because sign-off had found
``output_setup/func/SS`` 6.2 ps short from ``u_iq.wake_grant_q[1]`` to
``wake_out_mask[2]``. The tile was rebuilt from synthesis.

================================  ==========  ==========
Figure                            Run 7       Run 12
================================  ==========  ==========
queue depth                       20          19
cells after synthesis             20,494      19,896
instances after placement         24,217      23,129
setup WNS at SS (flow)            -23.0 ps    -13.5 ps
setup at sign-off                 -6.2 ps     met
hold at FF (flow)                 4.8 ps      6.4 ps
SLVT share                        25.9%       28.6%
================================  ==========  ==========

The first whole sign-off of this database (run 12) passed placement, grid,
size, crossings, equivalence, the RTL comparison, parasitics, electrical,
slack, corners, clocks, sdc, constraints, exceptions, routing, DRC, LVS,
coverage and power. It failed:

- ``bench``: the ``modes`` run reported a wrong ALU result. A constant source
  made live by the bench retired the live tag that the same uop had already
  taken as its other source, and the tag was reallocated to a load. The bench
  was fixed; the design was not changed.
- ``mutants``: not run, because of the failing bench run.
- ``gatesim``: 2 of 20 items. The bench and its model left variables without
  start values, and gate-level runs fill those at random. Every variable now
  has one.
- ``structure``: 32 unread inputs (queue field, opcode bit 4, unread flags),
  now listed with their reasons.
- ``ir``::

    fail drop/VDD: 0.55643 % (at most 0.5), 3.89 mV at rebuffer2109 (1.269, 52.11)

- ``record``: no recorded figures yet.

The second whole run (run 13, with ``--record``) passed bench (10 runs),
gatesim (20 of 20), mutants, coverage, structure and the rest, and failed IR
drop with the same 0.556% on VDD. The hot spot lies at the west edge, 1.3 um
into the core, where the nearest M5 strap is 5.4 um away and every M6 pin is
on the far side of the reserved bands. The next change is a denser M5 strap
pitch or a strap along the west edge; it is not made yet, so the item stands
in the open list.
