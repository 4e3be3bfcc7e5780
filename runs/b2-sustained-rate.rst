==================
B2: sustained rate
==================

The workload run (two-read traversals at a 1,000-cycle latency) gave 481
buckets per 1,000 cycles against the goal of 500, although one key alone
spent only 45 cycles of its own, within the budget of 48. We logged every
key's events (acceptance, dispatch, requests, beats, compare jobs, results,
reorder write and release) with a monitor in a local copy of the testbench
and split the reorder slot's lifetime, which is the binding resource: every
cycle in which ``key_ready`` was low had 511 or 512 slots reserved. The table
gives means over about 1,600 keys accepted in the middle of the sustained
part of the run.

.. list-table::
   :header-rows: 1

   * - part of a key's slot lifetime
     - before (cycles)
     - after (cycles)
   * - acceptance to the bucket READ leaving
     - 15.2
     - 12.1
   * - bucket READ wait at the controller beyond 1,000
     - 14.2
     - 2.1
   * - last bucket beat to the record READ leaving
     - 12.3
     - 10.0
   * - record READ wait at the controller beyond 1,000
     - 39.7
     - 12.8
   * - last record beat to the partition's result
     - 31.8
     - 6.0
   * - partition result to the reorder write
     - 20.7
     - 2.0
   * - reorder write to the slot's release
     - 3.3
     - 0.0
   * - slot lifetime, with the two latencies and two beat pairs
     - 2,139.1
     - 2,047.0
   * - response port busy in the sustained window
     - 94.4%
     - 100%

Request and response credits never held a request or a beat: the port was
never idle while the controller had a beat ready and a credit owed.

Cause
=====

Most of the lost cycles came from the counter unit. The merge table found its
oldest entry a cycle ahead and held every lookup while ages were changing, so
with the table full a miss took three cycles. The workload's 48 counter
indices on 16 entries miss on about two hits in three, and the records come
back in waves at the port's full rate, one hit every two cycles, which is more
than the unit took. Its hit queue filled, the result merge held hits back,
and results waited 41 cycles on average between the compare engine and the
reorder window. The port then ran in bursts, and the controller's queue added
the waits in the table.

With that removed the rate was 498, and the rest is a matter of phases. The
run starts with 512 keys at once, so in steady state the port serves the
bucket reads of all keys, then their record reads, each phase 1,024 cycles
long. A key's record read waits in the controller until its phase begins (the
12.8 cycles above), and its slot's next key can start its bucket read only
after the last record beat, the release and that key's own path to the port.
The period is therefore 1,026 cycles plus that gap, which must stay within
1,022 cycles (1,000 of latency and 22 of engine) for the port never to idle.
Before the changes the gap was 1,031 cycles.

Changes
=======

.. list-table::
   :header-rows: 1

   * - change
     - cycles gained
   * - Counter unit: the victim order is kept as one flop per pair of entries,
       updated with the ages, so a miss follows a miss in the next cycle and
       no lookup waits for ages (the age comparison tree is gone)
     - 38 of queueing per key (rate 481 to 498)
   * - Access engine: a context that finishes is picked in its update cycle,
       as a ready one already was
     - 1
   * - Result sender: the store row is read in the hand-off cycle
     - 1
   * - Compare engine: a job starts while beat 0 is in the buffer's input
       register, and is dropped if beat 1 does not follow at once
     - 1 per response
   * - Request arbiter: the grant loads the port register directly
     - 1 per request
   * - Reorder window: the head's flag is looked up a cycle ahead, and a
       result written to the head slot is released in the same cycle
     - 1
   * - Compare engine and result sender: a hit goes straight into the result
       register when the sender is free, and frees its context there
     - 3
   * - Key dispatch: the partitions register the port buffer's head, with no
       dispatch register between
     - 1
   * - Key dispatch: a slot released in a cycle counts for ``key_ready`` in
       the same cycle
     - 1 on the slot's reuse

Results
=======

``signoff run --only lock,design,bench`` passes at both levels with all
runs (counters and table included).

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - ``buckets_per_kcycle``
     - 481
     - 500
   * - ``engine_cycles_per_key``
     - 45
     - 34
   * - ``rsp_to_req_cycles``
     - 12
     - 10
   * - ``restart_to_req_cycles``
     - 12
     - 10
   * - ``mixed_buckets_per_kcycle``
     - 368
     - 386

500 is the port's limit, and the workload now reaches it with 5,000 buckets
in the 10,000-cycle window for each of eight seeds. With the controller's
latency raised in a copy of the testbench the figure stays at 500 up to 1,003
cycles and reads 499 at 1,004, so three cycles of margin remain. Contexts are
close to binding as well, since a context is free only one cycle before its
slot.

After the clock tree the partition's worst setup slack is +36.1 ps (+33.2 ps
before), still in the unchanged Barrett multipliers. The worst path through a
changed unit is the access engine's pick at +51.0 ps. At the top, the counter
unit's path through the age comparison (+74 ps before) is gone and the
paths of the counter unit that we timed are at +161 ps or more, and the dispatch bus to ``u_part3`` is at
+94 ps. Synthesis counts 26,358 cells in the partition (25,868 before) and
17,880 at the top (17,779), most of it the pair flags and the second flag
lookup of the reorder window.

Not run: routing, extraction, equivalence, coverage and mutants on the new
RTL. The random run with seed 2, outside the sign-off set, ends at the
testbench's watchdog before and after the change while still releasing
results.
