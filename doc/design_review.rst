=============
Design review
=============

The plan was reviewed before design work by readers who had only the
requirements and the plan. They worked concrete cases through it and reported
the faults that they could show, each with its failing case. The plan was then
fixed, and this table keeps the result. Rows R1 to R10 come from that review and
rows S1 to S5 from a second reading of the plan against the requirements. Rows
F1 to F7 were found while the specification was written. Every fix stands in
the specification or the interface specification.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 5 9 32 30 24

   * - Id
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - R1
     - serious
     - The pipe clock was gated while its queue was empty. A uop arriving at
       an empty queue missed the registered copy of the last cycle's wakes and
       waited forever. After reset the credit counter could not return credits,
       and in shift the gated flops did not shift.
     - Queue control, dispatch write, the wake copy, valid bits and the credit
       counter run on the free clock. Only wide data registers are gated, by
       the valid of the op that loads them, and every gate's test enable is
       ``scan_en``.
     - ``+test=directed`` (a dependent dispatched into an empty queue one cycle
       after its producer's wake), ``+test=reset`` (credits counted), scan
       shift simulation
   * - R2
     - serious
     - Rename saw only the eight ALU wakes. A consumer of a load that had hit,
       presented 20 cycles later, arrived not ready and waited forever. A
       consumer of a speculative op could be neither released nor held
       correctly.
     - ``disp_wake_*`` carries all eleven wakes with a speculative bit, and
       ``disp_done_*`` the write-backs and load hits. Rename keeps three tag
       states from them.
     - message model, ``+test=random`` (late consumers of hit, missed and
       speculative producers)
   * - R3
     - serious
     - Late consumers relied on a register file that writes through, and on a
       load path into the register file that the requirements do not give. A
       consumer picked in P+3 of its producer read the old value.
     - No write-through is assumed, and a source is held out of pick in the
       hole cycle. The load unit's write, readable from W+3, is a requirement
       on the neighbours. The bench's register file model keeps exactly to
       both timings.
     - ``+test=directed`` (a consumer that loses the pick in K and K+1),
       pipeline model
   * - R4
     - serious
     - A wake caught through the registered wake copy escaped a kill in the
       same cycle. The entry was written with an empty mask and read the old
       value of a killed op's tag.
     - The kill acts on the wake copy and on an entry written in the kill
       cycle, and the mask has a fourth age for the copy.
     - pipeline model (dispatch in the kill cycle), ``+test=miss_storm``
   * - R5
     - serious
     - With the top fed from one point per bump, the drop was about 3.1% at
       the virus power against a share of 1.6%, while the tile needed under
       0.2% of its 0.8%.
     - Sources are the points where M9 straps pass under each 20 um bump pad.
       The split is now 0.5% for the tile and 1.9% for the top at the virus
       power.
     - sign-off IR drop at both levels, per-rail IR maps
   * - R6
     - minor
     - Add with carry and subtract with borrow needed three inputs, and a uop
       has two sources.
     - They take the first source and the C flag of the second.
     - reference model, ``+test=random`` (chained carries)
   * - R7
     - minor
     - A configuration packet in the first cycle after ``rst_n`` rose was
       dropped by the synchronized reset.
     - No transfer may be presented before the cycle of the first credit.
     - ``+test=reset`` (a packet and a uop in the first cycles allowed)
   * - R8
     - minor
     - A zero flag taken from the selected result added about 145 ps, and the
       result loop missed by 29 ps in LVT. The loop budgets left out clock
       OCV.
     - Flags are formed in each unit before the result select. The budgets
       include 40 ps of clock OCV, and SLVT is planned for the crossbar and
       ALU.
     - placed timing of the result loop at SS, flat across two tiles
   * - R9
     - minor
     - The tile size cannot set the 2:1 ratio, which depends only on the
       strips.
     - The strips are fixed at 20 um west, 10 um north and 6 um south.
     - floorplan target script (outline ratio)
   * - R10
     - minor
     - The locked cell limits (46,000 and 26,000) let synthesis reach three
       times the estimate.
     - Not changed. The limit is a ceiling against synthesis settings. The
       size is met by setting ``QUEUE_DEPTH`` after the first synthesis, and
       placed instances are reported against the estimate.
     - size script, runs/ record of the first synthesis
   * - S1
     - serious
     - A load misses after rename has seen its speculative wake. Nothing
       returns the tag to "not broadcast", so a consumer arriving after the
       miss is held in rename until the refill. In-order dispatch then stalls
       every pipe, and with younger ops passing, the consumer's queue can fill
       with its dependents and hang the core.
     - Rename returns a speculative tag to "not broadcast" when no done report
       arrives on its due cycle (W+3 for a load wake, P+4 for an ALU wake). A
       newer wake restarts the count.
     - message model, ``+test=miss_storm`` (consumers presented after a miss)
   * - S2
     - serious
     - Nothing said whether a squashed op completes. A squashed op could wake
       and write a tag that rename had already given to a new op, or wait
       forever for a squashed load that the load unit dropped, holding its
       entry.
     - Every dispatched op runs to completion. Rename keeps a squashed op's
       destination tag until its done report, and the load unit wakes and
       completes squashed loads.
     - message model, ``+test=random`` (squashed ops in the rename model)
   * - S3
     - serious
     - After ``rst_n`` fell, the tiles ran on for about three cycles and still
       returned credits. Rename could count one as the first credit after
       reset, or keep two old credits, and later overfill a queue. A short
       reset pulse did the same.
     - ``rst_n`` stays low for at least 8 cycles, rename ignores credits while
       it is low, and the first credit after it rises is the first that
       counts.
     - ``+test=reset`` (mid-traffic reset at the minimum low time)
   * - S4
     - serious
     - The plan did not say what disabling a queue does to ops already in it.
       If it stopped the picker, a waiting op and its dependents in other
       queues would never issue. If it cleared the queue, results and credits
       would be lost.
     - Disable forbids only new uops. Ops already in the queue are picked,
       killed and replayed as usual, and their credits return.
     - ``+test=modes`` (disable with a waiting op and its dependent in another
       queue)
   * - S5
     - serious
     - An add with carry on a load result could see C = 1 from the register's
       previous ALU value when picked in W+2 and C = 0 from the load return
       when picked in W+1, so one op gave two results.
     - The flags of every load result are 0000. The crossbar's load inputs
       carry zero flags, and the register file clears the flags on each load
       write.
     - ``+test=directed`` (an add with carry on a load result picked in W+1
       and in W+2, over a register holding C = 1), reference model
   * - F1
     - serious
     - In a chain of ALU ops behind a load, the op picked in W+3 wakes its
       consumer in W+4, the kill cycle. The plan applied the kill to the wake
       copy and to entries being written, but not to a live wake of the kill
       cycle. The consumer, picked in W+4 after the mask bit of the load had
       aged out, would execute from a cancelled result and write it back.
     - A wake that carries the missing load wakes nothing in the kill cycle,
       and every op in flight with the load in its mask is cancelled.
     - pipeline model, ``+test=miss_storm`` (chains of four ALU ops behind a
       missing load)
   * - F2
     - serious
     - A kill and the free of the same entry fall in one cycle when an op
       picked in W+1 reaches P+3 in W+4. Freeing it as the plan wrote would
       lose the op and return its credit while it still had to replay.
     - The kill wins. The entry goes back to waiting and no credit is
       returned.
     - pipeline model, ``+test=miss_storm``
   * - F3
     - serious
     - A load wake presented just after reset, while the tiles were still in
       reset, was not reported on ``disp_wake_*``. The tag stayed "not
       broadcast" in rename, and its consumers waited forever.
     - The first credit marks the end of reset at every port. The load unit
       presents no wake before it.
     - ``+test=reset`` (a load wake in the first cycle allowed)
   * - F4
     - minor
     - Valid outputs were to be 0 during reset, but the synchronizer and the
       reset stage let the tiles run for about three cycles after ``rst_n``
       falls, so a check on the low ``rst_n`` alone fails.
     - Ops may still complete up to R+4. Every valid output is 0 from R+5
       until the first credit, and the first credit comes within 8 cycles of
       ``rst_n`` rising.
     - ``+test=reset``, four-state reset simulation
   * - F5
     - minor
     - The plan did not say which sources an op waits for. A ``MOV`` whose
       unused source 1 was presented not ready would wait for a wake that
       never comes.
     - Every op waits for both sources (source 2 only without the immediate),
       and rename presents an unused source as ready.
     - ``+test=random``, reference model
   * - F6
     - minor
     - The plan did not say from which pick a change of in-order pick holds,
       so a bench that checks the pick order around the change could not
       judge it.
     - Picks up to D+1 follow the old setting and picks from D+3 the new one.
       A pick in D+2 may follow either.
     - ``+test=modes``
   * - F7
     - minor
     - The plan gave no outcome for a uop presented without a credit, which
       can only meet a full queue.
     - The uop is discarded and no credit is returned for it.
     - ``+test=credits``
