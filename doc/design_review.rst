==========================
Chibaite-LSE design review
==========================

Each row is a fault in the design that a concrete case showed, with its fix
and the test or run that covers it. No requirement was eased for any of them.
R1 to R11 come from the review of the specification before design work, by
reviewers who had no part in it and had only the requirements and the
specification, and S1 to S6 from the same review of the revised
specification. M1 to M3 are the findings of the protocol models
(specification, Protocol model checks) that were not already in the table,
each with the counterexample the model gave. L1 was found by reading the TAP
against IEEE 1149.1 after the RTL was written, and L2 by the first routed top
(run T4), where it changed the plan's floorplan. C1 to C10 were found in the
closing runs P8 and T8 and their mutant, power, IR and flat timing reports,
and are covered by runs P9 and T9. C11 was found by the testbench on the
routed netlists of the hand-off set. F1 to F4 were found by reading release
1.0: F1 its timing exceptions, against the rule that a false path inside one
clock needs a proof or a testbench assertion, F2 its release run's own
checks, F3 its spare cells and F4 its hand-off views. G1 to G5 are the
findings of the review of revision 1.2's plan, a new base layout of both
levels for less power and fewer placed cells. H1 to H6 were found by reading
revision 1.2 at commit 78d5df3 against the requirements, the specification and
IEEE 1149.1, and are mended at the release run R2.

Testbench runs are named by their ``test`` plusarg. Their results and
figures come from the bench check of the whole sign-off runs P9 and T9
(commit 1f74ad1), in which all eleven runs pass. Flow runs are named as in
the run table.

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 23 22 16

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - R1
     - At a 1,000-cycle latency a two-read key holds its reorder slot about
       2,040 cycles, and 512 slots at one key every four cycles cover 2,048,
       so only 8 cycles are spare. With one key in 64 taking an overflow hop,
       in-order release holds the later slots and the rate falls to about 72 to
       75% of one bucket every two cycles.
     - high
     - The engine's own cycles per key are budgeted at 48 at most. The sustained
       workload is two-read traversals at a 1,000-cycle latency, and the rate
       against the overflow fraction is given in the interface specification.
     - ``test=workload`` with the figures ``buckets_per_kcycle`` (sign-off goal
       ``bench_buckets_per_kcycle``) and ``engine_cycles_per_key``.
       ``test=mixed`` with ``mixed_buckets_per_kcycle``. Run record B2 for the
       per-key cycle count.
     - pass. 500 buckets per 1,000 cycles (goal 500), 34 own cycles per key
       (budget 48), 372 with one key in 64 taking a hop (estimate 379). Run
       record B2 found that the rate holds up to a latency of 1,003 cycles.
   * - R2
     - The 64-bit result word had no room for an outcome, so a hit with result
       0, a miss and a hop-limit error looked the same.
     - medium
     - ``res_data`` is {outcome[1:0], result[61:0]}, and records hold a 62-bit
       result.
     - ``test=directed``: a hit with result 0, a hit with every result bit set,
       misses and hop-limit errors, each result checked against the reference
       model.
     - pass, 239 keys
   * - R3
     - On a false signature match the next-address field already held the
       record pointer, so the first-bucket address was lost, and a restart
       needed the hash and the reduction again (15 to 16 cycles, over the
       14-cycle limit).
     - high
     - The context store row is {key, first-bucket line}. The signature is
       recomputed from the key in the compare pipeline, a restart is a pointer
       load, and the candidates tried are counted along the chain.
     - ``test=directed``: forced signature collisions, up to five in one bucket
       and in every partition, with the figure ``restart_to_req_cycles``.
     - pass, restart in 10 cycles (limit 14)
   * - R4
     - The response bus ran west to one mid register and back east, crossing the
       ``u_part2``/``u_part3`` cut twice, about 1,200 signals there instead of
       930.
     - medium
     - The port register feeds two mid registers, so the bus runs west once.
       The strip is sized at 60% of the M4 and M6 tracks, 42.5 um needed clear
       of macros and 67.8 um given (run S1); across the upright reorder macros
       (finding L2) the cut keeps 987 tracks for 930 signals.
     - Top global route without overflow, with its congestion map in a run
       record.
     - pass. Runs T3 to T8 routed the top with no overflow, and T9 left none
       of the 105 edges over capacity at global route (run table). Run
       record P6 to P8 and T5 to T8 gives T7's congestion: 251 gcell edges
       over the adjusted capacity, all with free tracks, around the counter
       unit, and no router marker after detailed routing.
   * - R5
     - The TAP was reset through a ``tck`` synchronizer. With ``tck`` stopped at
       power-up the TAP and the MBIST enable kept random values, and after
       release the first two TMS edges were lost.
     - high
     - The TAP controller and registers are asynchronous-reset flops cleared by
       ``trst_n`` and are not scanned. ``trst_n`` is listed as a crossing with
       its reason.
     - ``test=mbist`` and ``test=resets``: ``trst_n`` with ``tck`` stopped, then
       IR and DR scans from the first ``tck`` edge. The four-state check of
       control outputs after reset (``make own-check-control-x``).
     - pass, both bench runs. The four-state check passes on the routed
       netlists of P8 and T8 and of P9 and T9 (1,391 cycles, no unknown
       control output).
   * - R6
     - The MBIST multiplexer select came from a ``tck`` register with no
       interlock. Switching it under traffic corrupted traversals in flight, and
       ``rst_n`` during MBIST released keys into macros still held by MBIST.
     - high
     - The start level is synchronized into ``clk``, the controller drains the
       engine before switching, the select is a ``clk`` register cleared by
       ``rst_n``, and the engine is cleared after MBIST ends or aborts.
     - ``test=mbist``: MBIST during traffic to its end, abort by ``trst_n`` in
       the drain, abort by ``rst_n`` in the test, a whole MBIST on an idle
       engine, each followed by traffic checked against the model.
     - pass. The idle MBIST is active for about 1,554 cycles, against the
       1,500 to 1,700 that the bench allows for a test of 6 x 128 x 2 =
       1,536 cycles measured by register polls.
   * - R7
     - ``rst_n`` resets the configuration, yet ``key_ready`` rose in the first
       cycle after reset, so keys were reduced with the reset table size (and
       during the reciprocal computation) and came back as valid wrong results.
     - high
     - ``CTRL.enable`` resets to 0 and gates key acceptance, and dispatch is held
       while the reciprocal is computed. The RTL also loads the table after
       every reset and holds dispatch until it is ready.
     - ``test=resets``: each reset alone in mid-traffic, with a key and a
       register access in the first cycle after each. Every run checks that
       no key is taken after a reset until ``CTRL.enable`` is written.
     - pass
   * - R8
     - The latency table was one cycle short. The signature lives in the context
       store, whose read follows the tag, so the path is 12 cycles, not 11.
     - high
     - The table counted 12 cycles with the context store read. The RTL starts
       the compare job and the store read with beat 0, and takes 10 cycles,
       four under the limit.
     - ``test=workload`` and ``test=directed``: ``rsp_to_req_cycles`` and
       ``restart_to_req_cycles``, and the 14-cycle limit on every directed
       walk.
     - pass, 10 cycles on both paths (limit 14)
   * - R9
     - With each bump a single source point, the kit's measured 2.7% at
       1.6 W/mm2 scales to about 2.5% here, over the share the top then had.
       The 32 macros alone are about 1 W/mm2.
     - high
     - Bumps are given as points over their pad footprint on M9, the strap pitch
       over the macro band is set from an IR run at floorplan, and the split is
       2.0% at the top and 0.4% in a partition.
     - An IR run of the top grid at floorplan. Sign-off IR at both levels and
       the scan-shift IR script.
     - pass. The floorplan run, on an assumed partition power and so an
       estimate, gave 1.26% VDD and 0.85% VSS with straps every 5.4 um and
       2.71% at 10.8 um, which set the pitch. Sign-off's IR check, fed from
       the bumps, gives 1.707% and 1.798% at the top (T9) and 0.306% and
       0.290% in the partition (P9). Scan shift drops 0.40% and 0.67% at the
       top and 0.16% and 0.14% in the partition (own check on P9 and T9).
   * - R10
     - The pass-through register at mid-width fell over the macro row, where 544
       vertical wires would take all of M5 over three macros or crowd the
       response buffer's pin channel.
     - medium
     - The bus and its register lie in a band just south of the macro row, and
       the pin channel widths are derived.
     - Partition global route without overflow. The floorplan check
       (``make check-floorplan-lse_partition``, pin sides and keep-outs).
     - pass. Runs P4 to P8 routed the partition with no overflow, and P9 left
       none of the 89 edges over capacity at global route (run table). The
       floorplan check passes on P9 and T9 (10 checks at the partition, 13
       at the top).
   * - R11
     - The partition estimate left about 2,900 cells for everything but the
       multipliers, context reads, MBIST multiplexers and hold buffers. A
       partition is nearer 28,000 cells, and the die, outline and strip move
       with it.
     - medium
     - A cell budget per unit is kept, the outline, die and strip are derived
       from it, and ``NUM_CONTEXTS`` is set after the first synthesis.
     - Run S1 (first synthesis): cells per unit, the ``NUM_CONTEXTS`` decision
       and the outline derived from the count.
     - S1: 26,541 cells synthesized, 29,129 placed without taps (P2), an
       estimate resting on typical-only macro timing. ``NUM_CONTEXTS`` kept at
       128 for the rate. Partition 140.6 x 102.1 um, die 602.0 x 172.0 um.
       P9 and T9: 26,335 cells in sign-off's count and 33,168 placed a
       partition, partition 142.2 x 102.1 um, die 608.7 x 173.9 um
       (specification, Sizes and margins).
   * - S1
     - A TABLE_SIZE write under traffic gave keys already in the address
       pipeline a reduction mixing the old and the new size.
     - high
     - Writes to TABLE_BASE, TABLE_SIZE and BANK drain the intake and address
       pipelines, then load the new values and the reciprocal together before
       dispatch resumes.
     - ``test=table``: TABLE_SIZE changed three times under traffic, each
       result checked against the model with the old or the new size.
     - pass
   * - S2
     - An MBIST aborted by ``trst_n`` during its drain, followed by an engine
       clear, let responses still owed by the memory answer new keys.
     - high
     - An abort during the drain cancels it and resumes traffic without a clear.
       The clear happens only after a completed drain.
     - ``test=mbist``: abort by ``trst_n`` in the drain with at least 50 keys in
       flight, later results checked against the model.
     - pass
   * - S3
     - The clear at the end of MBIST also cleared the pass-through stages and
       wiped transfers on the traffic manager's bus.
     - high
     - The engine clear is a separate input (``eng_clear``), and the
       pass-through control registers are reset only by ``rst_n``.
     - Every run checks each pass-through word four cycles after it entered,
       ``test=mbist`` through drain, test and clear.
     - pass
   * - S4
     - A restart after a false signature match kept its hop count and could
       report a hop-limit error for a key that is present.
     - medium
     - The hop limit counts overflow depth from the first bucket. A restart
       clears the hop count and keeps the count of candidates tried.
     - ``test=directed``: a false match in the third overflow bucket and the
       key in the fourth at ``HOP_LIMIT`` 4, checked against the reference
       model.
     - pass
   * - S5
     - MBIST threw away counts still pending in the merge table.
     - medium
     - The drain flushes the merge table and waits until its ADDs are sent.
     - ``test=mbist``: MBIST started under traffic with counts pending, then
       the counter lines in memory checked against the hits.
     - pass
   * - S6
     - Interleaved beats of different buckets could fill a response buffer with
       beat 0s whose beat 1s then got no credit, stopping the port for good.
     - high
     - The memory port rule: beat 0 and beat 1 of a bucket arrive in that order
       with no other beat between them.
     - Assertion in the testbench's memory model, active in all runs. The
       message model with a controller that may interleave beats.
     - pass. The model deadlocks after 1,482 states, as expected, which
       confirms the rule.
   * - M1
     - In the message model, a compare engine that waited for a request-queue
       credit or a result credit kept its buffer slots. With a controller
       holding request credits until its oldest READ was answered, no
       response credit could be granted and the engine hung. The first
       partition RTL let a hit wait this way (run record B1).
     - high
     - The compare engine never waits downstream. Every job frees both slots,
       a hit's result goes to the result sender or into the context store, and
       a traversal that cannot go on parks in its context.
     - The message model with a credit-holding controller, and its planted
       waits for either credit. ``test=backpressure`` with credits withheld
       until responses go out.
     - pass. 2,453,852 states without error, and both planted waits
       deadlock.
   * - M2
     - A response credit granted while a partition's free slots only equalled
       the beats in flight, or without counting the beats in the crossbar, let
       a third beat reach a partition with two slots full.
     - high
     - A credit is granted only while every partition's free slots are strictly
       greater than the credits outstanding. A partition's free count drops as
       a beat reaches the port register, in the cycle in which the beat leaves
       the outstanding count, and a slot counts until its release is
       reported.
     - The message model with the ordinary controller, and its planted grant
       faults. Every run checks the 32-credit bound and every result.
     - pass. 465,674 states without error, and each planted fault is
       reported.
   * - M3
     - In the counter model, a lookup that read the table as it stood before
       the add stage gave two back-to-back hits on a new index the same free
       slot, so one hit was lost, and let a flush evict one entry twice.
     - high
     - The lookup sees the table as the add in progress leaves it: an
       allocation matches with count 1, an increment shows the new count, and
       a saturated or evicted entry no longer matches.
     - The counter model and its planted faults. ``test=counters``: runs of
       hits on one counter back to back, eviction from a full table and a
       flush under traffic. Every run checks the counter totals after a flush.
     - pass. 63,712 states without error, and the lookup without the bypass
       is reported.
   * - L1
     - A TAP reset through ``tms`` (five ``tck`` cycles with ``tms`` high)
       reached Test-Logic-Reset but left the MBIST start level high, so on a
       board without ``trst_n`` a start left high kept the engine held in
       MBIST.
     - medium
     - Test-Logic-Reset clears the MBIST_CTRL start level, whichever way it is
       reached.
     - ``test=mbist``: MBIST started on an idle engine, then five ``tck``
       cycles with ``tms`` high during the test. The bench checks that
       ``STATUS.mbist_active`` falls, the engine is cleared, MBIST_STATUS
       reads 0, no key is taken before configuration, traffic afterwards
       matches the model, and MBIST_CTRL then captures a start level of 0.
     - pass. On a copy of the TAP whose Test-Logic-Reset keeps the start
       level, the same case fails: MBIST runs to done and no key is taken
       after configuration.
   * - L2
     - The plan laid the four reorder macros along the south edge with their
       pins facing north. The macro's 24 nm M4 pins lie 24 nm from the ends of
       its own M4 supply bars and can only be reached along M4. Turned by
       R270, they were reached from M5 between the bar ends: run T4 left 1,082
       router markers, 35 DRC errors and 39 LVS shorts at the four macros.
     - high
     - The macros stand upright in two pairs whose pins face a 7.5 um channel,
       as in the partitions, each moved so that an M5 track lies 4 nm outside
       its pin edge (with the track through the pins' centres, run T5 left
       753 markers at the two macros placed so). The strip's worst cut keeps
       987 tracks for its 930 signals. The floorplan check holds the macros
       upright and paired.
     - Runs T5 to T8 and sign-off's routing, drc and lvs checks on T8. The
       floorplan check's self-test with a turned macro.
     - pass. T8 has no router marker, DRC error or LVS short. The self-test
       fails the turned macro.
   * - C1
     - The workload drove the pass-through control half as a counter, so its
       upper bits hardly switched, against the IR condition's bus toggling
       every cycle. Sign-off's power also averaged the whole run, start-up and
       drain included.
     - medium
     - Every ``tm_in_data`` and ``tm_in_ctrl`` bit toggles each cycle in
       ``test=workload``, and power is taken over its measured window of
       sustained traffic (``sustained_from_ns`` to ``sustained_to_ns``).
     - Sign-off's power check on the top: the activity it reads over the
       window.
     - pass. Every pass-through bit changes 0.9 times per ns (once a cycle),
       and ``key_valid`` and ``mrsp_valid`` stay high over the window.
   * - C2
     - Sign-off's top IR check fed each rail over all 336 of its M9 pin
       shapes, which spreads the supply evenly over the die. The bumps at
       50 um pitch that the specification gives were not its sources, and on
       T8 the drop with them was 2.39% against 2.0%.
     - high
     - The top's configuration takes the bump points as its power sources.
       A second M7 pair over the partitions doubles the landings on
       their M6 pins (specification, Top grid).
     - Sign-off's IR check of the top.
     - pass. T9 drops 1.707% on VDD and 1.798% on VSS from the bumps.
   * - C3
     - The partition dropped 0.389% against 0.4% (P8), at the response-buffer
       register files, whose current ran up to 2.7 um along their own M5
       straps to the nearest M6 pin.
     - medium
     - A second pair of M6 pins over the macro row, halfway between the core's
       (specification, Partition grid).
     - Sign-off's IR check of the partition.
     - pass. P9 drops 0.306% on VDD and 0.290% on VSS.
   * - C4
     - The top's east edge gap, where the ``tm_out`` buffers stand, was fed by
       an M7 strap that the grid generator placed there unasked. A grid
       without it dropped 18% at those buffers.
     - medium
     - Each edge gap gets its own M5 and M7 pairs, placed from the
       partitions' placement and the rows (specification, Edge gaps of the
       top).
     - Sign-off's IR check of the top, read at the ``tm_in`` and ``tm_out``
       buffers.
     - pass. In T9's layout the ``tm_out`` buffers drop 0.432% on VDD and
       0.249% on VSS, the ``tm_in`` buffers 0.156% and 0.181%, with the pairs
       placed by query.
   * - C5
     - Three partition faults were invisible at the top's pins (``tbl_ready``
       cleared late, the engine clear lost, a request credit never used), and
       sign-off's design check refuses a bench that reaches inside the design.
     - medium
     - The interface specification's partition rules are assertions on the
       four partitions' ports in the top RTL, outside synthesis. The
       ``backpressure`` run checks the access engine's round-robin order and
       that a lone partition fills its four request credits.
     - Sign-off's mutant check of the partition. Each assertion seen to fire
       on a planted fault.
     - pass. The partition catches 26 of its general draw of 30 (M1); the
       three faults are caught by ``ready_low_in_load``,
       ``done_after_reset`` and the lone-partition check.
   * - C6
     - With good macros, a March C- that skips rows in its descending
       elements still passes, so the reorder window's MBIST address order was
       unchecked.
     - low
     - ``test=coupling`` arms a coupling fault in the 128 x 64 macro model
       that only the descending elements find, and every 128 x 64 macro must
       fail MBIST. An assertion in the reorder window's sequencer also holds
       each element to its last row in RTL runs.
     - ``test=coupling``, and the top's mutant check.
     - pass. Every 128 x 64 macro fails and no other. With the descending end
       address inverted the reorder macros pass and the run fails; the top's
       mutant check catches that mutant (M2).
   * - C7
     - Nothing checked what the engine does in scan shift, so a clock
       multiplexer that kept ``clk`` on the logic in shift went unseen.
     - low
     - ``test=resets`` enters shift with ``tck`` stopped and both resets
       asserted. ``key_ready`` must hold while ``clk`` runs and move once
       ``tck`` runs with ``scan_in`` toggling.
     - ``test=resets`` on the RTL and in sign-off's gatesim check.
     - pass. A multiplexer with its ``tck`` input stuck at 0 fails it.
   * - C8
     - The key dispatch compares its reserved count with 511. With bit 2 of
       the count inverted the mutant survived every run.
     - none
     - None needed: the count is 10 bits, so the compare is bit 9 alone, and
       the two forms are equal for every count.
     - A proof by SAT of the two compares over all 10-bit counts.
     - pass. The two compares are proved equal, so no input reaches a
       difference.
   * - C9
     - The flat worst setup path (+23.5 ps at SS) ran from the register port
       into the register file through 13 hold buffers, about 350 ps. Shift
       mode's hold repair had padded this crossing, which is false in shift.
     - medium
     - No hold check on the functional crossings between trees in shift
       (specification, Clock trees), and setup repair aims 15 ps above zero.
     - Flat timing and sign-off's slack check on both levels.
     - pass. Flat setup +46.8 ps between registers, and the top's and the
       partition's sign-off +72.1 and +55.7 ps (T9, P9).
   * - C10
     - The flow had no stage to repair what the routed timing still showed,
       and no spare cells for a metal-only change.
     - low
     - An ECO stage between routing and the final stage at each level, and
       spare cell groups on a grid (specification, Spare cells).
     - The ECO stage's report in each run, and sign-off's whole run with the
       spares placed.
     - pass. The stage found nothing to repair in P9 and T9 and repaired
       setup and hold misses in trials; every spare passes P9 and T9.
   * - C11
     - On the routed partition netlist the ``resets`` run failed the
       pass-through rules in all four partitions at the first ``clk`` edge
       after scan shift. The netlist's pass-through registers shift chain
       data, and the rules' guard ended one edge too early, because
       ``disable iff`` reads it after that edge has updated it.
     - low (testbench only)
     - The guard holds for two edges after the shift. The assertion is
       outside synthesis, and the netlists do not change.
     - The testbench on the routed netlists (hand-off), and sign-off's bench
       and mutant runs on the RTL.
     - pass. All 11 runs pass on the routed partition netlist.
   * - F1
     - The three hold exceptions of ``shift`` (register port into the register
       file and back, the TAP's start level into its synchronizer) are false
       paths inside one clock, ``tck`` on three trees, and rested only on the
       argument in their SDC comment. A clock multiplexer select that changed
       while ``tck`` was high, or a register on those trees whose SE did not
       follow ``scan_en``, would let an unchecked hold path load a D pin.
     - medium
     - No change to the design. The top's RTL asserts ``tck_edge_in_shift``
       and ``select_with_tck_low`` outside synthesis (the synthesized netlist
       is the same file before and after). The ``scan`` run takes the design
       through shift and capture in the tester's order. The own check
       ``own-check-shift-exceptions`` reads the exceptions from the shift SDC
       and traces the routed top.
     - ``test=scan`` and every RTL run of the top. The own checks' self-tests:
       the assertion fires when the bench raises ``scan_en`` while ``tck`` is
       high and when the select is ``test_mode`` alone, and the check fails
       with one SE pin tied low, with the select taken from a flop and with
       one select pin fed by ``test_mode`` alone.
     - pass. On release 1.0's routed top both selects are ``test_mode`` AND
       ``scan_en`` of the two ports alone. 334 register file flops, 84
       register port flops and the 2 start synchronizer flops have SE from
       ``scan_en`` through buffers only, the 8 register file clock gates take
       their test enable from the select, and all 428 are clocked through the
       multiplexers (344 ``clk``, 84 ``cfg_clk``). Still argued: the
       tester's order. The integration notes have the tester stop ``clk`` and
       ``cfg_clk`` while it changes ``scan_en``, and the assertion also needs
       ``tck`` low then, which the notes do not yet say. The arrival of
       ``scan_en`` at the SE pins against ``tck`` is timed in ``shift``.
   * - F2
     - One own check failed in release 1.0's release run at its own commit:
       the self-tests, whose read-back test ran the own checks' ``MAKE``
       variable as a program name. It was fixed after the release commit.
     - low
     - No change to the checks for this finding. Revision 1.1's release run
       runs every own check at the release commit, with the patch scripts'
       self-tests and the new partition and shift-exception checks among
       them.
     - ``make release`` at commit 7f72049 (run record E1, P11 and T11).
     - pass. All 15 own checks passed at commit 7f72049.
   * - F4
     - The top's Liberty views hold ``test_mode`` and ``scan_en`` at 0, so
       ``scan_en`` had no arc and ``scan_in`` and ``scan_out`` were timed
       against ``clk`` alone. Chip integration had no timing of the scan ports
       against ``tck`` in shift.
     - medium
     - Shift views of each level at SS and FF (``chibaite_lse_shift_SS.lib``,
       ``_shift_FF.lib``), written by the timer from the hand-off's shift SDC
       without driving cells and derates, with ``test_mode`` at 1 and
       ``scan_en`` free. The top's session reads the partitions by their own
       shift views. The manifest records the design revision, taken from the
       RTL package's ID register value, for every file.
     - The hand-off read-back: each shift view in a trial top at its corner,
       with a timing path from ``scan_in`` and ``scan_en`` and to
       ``scan_out``. The manifest's self-tests with a revision that differs.
     - pass. On the views of T10's layout, 1,325 of 1,389 top pins have arcs,
       each ``scan_in``, ``scan_out`` and ``scan_en`` pin against ``tck``
       (``test_mode`` is held at 1). ``scan_in`` needs up to -190.9 ps of
       setup at SS and 248.0 ps of hold at FF, and ``scan_out`` follows
       ``tck`` by 711.2 to 994.4 ps at SS.
   * - F3
     - Revision 1.1's patch took 24 logic gates and 7 buffers of the top's
       96 spares, all from groups 4 to 8 around the register file and the
       TAP, and used up groups 6 and 7. Within 100 um of the register file
       two NAND2 and one buffer are left, the nearest free NOR2 is 152 um
       away, no group holds a flop, and a 12-bit address compare built from
       the address bits takes 16 to 19 gates. A further late change there, or
       any new register bit, could not be made by metal alone. In the patch
       a spare ``NOR2x1`` and its buffer already take 120 ps over the 106 um
       to ``read_q[2]``, which keeps 55.0 ps of setup slack, and two
       unbuffered LVT ``NOR2x1`` take 286 ps in series on the way to
       ``read_q[1]``.
     - medium
     - No change to revision 1.1, which changes no base. An inventory of the
       spares used and left, by kind, flavour and group, with each buffer
       and what it drives, the distance
       from each top unit to its nearest group and the gate counts of the
       changes the spares cannot make. For the next base the specification
       (Sizes and margins, Spare cells) plans groups with NAND3, NOR3, AOI22
       and OAI22 in both flavours and a spare flop, at a 25 um pitch over the
       top's five middle tiles.
     - The inventory in revision 1.1's run record, read from the patch's
       spare, buffer, connection, wire and timing reports and the routed
       top's DEF, against the final spare report (108 spares, 12 of each
       master). Gate counts from the patch planner's own
       split into INV, NAND2 and NOR2. The plan's areas from the kit's cell
       sizes.
     - built in revision 1.2 (run V2): 37 groups and 672 spare cells at the
       top, 30 of the groups on the 25 um grid over its five middle tiles,
       with 31 scan flops and 6 reset flops on ``tck``, and five groups of 18
       in each partition, 1,032 spare cells over the block. The patch stage
       plans in the new kinds and a spare flop for a new register bit
       (self-tests), the spares stand ahead of the chains, and the floorplan
       check knows the new groups. Release 1.1 keeps its 65 unused spares.
   * - G1
     - With ``BASE_COMMIT`` set, the build would ship release 1.0's
       partition with the 1.1 patch, and with it empty nothing would rebuild
       the start of the top's ``[frozen]`` check.
     - high
     - ``BASE_COMMIT`` is empty by default, so both levels build from the
       tree. ``FROZEN_START_COMMIT`` and ``make frozen-start`` rebuild release
       1.0's final top DEF from history into ``build/frozen``, apart from the
       base, and ``make signoff`` and ``make release`` build it before the
       top's run. ``[frozen]`` keeps ports, pins, pin order and outline
       against it, with nothing excepted. The build no longer reads
       ``BASE_COMMIT``: the base and patch stage stand in
       ``flow/metal_only.mk``, outside the build and CI.
     - The top's ``frozen`` check in the release run, reading the rebuilt
       DEF while both levels build from the tree. The check on release 1.1's
       top (pass, 4 of 4) and on a copy with ``cfg_ack`` moved 1.44 um (fail
       on pins and pin order).
     - pass. T14's ``frozen`` check passed 4 of 4 against release 1.0's
       DEF rebuilt in R1, both levels built from the tree (T13's too). R1's
       T12 had failed it on 357 moved pins, which commit 87347b6 mends.
       T16, the top's recorded run in the release run R3, passed it 4 of 4
       against the DEF rebuilt in R3.
   * - G2
     - Codes kept at release 1.1's would have the manifest say 1.1 and let a
       test program load 1.1's chain map on a 1.2 die.
     - high
     - ID 0x4C53_4503 and IDCODE 32'h30C5_E001 in the RTL package, which the
       bench, the own checks and the hand-off take them from.
       ``make equiv-revision`` proves the RTL equal to release 1.1's with the
       codes as the only difference besides the register files' clock gates.
     - The locked bench's ID and IDCODE tests on the package's values, the
       hand-off manifest's revision, ``make equiv-revision`` and its failing
       tests (``make test-equiv-revision``).
     - pass. The bench's ID and IDCODE tests on the package's codes pass at
       both levels (P12, T14), R1's hand-off manifest names revision 1.2, and
       E2 proves the RTL equal to release 1.1's with the codes as the only
       difference besides the port clock gates.
   * - G3
     - A power target that missed, listed in ``signoff/pending``, would
       leave both levels SIGNOFF OPEN and stop both release runs.
     - medium
     - A met power target goes into its level's configuration as a bounded
       ``[[goal]]`` on ``power_mw``, a missed one stays out of it, and the
       project's target report judges all five targets.
     - ``own-check-targets`` and its self-tests, which fail on a figure over
       its bound, a missing figure or report and an unreadable DEF. The
       goals in both configurations.
     - pass. The partition's goal held 36.474 mW against 58.5 in P12 and
       the top's 169.40 mW against 272 in T14. The target report on T14's
       build failed on the placed-cell target alone (156,014 against
       150,000), which stays out of both configurations and is listed in
       ``signoff/pending`` under the project's own key. In R3: 36.47 mW
       (P14) and 169.25 mW (T16), and the target report failed on the
       placed cells alone (155,652).
   * - G4
     - Spare scan flops over the TAP would add crossings from ``clk`` to
       ``tck`` without lockup latches, and a TAP bit without ``trst_n``.
     - medium
     - The six groups over the TAP carry a ``DFFASRHQNx1`` on ``tck`` with
       its reset on ``trst_n``, outside every chain, and the chain and
       balance checks leave them out. The group nearest the register port
       clocks its flop from ``cfg_clk``.
     - The scan own checks (chains, balance, lockups), the floorplan check's
       group test and ``own-check-spare-flops`` on the routed top, whose
       self-tests fail on a TAP flop on ``clk``, on falling ``tck`` and with
       its reset tied off.
     - pass in R1 (T12's layout): scan shift over 64 chains with 2
       lockup latches, the floorplan check's group test, and
       ``own-check-spare-flops`` (6 flops on ``tck`` and ``trst_n`` off the
       chains, 30 on ``clk`` and 1 on ``cfg_clk`` in chains). The same checks passed again on
       T14's layout at 28e90ec and in R3.
   * - G5
     - A change of the RTL for power could drop either mutant draw below 26
       of 30 with no way to answer it in the locked bench.
     - medium
     - Each such change is run through the mutants of both levels before it
       lands.
     - The mutant runs of both levels on the register files' clock gates
       (run record W1 to V2).
     - pass. 26 of 30 at each level, control 90%, as in release 1.1. The one
       new survivor is equivalent (run record).
   * - H1
     - Write 0x1234_5678 to TABLE_BASE and read 0x011, 0x012 and 0x013: each
       read returns 0, and a write of 9 to 0x01F leaves HOP_LIMIT at 4. The
       register file compared all twelve address bits with the register
       addresses, where the interface specification ignores ``cfg_addr[1:0]``.
     - medium
     - The register port keeps bits 11:2 alone, and every decode of the
       register file (read data, writes, flush, table write, clock-gate
       enables) compares the word address.
     - ``test=directed``: that case, then every register written and read at
       byte offsets 1 to 3. It failed with 13 errors on the RTL before the fix.
     - pass in the bench of P13 and T15 (R2) and of P14 and T16 (R3).
   * - H2
     - A 1 scanned into MBIST_CTRL: ``key_ready`` fell 31 ``clk`` cycles after
       the falling edge of ``tck`` in Update-DR with a 60 ns ``tck`` and 13
       with a 20 ns one, because the TAP loaded the start level and the
       instruction on the rising edge that leaves the update state.
     - medium
     - The instruction and the start level are loaded on the falling edge of
       ``tck`` in Update-IR and Update-DR. Test-Logic-Reset and ``trst_n``
       clear them as before.
     - ``test=mbist``: cycles to ``key_ready`` low at a 60 ns, a 20 ns and a
       stopped ``tck``, which must agree. The assertion
       ``tap_update_on_fall`` on every rising ``tck`` edge outside
       Test-Logic-Reset, which fired in the first instruction scan before the
       fix.
     - pass. 4 cycles in all three cases (P13, T15, P14 and T16 bench).
   * - H3
     - Keys that hit in their first bucket with records over 16 counter
       indices, every cycle, at a 1,000-cycle latency: 496.1 buckets per 1,000
       cycles at ``COUNTER_AGE`` 4 and 493.5 at 1. A burst of age evictions
       held every lookup until its last entry was in, the hit queue stayed
       full for up to 29 cycles and the reorder window released late.
     - high
     - While an eviction and a lookup both wait they take the add stage in
       turn. An eviction is confirmed when it is taken, so the lookup sees the
       entry gone and no longer waits for the add stage.
     - ``test=workload``: the two eviction workloads held to 500 (499.9 and
       493.5 before the fix). The counter model's check that an aged entry
       lets at most one hit go ahead of it, which the planted fault "hits
       first" trips.
     - pass. 500 at both ages (P13, T15, P14 and T16 bench). The model passes with
       63,712 states.
   * - H4
     - A read of TABLE_BASE (0xFFFF_FFFF) with ``rst_n`` falling as the
       request reaches ``clk``: the reset cleared the acknowledge level while
       the request was high, so ``cfg_clk`` could see a one-cycle pulse and load
       ``cfg_rdata`` while ``clk`` read again and reloaded the read data with
       0, in 28 of 280 cases within one ``clk`` period of that edge.
     - medium
     - The reset keeps an acknowledge level that is up until the request
       falls, so the read data is not loaded again for that access.
     - ``test=resets``: 280 reads cut by ``rst_n`` (40 ``cfg_clk`` phases, resets
       of 4 to 10 cycles), each acknowledged with 0xFFFF_FFFF or 0. The
       assertions ``ack_held`` and ``read_held``, which fired in 147 and 104
       of the 280 before the fix. The value check was seen to fail on a copy
       whose TABLE_BASE resets to 0xF0, and the acknowledge check on a copy
       that drops an access in flight when ``rst_n`` falls.
     - pass (P13, T15, P14 and T16 bench).
   * - H5
     - The top's IR check took 36 bumps a rail, each rail on its own 50 um
       grid with ``VSS`` half a pitch off, so bumps of the two rails stood
       35.4 um apart. A 50 um array holds 48 sites over the die for both
       rails together.
     - medium
     - The power sources stand on one 50 um array of 12 x 4 sites, with the
       rails on alternate sites (24 bumps a rail), written by
       ``scripts/power_bumps.py``. The specification and the integration
       notes give the pattern.
     - The top's ``ir`` check and the own scan-shift IR check, with those
       sources.
     - pass: ``ir`` passed in T15 and in T16, 0.905% on ``VDD`` and 0.924%
       on ``VSS`` (run record U1 to T16).
   * - H6
     - The crossing entry for ``u_part*.rbuf_release`` named the bus, so bit
       1, a clocked register, was waived in every mode with bit 0. The
       ``trst_n`` entry's reason held only for a release with ``tck``
       stopped, while the integration notes also allow one with ``tms`` high.
     - low
     - The entry names bit 0 alone, and the ``trst_n`` reason covers both
       releases.
     - The top's ``crossings`` check, which now judges bit 1.
     - pass, 19 of 19 (U3 and T16).
