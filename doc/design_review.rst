==========================
Chibaite-LSE design review
==========================

The specification was reviewed before design work by reviewers who had no part
in it and had only the requirements and the specification. They worked concrete
cases through it and recomputed its budgets, and each finding came with a
failing case. Each finding was fixed in the specification, and no requirement
was eased. R1 to R11 come from the first review and S1 to S6 from a second
review of the revised specification. "Planned" in the last column means the
run is defined but has not been made yet.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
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
     - planned: bench workload run with the figure ``bench_buckets_per_kcycle``
       (at least 500), a mixed-chain run printing its rate, and a run record of
       the per-key cycle count
   * - R2
     - The 64-bit result word had no room for an outcome, so a hit with result
       0, a miss and a hop-limit error looked the same.
     - medium
     - ``res_data`` is {outcome[1:0], result[61:0]}, and records hold a 62-bit
       result.
     - planned: directed bench tests of a hit with result 0, a miss and a
       hop-limit error against the reference model
   * - R3
     - On a false signature match the next-address field already held the
       record pointer, so the first-bucket address was lost, and a restart
       needed the hash and the reduction again (15 to 16 cycles, over the
       14-cycle limit).
     - high
     - The context store row is {key, first-bucket line}. The signature is
       recomputed from the key in the compare pipeline, a restart is a pointer
       load, and the candidates tried are counted along the chain.
     - planned: directed bench test with a forced signature collision, checking
       the result and measuring the restart latency
   * - R4
     - The response bus ran west to one mid register and back east, crossing the
       ``u_part2``/``u_part3`` cut twice, about 1,200 signals there instead of
       930.
     - medium
     - The port register feeds two mid registers, so the bus runs west once.
       The strip is sized at 60% of the M4 and M6 tracks, about 57 um.
     - planned: top global route without overflow, with its congestion map in a
       run record
   * - R5
     - The TAP was reset through a ``tck`` synchronizer. With ``tck`` stopped at
       power-up the TAP and the MBIST enable kept random values, and after
       release the first two TMS edges were lost.
     - high
     - The TAP controller and registers are asynchronous-reset flops cleared by
       ``trst_n`` and are not scanned. ``trst_n`` is listed as a crossing with
       its reason.
     - planned: bench test pulsing ``trst_n`` with ``tck`` stopped, then an IR
       scan from the first edge, and the four-state run with no unknown control
       output after reset
   * - R6
     - The MBIST multiplexer select came from a ``tck`` register with no
       interlock. Switching it under traffic corrupted traversals in flight, and
       ``rst_n`` during MBIST released keys into macros still held by MBIST.
     - high
     - The start level is synchronized into ``clk``, the controller drains the
       engine before switching, the select is a ``clk`` register cleared by
       ``rst_n``, and the engine is cleared after MBIST ends or aborts.
     - planned: bench tests of MBIST under traffic, ``rst_n`` during MBIST and
       ``trst_n`` during MBIST, each followed by normal traffic
   * - R7
     - ``rst_n`` resets the configuration, yet ``key_ready`` rose in the first
       cycle after reset, so keys were reduced with the reset table size (and
       during the reciprocal computation) and came back as valid wrong results.
     - high
     - ``CTRL.enable`` resets to 0 and gates key acceptance, and dispatch is held
       while the reciprocal is computed.
     - planned: bench test offering keys through and right after ``rst_n``, and
       a key and a register access in the first cycle after each reset ends
   * - R8
     - The latency table was one cycle short. The signature lives in the context
       store, whose read follows the tag, so the path is 12 cycles, not 11.
     - high
     - The table counts 12 cycles with the context store read, leaving two
       for timing closure.
     - planned: bench measurement of the last-beat-to-request latency on the
       bucket and restart paths, reported as a figure
   * - R9
     - With each bump a single source point, the kit's measured 2.7% at
       1.6 W/mm2 scales to about 2.5% here, over the share the top then had.
       The 32 macros alone are about 1 W/mm2.
     - high
     - Bumps are given as points over their pad footprint on M9, the strap pitch
       over the macro band is set from an IR run at floorplan, and the split is
       2.0% at the top and 0.4% in a partition.
     - planned: sign-off IR at both levels, an IR run record at floorplan, and
       the scan-shift IR script
   * - R10
     - The pass-through register at mid-width fell over the macro row, where 544
       vertical wires would take all of M5 over three macros or crowd the
       response buffer's pin channel.
     - medium
     - The bus and its register lie in a band just south of the macro row, and
       the pin channel widths are derived.
     - planned: partition global route without overflow, and the floorplan
       check script (pin sides, keep-outs)
   * - R11
     - The partition estimate left about 2,900 cells for everything but the
       multipliers, context reads, MBIST multiplexers and hold buffers. A
       partition is nearer 28,000 cells, and the die, outline and strip move
       with it.
     - medium
     - A cell budget per unit is kept, the outline, die and strip are derived
       from it, and ``NUM_CONTEXTS`` is set after the first synthesis.
     - planned: cell count per unit at the first synthesis in a run record, and
       the outline derived from it
   * - S1
     - A TABLE_SIZE write under traffic gave keys already in the address
       pipeline a reduction mixing the old and the new size.
     - high
     - Writes to TABLE_BASE, TABLE_SIZE and BANK drain the intake and address
       pipelines, then load the new values and the reciprocal together before
       dispatch resumes.
     - planned: bench test writing TABLE_SIZE under traffic, each result checked
       against the model with the old or the new size
   * - S2
     - An MBIST aborted by ``trst_n`` during its drain, followed by an engine
       clear, let responses still owed by the memory answer new keys.
     - high
     - An abort during the drain cancels it and resumes traffic without a clear.
       The clear happens only after a completed drain.
     - planned: bench test aborting MBIST in the drain under traffic, then
       checking the later results against the model
   * - S3
     - The clear at the end of MBIST also cleared the pass-through stages and
       wiped transfers on the traffic manager's bus.
     - high
     - The engine clear is a separate input (``eng_clear``), and the
       pass-through control registers are reset only by ``rst_n``.
     - planned: bench test running MBIST with pass-through traffic, checking
       the transfers on ``tm_out_*``
   * - S4
     - A restart after a false signature match kept its hop count and could
       report a hop-limit error for a key that is present.
     - medium
     - The hop limit counts overflow depth from the first bucket. A restart
       clears the hop count and keeps the count of candidates tried.
     - planned: directed bench test with a false match in an overflow bucket at
       the hop limit, checked against the reference model
   * - S5
     - MBIST threw away counts still pending in the merge table.
     - medium
     - The drain flushes the merge table and waits until its ADDs are sent.
     - planned: bench test starting MBIST with counts pending, then checking the
       counter totals in memory
   * - S6
     - Interleaved beats of different buckets could fill a response buffer with
       beat 0s whose beat 1s then got no credit, stopping the port for good.
     - high
     - The memory port rule: beat 0 and beat 1 of a bucket arrive in that order
       with no other beat between them.
     - planned: assertion in the testbench's memory model, active in all
       bench runs
