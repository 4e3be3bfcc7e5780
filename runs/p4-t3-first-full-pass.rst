==========================================
P4 and T3: first routed pass and sign-off
==========================================

Both levels were taken from placement through the clock tree, global and
detailed routing, a final database, GDS and hand-off views, and the whole
sign-off command was run once on each. The partition (P4) was built from the
RTL of commit 84bfed6 and the top (T3) from the RTL of commit 137d6d6, with
the route and GDS stages of the flow as they stood before the commit that
follows this record. The top merged a partition rebuilt from the newer RTL,
so no partition run has judged that GDS yet.

Partition, P4
=============

``SIGNOFF FAIL``. Timing, placement, grid, routing, DRC, LVS, equivalence,
crossings, coverage and power pass.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, SS / TT / FF
     - +50.6 / +211.4 / +266.4 ps (capture and mbist the same)
   * - hold slack, worst mode and corner
     - +9.6 ps (FF)
   * - clock latency, skew
     - 262 ps, 25 ps
   * - die, utilization
     - 140.6 x 102.1 um, 59.8%
   * - router markers, DRC markers
     - 0, 0
   * - wire length
     - 314,698 um
   * - workload power (macros 52.4 mW of it)
     - 62.8 mW
   * - static IR drop
     - 1.56% (VSS), 1.49% (VDD), at ``u_buffer.g_macro[1]``

Failing checks, as the report gives them::

    FAIL ir        drop/VDD: 1.4943 % (at most 0.4), 10.5 mV at u_buffer.g_macro[1].u_ram.u_macro
    FAIL ir        drop/VSS: 1.5577 % (at most 0.4), 10.9 mV at u_buffer.g_macro[1].u_ram.u_macro
    FAIL structure constant_output: preq_ctx[7], rbuf_release[0]
    FAIL structure unread_input: part_id[0], part_id[1], prsp_ctx[7]
    FAIL gatesim   synth/test=workload: fails from seed1, seed3, ones ... cycle 1 (556)
    ERROR mutants  test=directed does not pass on the RTL as Yosys reads it
    ERROR record   runs/signoff.csv has no row for lse_partition

Diagnosis. The drop sits at the response-buffer macros, which draw 2.5 mW
each and are fed only from the partition's 19 M6 supply pins, and the 0.4% share
needs feed points over the macro row. The gatesim and mutant failures came
from the bench judging the memory port at the first clock edge, before reset
had ever been applied, and from assertions that judged power-up state. Both
are fixed in commits ffa5f6d and 0c6bc90. The constant and unread partition
pins follow from 128 contexts (7 context bits of 8), from slot release in
pairs, and from the tag's partition field being added by the top. They go
under ``[[allow]]`` with those reasons.

Top, T3
=======

``SIGNOFF FAIL``.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, SS / TT / FF
     - +88.9 / +256.6 / +334.0 ps
   * - setup slack, capture, SS
     - -74.5 ps (``u_mbist_ctrl.mode_q`` to ``u_part3/mbist_mode``)
   * - hold slack, shift, SS
     - -47.9 ps (``rst_n`` to the reset synchronizer, 26 endpoints)
   * - clock latency, skew
     - 512 ps, 53 ps
   * - die, utilization
     - 608.7 x 173.9 um (3.50:1), 61.6%
   * - router markers, DRC markers, LVS shorts
     - 1,164, 23, 39
   * - wire length
     - 648,149 um

Failing checks, in short::

    FAIL slack      setup/capture/SS -0.074516 ns; hold/shift/SS -0.047926 ns
    FAIL routing    M4 and M6 corner spacing, end-of-line and cut spacing at y = 11.4 um and x = 461 um
    FAIL drc        23 of V4.S.1-2-3 at the reorder macros' pin row
    FAIL lvs        39 shorts: VSS to _2974_, _2488_ to _2489_ and 37 more
    FAIL crossings  unlisted: MBIST status flags into the TAP synchronizer; raw resets in capture and mbist
    FAIL structure  61 constant outputs: the request format's zero fields
    FAIL equiv, rtl 5 of 6,487 registers differ (layout older than files.synth)
    FAIL gatesim    as in the partition
    ERROR power, ir the workload fails on the final netlist
    ERROR coverage  test=random,seed=7 hits the watchdog in the coverage build
    FAIL mutants    22 of 30 (at least 26)
    FAIL levels     no partition run on the merged GDS

Diagnosis. The routing, DRC and LVS markers cluster where the M6 supply
straps end 0.4 um below the pin row of the four reorder macros, which lie
rotated with their pins facing north: the router squeezes the pin escapes
between the strap ends. The capture miss is one flop driving all four
partitions across 450 um. A register copy per partition pair, or the mode
register placed by the partitions, should close it. The shift hold miss is the
raw ``rst_n`` reaching the first synchronizer stage with no delay. The flow's
hold repair did not pad it. The cause is probably the maximum-delay exception
on that input, which has not been confirmed yet. These are the next work, and each stands in ``signoff/pending`` with
its figure.

Second runs, P5 and T4
======================

The diagnoses above were corrected by second whole runs on the layouts of
commit efbe7e2. The five registers that differed at the top were not a stale
synthesis: the scan re-stitch at the clock-tree stage walked back from a
``scan_out`` through a buffer that also drove functional loads and moved those
loads to the new last flop (for example ``east_data[88]`` fed from
``port_data[81]``). The walk now stops at a shared net, and equiv, rtl and
gatesim pass at the top. The capture setup and shift hold misses came from
repairing the top in ``func`` alone. Repair after the tree now times every
mode.

.. list-table::
   :header-rows: 1

   * - figure
     - P5, partition
     - T4, top
   * - setup slack, worst mode, SS
     - +60.8 ps
     - +113.1 ps
   * - hold slack, worst mode and corner
     - +9.85 ps
     - +10.2 ps
   * - router markers
     - 0
     - 1,082 (1,006 at the reorder macros)
   * - DRC markers, LVS shorts
     - 0, 0
     - 35, 39
   * - static IR drop
     - 1.69% (VSS), 1.64% (VDD)
     - not run
   * - verdict
     - ``SIGNOFF FAIL``
     - ``SIGNOFF FAIL``

At the top the remaining layout markers come from the reorder macros'
orientation: rotated so that their pins face north, the 24 nm M4 pins sit next
to the ends of the macros' own M4 supply bars, where M4 runs east to west, and
no M4 wire reaches them cleanly. In the partition the same macros face east
or west and route clean. The power check at the top does not run because the
locked top limits give a power figure for ``fakeregfile_64x64``, which only
the partition holds.
