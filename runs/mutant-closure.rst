======================================
Mutant closure at both levels (M1, M2)
======================================

Runs P8 and T8 left sign-off's mutant check open at both levels: the
partition caught 22 of its general draw of 30 and the top 24, against 26. The
draw is fixed by the frozen RTL, so these runs answer the same survivors. Each
was taken in turn: a better test where the ports or the macro pins can show
the fault, a reason where no legal input reaches it. The design, the draw and
every seed stayed as they were. M1 is the partition's mutant check and M2 the
top's, first run by hand on the testbench as it grew (``make mutants`` and
``signoff run signoff/lse_partition.toml --only mutants``) and last within
the whole runs P9 and T9 at commit 1f74ad1.

Two rules of the sign-off command shaped the answers. Its design check refuses
a bench that reaches inside the design (``dut.`` or ``bind``), so a monitor on
the partitions' ports or on the macro pins cannot be bench code. Its mutant
runs read the design as synthesis does, without the design's own assertions.
The top RTL is bench code for the partition's run, so the interface
specification's partition rules became assertions in ``rtl/chibaite_lse.sv``
on the four partitions' ports: they count for the partition and are stripped
from the top's runs. For the top, the March C- order needed a test at the
pins, which a coupling fault in the 128 x 64 macro model gives.

Partition (M1)
==============

.. list-table::
   :header-rows: 1
   :widths: 6 44 30 20

   * - no.
     - mutant
     - answer
     - result
   * - 2
     - request picker's round-robin offset, bit 0 of a constant inverted
     - ``backpressure``: with request credits frozen and contexts waiting in
       every partition, the READ tags must go round each partition's
       contexts in order
     - caught
   * - 3
     - one of the four request credits never usable
     - ``backpressure``: with only partition 0's answers given, its first four
       record READs must leave in consecutive cycles once credits return
     - caught
   * - 7
     - ``tbl_ready`` cleared only by the next start, a cycle late
     - assertion ``ready_low_in_load`` in the top RTL (interface
       specification, partition rules, Table)
     - caught in ``table``
   * - 16
     - the engine clear never reaches the partition
     - assertion ``done_after_reset`` (partition rules, MBIST)
     - caught in ``mbist``
   * - 1
     - pair release with the compare engine's flag inverted, pair 17 alone
     - none. Beat 0 takes the lowest free pair, so pair 17 is used only while
       pairs 0 to 16 are all busy, and until then the changed term clears a
       busy bit that is already 0
     - survives
   * - 25, 27, 29
     - head pick and free pick for pairs 21 to 23 and pair 21, the
       pending mark of pair 4 and up
     - none. They need five to 31 pairs held at once. The compare engine takes
       a bucket every two cycles, the port's own rate, and no run held more
       than four pairs (a scratch probe over all runs saw at most three busy)
     - survive

Top (M2)
========

.. list-table::
   :header-rows: 1
   :widths: 6 44 30 20

   * - no.
     - mutant
     - answer
     - result
   * - 31
     - the ``tck`` input of the ``clk`` clock multiplexer stuck at 0
     - ``resets``: shift with ``tck`` stopped and both resets asserted;
       ``key_ready`` must hold while ``clk`` runs and move once ``tck`` runs
     - caught
   * - 17
     - the descending March C- elements end on their first row
     - ``coupling``: the 128 x 64 model, armed by ``+macro_coupling``, inverts
       row 5 when row 127 goes from all ones to all zeros, which only the
       descending elements find. Every 128 x 64 macro must fail MBIST, and
       only those
     - caught
   * - 14
     - bit 2 of the dispatch count inverted in a compare with 511
     - none. The count is 10 bits, so the compare is bit 9 alone. A SAT proof
       of the two compares over every count found them equal (review row C8)
     - survives
   * - 23
     - a partition clock gate's test enable ignores ``test_mode``
     - none. It differs only with ``scan_en`` high and ``test_mode`` low, and
       in the netlist ``scan_en`` alone switches every register to its chain,
       so no gate-level run can hold it so
     - survives
   * - 5, 13
     - the response buffer's head pick in partition 3: group 2's lowest
       waiting pair, and bit 4 of the last pair served
     - none. Group 2 needs pair 20 waiting, 21 pairs busy. Bit 4 of the last
       pair is 0 whenever fewer than 17 pairs are used, so the mutant turns
       round robin into lowest first among at most two waiting jobs, which
       the interface specification leaves free
     - survive

The design assertion added for the reorder sequencer (an element ends only on
its last row) fires on mutant 17 when the RTL is changed by hand, but it is
stripped from sign-off's mutant runs, so it does not count there.

Scores
======

.. list-table::
   :header-rows: 1

   * - level
     - general draw, before (P8, T8)
     - after
     - control draw, before
     - after
   * - partition
     - 22 of 30
     - 26 of 30 (86.7%)
     - 18 of 20
     - 18 of 20 (90%)
   * - top
     - 24 of 30
     - 26 of 30 (86.7%)
     - 17 of 20
     - 17 of 20 (85%)

Every new check was seen to fail on a planted fault: the round-robin and
credit checks and mutants 7, 16 and 31 on the mutated netlists of sign-off's
mutant runs, run by hand; each of the 21 port assertions on a fault forced
onto partition 0's nets in a scratch copy of the bench (not in the
repository); the coupling run on a copy of the reorder sequencer with the
descending end address inverted. The bench's eleven runs take 36.6 s of processor
time together in P9's bench check (the coupling run 0.7 s), under the 40 s
that sign-off asks of all runs.
