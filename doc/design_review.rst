=============
Design review
=============

Before design work the plan was read against the requirements alone.
Concrete cases were worked through it, and each fault that a case could show
was written down with that case. The plan was then fixed, and this table
keeps the result. Rows R1 to R10 come from that review and
rows S1 to S5 from a second reading of the plan against the requirements. Rows
F1 to F7 were found while the specification was written. Rows M1 to M7 are
rules that model checking changed or made exact, row X1 is a change made when
the RTL fixed the op table, and row P1 comes from the placement runs. Every fix
stands in the specification or the interface specification.

A status of closed means that the fix is in the RTL or the rules and that the
runs named pass on it. Model fault cases are the patches that
``make model-faults`` applies, each of which must fail with its expected
message.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 5 8 28 27 10 22

   * - Id
     - Severity
     - Failing case
     - Fix, or reason for none
     - Status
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
     - closed. The scan shift simulation ran at both levels and flushed
       every chain. In CI it runs on the tile's placed netlist, with 8 chains
       of 418 or 419 flops.
     - ``+test=directed`` (dependents sent to empty queues beside their
       producer's wake), ``+test=reset`` (credits counted), message model
       fault ``load_messages_no_wake_copy``, scan shift simulation
   * - R2
     - serious
     - Rename saw only the eight ALU wakes. A consumer of a load that had hit,
       presented 20 cycles later, arrived not ready and waited forever. A
       consumer of a speculative op could be neither released nor held
       correctly.
     - ``disp_wake_*`` carries all eleven wakes with a speculative bit, and
       ``disp_done_*`` the write-backs and load hits. Rename keeps three tag
       states from them.
     - closed
     - message model, fault ``load_messages_speculative_ready``,
       ``+test=random`` (late consumers of hit, missed and speculative
       producers)
   * - R3
     - serious
     - Late consumers relied on a register file that writes through, and on a
       load path into the register file that the requirements do not give. A
       consumer picked in P+3 of its producer read the old value.
     - No write-through is assumed, and a source is held out of pick at
       count 2. The load unit's write, readable from W+3, is a requirement on
       the neighbours. The bench's register file model keeps exactly to both
       timings.
     - closed
     - ``+test=directed`` (a consumer that loses the pick at counts 0 and 1),
       pipeline model fault ``issue_pipeline_hole_pick``
   * - R4
     - serious
     - A wake caught through the registered wake copy escaped a kill in the
       same cycle. The entry was written with an empty mask and read the old
       value of a killed op's tag.
     - The kill acts on the wake copy and on an entry written in the kill
       cycle. The plan also gave the mask a fourth age for the copy, which M1
       replaced.
     - closed
     - pipeline model fault ``issue_pipeline_copy_escapes_kill``,
       ``+test=directed`` (dispatches around the kill cycle),
       ``+test=miss_storm``
   * - R5
     - serious
     - With the top fed from one point per bump, the drop was about 3.1% at
       the virus power against a share of 1.6%, while the tile needed under
       0.2% of its 0.8%.
     - Sources are the points where M9 straps pass under each 20 um bump pad.
       The split is now 0.5% for the tile and 1.9% for the top at the virus
       power.
     - closed. Sign-off's IR drop passes at both levels in run 43: the
       tile drops 0.391% on VDD and 0.328% on VSS against 0.5%, and the top,
       fed at 192 points under 32 bumps, 1.336% and 1.481% against 1.9%.
       Both levels together at 1.25 times the virus power drop 2.158% and
       2.261% against 3% (``make ir-total``). With the local straps of
       run 45 the tile drops 0.231% and 0.190%, the top 1.313% and 1.490%,
       and both levels at 1.25 times 1.931% and 2.100% (``make ir-total``).
     - sign-off IR drop at both levels, per-rail IR maps
   * - R6
     - minor
     - Add with carry and subtract with borrow needed three inputs, and a uop
       has two sources.
     - They take the first source and the C flag of the second.
     - closed
     - reference model, ``+test=random``, ``+test=directed`` (carry chains
       across the pipes)
   * - R7
     - minor
     - A configuration packet in the first cycle after ``rst_n`` rose was
       dropped by the synchronized reset.
     - No transfer may be presented before the cycle of the first credit.
     - closed
     - ``+test=reset`` (a packet in the cycle of the first credit and uops in
       the next)
   * - R8
     - minor
     - A zero flag taken from the selected result added about 145 ps, and the
       result loop missed by 29 ps in LVT. The loop budgets left out clock
       OCV.
     - Flags are formed in each unit before the result select. The budgets
       include 40 ps of clock OCV, and SLVT is planned for the crossbar and
       ALU.
     - closed. Flat timing of both levels on sign-off's parasitics passes
       in ``func`` and ``shift`` at SS and FF in run 43: +20.8 ps between
       registers at func SS, the worst wake loop +23.2 ps and the worst
       result loop +30.9 ps, hold +7.1 ps at FF.
     - flat timing of both levels in ``func`` and ``shift`` at SS and FF
   * - R9
     - minor
     - The tile size cannot set the 2:1 ratio, which depends only on the
       strips.
     - The strips are fixed at 20 um west, 10 um north and 6 um south.
     - closed. The top's floorplan check passes on the routed top of run 46:
       379.944 by 190.620 um, ratio 1.993.
     - top floorplan check on the routed top (``make
       kudus_exu-check-floorplan``, in ``make signoff``: outline ratio, tile
       rows, channels, pin edges, routing layers)
   * - R10
     - minor
     - The locked cell limits (46,000 and 26,000) let synthesis reach three
       times the estimate.
     - Not changed. The limit is a ceiling against synthesis settings. The
       size is met by setting ``QUEUE_DEPTH`` after the first synthesis, and
       placed instances are reported against the estimate.
     - closed. At depth 20 the tile placed 23,672 instances (2.9% over), so
       ``QUEUE_DEPTH`` was set to 19, which placed 23,129 instances (0.6%
       over, run 12). The routed top has 14,281 cells (run 11).
     - size script, placement of the tile at depths 20 and 19, routed top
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
     - closed
     - message model fault ``load_messages_early_timeout``,
       ``+test=directed`` (consumer of a missed load),
       ``+test=miss_storm``
   * - S2
     - serious
     - Nothing said whether a squashed op completes. A squashed op could wake
       and write a tag that rename had already given to a new op, or wait
       forever for a squashed load that the load unit dropped, holding its
       entry.
     - Every dispatched op runs to completion. Rename keeps a squashed op's
       destination tag until its done report, and the load unit wakes and
       completes squashed loads.
     - closed
     - message model, ``+test=random``
   * - S3
     - serious
     - After ``rst_n`` fell, the tiles ran on for a few cycles and still
       returned credits. Rename could count one as the first credit after
       reset, or keep two old credits, and later overfill a queue. A short
       reset pulse did the same.
     - ``rst_n`` stays low for at least 8 cycles, rename ignores credits while
       it is low, and the first credit after it rises is the first that
       counts.
     - closed
     - ``+test=reset`` (mid-traffic reset at the minimum low time and at 12
       cycles), four-state reset test
   * - S4
     - serious
     - The plan did not say what disabling a queue does to ops already in it.
       If it stopped the picker, a waiting op and its dependents in other
       queues would never issue. If it cleared the queue, results and credits
       would be lost.
     - Disable forbids only new uops. Ops already in the queue are picked,
       killed and replayed as usual, and their credits return.
     - closed
     - ``+test=modes``, ``+test=directed`` (disable with a waiting op and its
       dependent in another queue)
   * - S5
     - serious
     - An add with carry on a load result could see C = 1 from the register's
       previous ALU value when picked in W+2 and C = 0 from the load return
       when picked in W+1, so one op gave two results.
     - The flags of every load result are 0000. The crossbar's load inputs
       carry zero flags, and the register file clears the flags on each load
       write.
     - closed
     - ``+test=directed`` (add with carry and subtract with borrow on a load
       result over a register holding C = 1), reference model
   * - F1
     - serious
     - In a chain of ALU ops behind a load, the op picked in W+3 wakes its
       consumer in W+4, the kill cycle. The plan applied the kill to the wake
       copy and to entries being written, but not to a live wake of the kill
       cycle. The consumer would execute from a cancelled result and write it
       back.
     - A wake that carries the missing load wakes nothing in the kill cycle,
       and every op in flight with the load in its mask is cancelled.
     - closed, confirmed by the pipeline model
     - pipeline model fault ``issue_pipeline_live_wake_in_kill_cycle``,
       ``+test=directed`` (dispatches around the kill cycle),
       ``+test=miss_storm``
   * - F2
     - serious
     - A kill and the release of the same entry fall in one cycle when an op
       picked in W+1 reaches P+3 in W+4. Releasing it would lose the op and
       return its credit while it still had to replay.
     - The kill wins. The entry goes back to waiting and no credit is
       returned.
     - closed, confirmed by the pipeline model
     - pipeline model fault ``issue_pipeline_free_two_after_pick`` and its
       cover of a killed entry after pick, ``+test=miss_storm``
   * - F3
     - serious
     - A load wake presented just after reset, while the tiles were still in
       reset, was not reported on ``disp_wake_*``. The tag stayed "not
       broadcast" in rename, and its consumers waited forever.
     - The first credit marks the end of reset at every port. The load unit
       presents no wake before it.
     - closed
     - ``+test=reset``
   * - F4
     - minor
     - Valid outputs were to be 0 during reset, but the synchronizer and the
       reset stage let the tiles run for some cycles after ``rst_n`` falls,
       so a check on the low ``rst_n`` alone fails.
     - The RTL fixed the cycles. Counting from R, the first cycle at whose end
       ``rst_n`` is sampled low, ops may still complete up to R+3 and every
       valid output is 0 from R+4 until the first credit. The first credit
       comes in H+4, where H is the first cycle at whose end ``rst_n`` is
       sampled high.
     - closed, with the earlier R+5 and 8-cycle bounds made exact
     - four-state reset test, ``+test=reset``
   * - F5
     - minor
     - The plan did not say which sources an op waits for. A ``MOV`` whose
       unused source 1 was presented not ready would wait for a wake that
       never comes.
     - Every op waits for both sources (source 2 only without the immediate),
       and rename presents an unused source as ready.
     - closed
     - ``+test=random``, reference model
   * - F6
     - minor
     - The plan did not say from which pick a change of in-order pick holds,
       so a bench that checks the pick order around the change could not
       judge it.
     - Picks up to D+1 follow the old setting and picks from D+2 the new one,
       as the RTL writes the mode registers at the end of D+1.
     - closed. The earlier rule left D+2 open.
     - ``+test=modes``
   * - F7
     - minor
     - The plan gave no outcome for a uop presented without a credit.
     - The uop is written if its queue has a free entry, and its later release
       returns a credit that rename never spent. A uop that finds no free
       entry is dropped with no credit. The earlier rule, which discarded
       every such uop, did not hold for a queue with free entries.
     - closed, restated from the RTL
     - ``+test=credits``
   * - M1
     - minor
     - The plan gave the mask a fourth age for the registered wake copy,
       twelve bits in all.
     - Every stored mask is kept aged to the cycle in which it is read, the
       wake copy included, so three ports by three ages (nine bits) cover the
       shadow. The kill matches age 3 in W+4 (bit k = 2 in the RTL).
     - closed
     - pipeline model faults ``issue_pipeline_copy_escapes_kill`` and
       ``issue_pipeline_copy_keeps_killed_wake``
   * - M2
     - serious
     - B depends on a missing load and C on B. With the kill left out of the
       pick, C, caught live from B's wake in W+3, was picked in W+4 and read an
       RS2 that never held B. With a wake killed in its own broadcast cycle
       loaded into the copy, C was written from the copy with B ready and read
       B's tag before B wrote it.
     - The kill acts in W+4 on the pick as well (a source killed in that cycle
       is not ready), and a wake killed in its broadcast cycle is not loaded
       into the copy. The full list is in the specification, section Kill.
     - closed
     - pipeline model faults ``issue_pipeline_pick_in_kill_cycle`` and
       ``issue_pipeline_copy_keeps_killed_wake``, ``+test=directed``,
       ``+test=miss_storm``
   * - M3
     - serious
     - An entry whose op carried a load bit was released two cycles after pick,
       one cycle before the kill of W+4 could still reach it.
     - The op's mask at pick is the union of its sources' masks less the bit
       that resolves in that cycle. The entry is released at the end of P+1
       when that mask is empty and at the end of P+3 otherwise. The plan's
       release at pick became the end of P+1, with the credit pulse in P+2.
     - closed
     - pipeline model fault ``issue_pipeline_free_two_after_pick``,
       ``+test=credits``
   * - M4
     - serious
     - An op picked in W+3 from a missing load woke its tag in W+4 with the
       speculative bit clear, because its only bit resolved in that cycle.
       Rename marked the tag ready, and a consumer presented ready read a
       register that the cancelled op never wrote.
     - The speculative bit includes the bit that resolves in the wake's cycle.
       The wake of an op cancelled in that cycle is still reported, with spec
       1, and no done report follows.
     - closed
     - pipeline model fault ``issue_pipeline_spec_bit_without_age3``,
       ``+test=directed``
   * - M5
     - serious
     - Rename timed a speculative load tag out one cycle early, in W+2, and
       presented a consumer not ready in W+3. The done report came in W+3 and
       the consumer waited forever.
     - The due cycles are exact: W+3 for a load wake and P+4 for an ALU wake.
       A done report in the due cycle wins. A late timeout only delays.
     - closed
     - message model fault ``load_messages_early_timeout``, ``+test=random``
   * - M6
     - minor
     - An in-order queue picked a younger ready entry while an older entry
       still waited for its load.
     - The oldest waiting entry is valid, not picked and not in its read
       cycle. Entries picked and waiting for their release are left out, so
       they do not block the queue.
     - closed
     - pipeline model fault ``issue_pipeline_in_order_bypass``,
       ``+test=modes``
   * - M7
     - minor
     - The plan did not say what a kill leaves of an entry's other state. A
       killed entry that lost its age order or the producer of its other
       source would replay out of order or read a wrong operand.
     - A killed entry keeps its place in the age order, and its unaffected
       source keeps its producer, count and mask.
     - closed
     - pipeline model (age order invariant, cover of a killed entry after
       pick), ``+test=miss_storm``
   * - X1
     - minor
     - The plan sized both crossbars at 68 bits (data and NZCV) before the op
       table fixed which flags are read. No op reads the flags of operand a or
       the N, Z and V flags of operand b.
     - Operand a's crossbar carries 64 bits and operand b's 65 (data and C).
       The unread flag inputs of ``rf_rd_flags`` and ``res_in_flags`` are
       stated in the interface specification.
     - closed
     - reference model, ``+test=random``, ``+test=directed`` (carry chains,
       load flags)
   * - P1
     - serious
     - The first placement of the top used a tile abstract of 75.006 by
       74.520 um, while the tile's first placement has an 82.08 um die. Its
       outline (355.806 by 177.660 um), channels, bumps and cell count do not
       describe the design as built.
     - Place the top again with the tile's own abstract.
     - closed. Placed and routed on the 81.00 um tile, the top measures
       379.944 by 190.620 um with channels of 11.880 um (top floorplan
       check, run 46) and 32 bumps (run 11).
     - placement runs of the top, top floorplan check on the routed top

Checked and found sound by the reviewers: the bypass timing for consumers picked
in P+1 and P+2, credit counting with two frees in one cycle, in-order pick
switched on mid-traffic, clocks and port budgets by mode in the locked limits,
routing layers, east-west and M7 track demand, inner-edge pin capacity on M3 and
M5, and the port paths in LVT.
