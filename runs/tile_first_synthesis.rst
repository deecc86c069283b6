Tile: first synthesis and placement
===================================

The first synthesis of ``exu_pipe`` at ``QUEUE_DEPTH`` 20, at the slow corner
with LVT, RVT and SLVT cells and registers kept apart, gave 20,436 cells and
3,445 registers in 2,850 um2. Trial syntheses of the same RTL at other depths
cost about 690 cells an entry (16,830 at 14, 23,332 at 24, 26,466 at 28).

Placement on an 81.00 um core (82.08 um die) with the scan flops swapped in
gave 23,672 instances at 50.4% utilization, against the estimate of 23,000
instances.

Depth 20 placed 2.9% over the estimate, so ``QUEUE_DEPTH`` is set to 19. At
the placement's ratio of 1.16 placed instances for each synthesized cell, the
690 cells of an entry are about 800 placed instances, and depth 19 is expected
at about 22,900, the nearest of the allowed depths to the estimate. Every
figure in this record was taken at depth 20.

Placed timing at SS with 5% derates and the scan flops in, before any clock
tree::

  wns max -31.69
  tns max -630.48
  worst slack min 12.35

Every failing endpoint was on the wake loop, ending at ``wake_out_tag`` or
``wake_out_mask`` from the grant register or the picked entry's mask. The
result loop was within 8 ps. A trial global route found no overflow, the
equivalence proof of the stitched netlist passed in 9 s, and the early
sign-off passed lock, taps, exceptions, constrained and sdc.

================================  ===========
Figure                            Value
================================  ===========
cells after synthesis             20,436
instances after placement         23,672
utilization                       50.4%
SLVT / LVT / RVT share            9.8 / 30.8 / 59.3%
setup WNS at placement            -31.7 ps
scan chains                       8 of 430 or 431 flops
================================  ===========

Not checked at this stage: clock tree, hold at FF, routing.
