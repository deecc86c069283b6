Tile: first routed database and sign-off
========================================

The tile was taken from placement through the clock tree, routing, an ECO
stage and fill to GDS, and run through sign-off whole.

The first routed tile (RTL of 06:45) missed setup by 53.5 ps by the flow's
extraction. The worst paths were again the wake loop. The clock tree had
launched the grant register late against the clock gate's branch, so the tree
was rebuilt on M5 with a bound on skew, and repair ran at SS and FF together.
Scan flops were allowed to size up, and the port buffers were kept in LVT
because the default SLVT buffers raised the SLVT share to 34.0%, over the
limit of 32%.

================================  ==========  ==========
Figure                            Run 5       Run 7
================================  ==========  ==========
setup WNS at SS                   -53.5 ps    -23.0 ps
setup TNS at SS                   -1,253 ps   -276 ps
hold at SS / FF                   17.8 / 7.9  12.4 / 4.8
clock insertion at SS             183 ps      159 ps
clock skew at SS                  124 ps      11 ps
SLVT share                                    25.9%
instances (no taps, no fill)                  26,226
================================  ==========  ==========

Sign-off on run 7 with an ECO that put the input port buffers back (run 8)
passed lock, placement, size, design, grid, crossings, electrical,
parasitics, corners, routing, DRC, LVS, bench, coverage, mutants, power and
IR (0.42% on VDD and 0.21% on VSS with the workload run, before the virus
was made the power workload). It failed:

- ``slack``: ``output_setup/func/SS`` -6.2 ps, from
  ``u_iq.wake_grant_q[1]`` to ``wake_out_mask[2]``, four or five gates
  already in SLVT. The RTL forms the wake mask through the entry read mux
  after the grant register; the fix is in the RTL.
- ``equiv`` and ``rtl``: the scan added in layout was not declared. The
  configuration now declares it (``[[inserted]]``).
- ``structure``: 32 unread inputs, among them the queue field and opcode bit
  4 of ``disp_uop`` and the flag bits that no op reads.
- ``gatesim``: 2 of 18 items passed. The runs fail on the synthesized netlist
  from random and all-ones starts, although the netlist is proved equal to
  the RTL from reset, so state without reset leaks into behaviour after
  reset.

The clocks, sdc, constrained and exceptions checks of that run had not
finished when the run was stopped, so they have no verdict from it.
