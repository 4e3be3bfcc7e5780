==========================================================
W1 to T14: revision 1.2, power and placed-cell recovery
==========================================================

Revision 1.2 is a new base layout of both levels with release 1.1's
function, ports, pins, registers and top-level abstract, which draws less
power and places fewer cells (specification, Targets of revision 1.2). Run
W1 measured release 1.1 first, and each change after it names the line of
that report which it answers and the figure that it moved at placement or
global route (X1 to X8). Two trial sign-off runs of the partition (V1, V2)
and two release runs (R0, R1) followed. R1, at commit 2dd232a, signed off the
partition (P12, P12r) and failed the top's ``frozen`` check on moved pins
(T12). Commit 87347b6 places the top's pins from release 1.0's DEF, and its
top sign-off (T13) then failed the slew limit on a tie net, which commit
28e90ec mends. T14 is the top's sign-off run on that layout. E2 is the proof
of the RTL against release 1.1's.

Where the power and the cells go
================================

Run W1 measured release 1.1 as built by its own commit: ``make
gds-lse_partition gds-chibaite_lse`` in a checkout of commit 561aca5 (the
release's documents on commit 7f72049), whose base build came out
byte-identical to P10 and T10 and whose patch placed the 24 gates of E1.
Sign-off's power check ran on each level at the typical corner, and again at
the slow corner (``signoff/*.power_ss.toml``) for leakage by instance.
``scripts/power_breakdown.py`` and ``scripts/cell_breakdown.py`` split those
runs' ``power/instances.tsv`` and the routed DEFs by kind, unit and the flow
step that added each cell, and both check their sums against sign-off's
figures (differences under 0.001 mW). Every figure below is W1's. They equal
P11's and T11's, 64.962 mW a partition and 301.970 mW for the block.

A power-only run of the top counts each partition at 0 mW, because sign-off
takes a block's power only from a whole run of it that passed. W1's top run
therefore named the partition's measured 64.962 mW in a configuration of its
own (``[power] macro_mw``), which is not in the repository. The top's own
cells read the same 42.121 mW in both runs.

Power by sign-off's groups, per copy of each level (mW):

.. list-table::
   :header-rows: 1

   * - group
     - partition
     - top's own cells
   * - clock
     - 3.536
     - 2.352
   * - sequential
     - 4.687
     - 3.221
   * - combinational
     - 4.321
     - 6.661
   * - macro (stated 2.5 mW a macro included)
     - 52.418
     - 29.888
   * - internal, switching, leakage (instance table)
     - 40.671, 5.877, 0.914
     - 25.653, 5.939, 0.529
   * - total
     - 64.962
     - 42.121 (301.970 with four partitions)

The same power by kind, over the whole block (four partitions and the top's
own cells, mW):

.. list-table::
   :header-rows: 1

   * - kind
     - power
     - share
     - leakage at SS
   * - register files, internal power (clock pins)
     - 154.977
     - 51.3%
     - 0
   * - register files, stated 2.5 mW each
     - 80.000
     - 26.5%
     - 0
   * - register files, switching and leakage
     - 4.583
     - 1.5%
     - 4.125
   * - registers with their clock pins
     - 17.267
     - 5.7%
     - 0.186
   * - clock tree buffers
     - 15.863
     - 5.3%
     - 0.035
   * - pass-through bus
     - 15.024
     - 5.0%
     - 0.017
   * - limit repair buffers
     - 4.636
     - 1.5%
     - 0.089
   * - other logic
     - 4.385
     - 1.5%
     - 0.221
   * - hold buffers
     - 2.126
     - 0.7%
     - 0.024
   * - port buffers
     - 1.656
     - 0.5%
     - 0.006
   * - setup repair and rebuilt logic
     - 0.829
     - 0.3%
     - 0.032
   * - clock gates
     - 0.624
     - 0.2%
     - 0.074
   * - ties, spares, lockup latches
     - 0.001
     - 0
     - 0.001
   * - total
     - 301.970
     -
     - 4.810

The register files' internal power is the line that matters. The kit's
typical view charges 1.345 pJ to every edge of ``rclk`` and ``wclk``, and
release 1.1 runs both port clocks of every macro in every cycle, so the
seven macros of a partition draw 33.90 mW (the four response-buffer macros
19.38, the three context-store macros 14.53) on top of the 17.5 mW that the
specification states, whether they are read or written or not. The top's four
reorder-window macros draw 19.36 mW the same way. By unit, the partition's
response buffer takes 30.74 mW and its context store 22.52 mW, and the top's
reorder window 31.01 mW. Everything that is not a macro comes to 12.5 mW a
partition and 12.2 mW of the top's own. Its largest parts are the clock tree
(3.40 mW a partition), the pass-through bus (3.61 mW a partition, every bit
toggling every cycle in the workload) and the top's limit repair buffers
(3.81 mW). Registers draw 3.51 mW a partition, most of it in the address
engine (1.03 mW) and the context state (0.78 mW, 8,064 flops behind clock
gates). Leakage is 0.914 mW a partition at the typical corner and 1.036 mW at
the slow one, 4.81 mW over the block at SS, 4.13 mW of it in the macros'
views.

Placed cells by kind, as the specification counts them (Cell budget):

.. list-table::
   :header-rows: 1

   * - kind
     - partition
     - top's own
     - whole block
   * - registers
     - 10,628
     - 6,487
     - 48,999
   * - clock gates
     - 288
     - 98
     - 1,250
   * - logic
     - 15,139
     - 11,024
     - 71,580
   * - clock tree
     - 815
     - 654
     - 3,914
   * - port buffers
     - 1,252
     - 1,228
     - 6,236
   * - ties
     - 450
     - 334
     - 2,134
   * - limit repair
     - 1,059
     - 5,802
     - 10,038
   * - setup repair
     - 1,167
     - 573
     - 5,241
   * - hold repair
     - 2,325
     - 6,177
     - 15,477
   * - spares and lockup latches
     - 45
     - 110
     - 290
   * - total
     - 33,168
     - 32,487
     - 165,159

By step, synthesis gave 26,058 of the partition's cells and 17,672 of the
top's. The timing-driven global placement added 1,055 buffers in the
partition and 4,555 at the top, most of the top's limit repair, on the long
wires between its south strip and the partitions. Hold repair added 1,784
cells a partition at the clock tree and 541 at global route, and 2,926 and
3,251 at the top. Tie cells come from repair splitting one tie net into a
cell a pin: 448 of the partition's 450 hold the write masks of its seven
macros.

Repair by net class at the top: the memory-response ports hold 3,843
repeaters (2,035 of them hold), the key and dispatch ports 2,640 (1,433) and
the partitions' result pins 2,127 (1,224). In the partition, the repeaters
of the pass-through bus (860), the memory responses (676) and the response
buffer (611) lead. Hold repair is almost all in ``func`` (and the capture and
MBIST modes, which time the same paths) on paths from an input port to a
register. The ports' minimum input delay is 0, so every such path must be
padded by the whole hold time plus the register's clock latency. Counted as
hold cells in repeater trees rooted at an input port, that is 1,265 a
partition and 3,545 at the top, 8,605 over the block. The message of commit
b5f1179 gives 8,549 for this count, from the first measurement, whose exact
cut was not recorded. Other cuts of W1's data give 8,449 to 8,645. Shift
holds only 176 of the partition's hold cells and 312 of the top's.

The nets and paths that hold the most:

- ``scan_en`` in the partition, 536 repeaters over 10,629 sinks, 487 of them
  setup repair at placement; at the top, 416, 407 of them limit repair from
  global placement.
- The top's paths to ``cfg_rdata[*]`` outputs, 15 hold buffers each, from
  ``cfg_clk`` registers to the register port's outputs, whose hold budget
  the paths must meet.
- The partition's ``tbl_base[*]`` and ``tbl_size[*]`` into the address
  engine's load registers, 4 hold buffers each.
- The top's ``u_part1`` result nets (``pres_result[*]``), 15 to 17 hold
  buffers each.

Changes and what they moved
===========================

Each change below answers a line of the report above and was judged at
placement or global route of the tree's layouts before the next was made.
Figures are the flow's own at global route (slow corner, ``func``) unless a
sign-off run is named. Power at a stage comes from ``make power-LEVEL
STAGE=...`` (typical corner, activity simulated from the workload's port
dump), which read 47.74 mW for release 1.1's RTL at the partition's global
route where sign-off gave 47.46 mW for the routed layout, both without the
register files' fixed 17.5 mW.

.. list-table::
   :header-rows: 1
   :widths: 8 10 34 48

   * - run
     - commit
     - change, and the line of the report that it answers
     - what it moved
   * - X1
     - aa9ea51
     - Every stage estimates wires by the kit's extraction rules rather than
       the platform's single 32 ohm/um, which priced the top's long M6 and
       M7 wires at more than twice their resistance (repair of the top's
       long wires by interface).
     - top placement: 6,377 rebuffer cells of the timing-driven placer to
       4,507; top at global route 31,559 to 27,903 placed cells (with X2),
       setup WNS +63.6 to +75.1 ps; partition unchanged at 32,728
   * - X2
     - d7edae0
     - Hold repair pads with ``HB4xp67`` delay cells and the buffers are
       barred meanwhile, since release 1.1's partition carries 2,325 hold
       cells, all of them ``BUFx2`` and ``BUFx4`` (hold repair by mode and
       ends).
     - partition hold cells 2,325 to 1,670, all but 176 of them ``HB4``,
       setup WNS +36.7 to +32.1 ps, logic power 12.43 to 12.23 mW; top hold
       cells 5,364 to 1,864, setup WNS +74.9 ps
   * - X3
     - 33609f6, 6f1f7dd, c2ba092
     - The register files' write masks stay on synthesis's one tie net,
       which repair of limits had split into a tie cell a pin: 448 of the
       partition's 455 tie cells (ties).
     - partition tie cells 455 to 8; placed cells 32,436 to 31,753
   * - X4
     - 9489243, reverted by e9943ba
     - Partition inputs take a minimum input delay of 25 ps, since the top
       drives them from registers on the same tree (hold repair at input
       ports).
     - partition hold cells 1,485 to 772, placed cells 31,035, logic power
       11.58 mW; refused by sign-off's constraint check in trial run V1
       (below), so taken back
   * - X5
     - 30b4a40
     - The register files' read and write port clocks are gated by their
       own enables through ``lse_clock_gate`` (open in scan shift, after the
       MBIST multiplexer), since the kit's view charges 1.345 pJ to every
       edge of ``rclk`` and ``wclk`` and the seven macros drew 34.92 mW a
       partition on top of the fixed 17.5 mW whether used or not (macro
       power, the largest group).
     - partition's macros 34.92 to 5.96 mW; partition 47.46 to 17.24 mW
       without the fixed part; mutants 26 of 30 at each level as in 1.1
       (control 90%); bench 17 of 17
   * - X6
     - a749227
     - Global placement leaves the netlist to the repairs after it
       (``-keep_resize_below_overflow 0``), since the repairs after it buffer
       on the final places (repair by step: the timing-driven placer's
       1,055 buffers a partition and 4,555 at the top).
     - top 27,792 to 27,613 placed cells, setup WNS +42.8 to +77.5 ps;
       partition 31,082 to 31,003, +24.1 to +28.5 ps
   * - X7
     - b5f1179
     - Input ports are buffered by ``HB4xp67``, since 8,605 of release
       1.1's 15,477 hold cells stand in the trees behind an input port with
       a minimum delay of 0 (hold repair by the clocks at the path's ends;
       the commit's message gives 8,549 from the first count).
     - partition hold cells 1,680 to 1,461, placed cells 31,731 to 31,377,
       setup WNS +37.4 to +26.0 ps
   * - X8
     - not kept
     - Clock-tree settings for fewer tree buffers and a scan enable held at
       0 by case analysis in the layout's repair (clock tree, hold repair in
       shift).
     - more placed cells or less slack at global route than X7 in each
       trial, so dropped; their figures were not kept
   * - spares
     - 8c67451, 062cf41
     - The spare plan of the specification (Spare cells): 37 groups at the
       top, 5 a partition, with three-input gates, ``AOI22`` and ``OAI22``
       and a flop a group.
     - 1,032 spare cells over the block (672 top, 90 a partition), 744
       more than release 1.1's 288

Trial runs
==========

Two whole sign-off runs of the partition judged the changes before the
release. V1 ran at commit b6bb25c, with the partition inputs' later minimum
delay of X4. Its partition passed 26 checks and drew 35.557 mW (setup
+41.1 ps, hold +10.1 ps), but the ``sdc`` check refused the minimum input
delay::

    input_delay/func: bank_mask[0] ... and 797 more: [0.025, 0.667] ns
    against the mean clock arrival at SS (min at most 0, max at least 0.667)

Sign-off's limits want a block's inputs to be able to change at the clock
edge, so commit e9943ba took the partition's inputs back to a minimum delay
of 0, and X7 then padded them with delay cells at the ports instead. V2 ran
at commit 062cf41, with X7 and the spares. The partition passed 27 checks
and failed only ``record``, since its figures had moved from release 1.1's
(36.474 mW against 64.962, wire length 339,090 um against 355,533), which
the release's recorded run renews. Its layout is the release's, bit for bit.

A first release run (R0) at commit 6ef08f0 was stopped after 48 minutes.
Its partition run gave SIGNOFF PASS (28 checks), but ``make handoff``
refused its own set::

    commit 6ef08f0 made 33 files, such as chibaite_lse/chibaite_lse.gds
    commit 6ef08f0-dirty made 2 files, such as chibaite_lse/chibaite_lse_mbist.txt
    FAIL hand-off manifest: 2 faults in build/handoff

The partition's recorded run renews ``runs/signoff.csv`` while the hand-off
is made beside it. In release 1.1 the partition's figures had not moved, so
the record had not changed the file. Commit 2dd232a leaves the record out of
the hand-off's test for a changed checkout, since no hand-off file is made
from it, and the release run below started again from a clean clone of it.
The 15 own checks that R0 ran before it stopped all passed.

Release run R1 and the top's pins
=================================

R1 is one ``make release`` at commit 2dd232a from a clean clone with an
empty build folder, the router on eight threads and sign-off on every core.

.. list-table::
   :header-rows: 1

   * - step
     - started (UTC)
     - took
     - result
   * - partition synthesis, layout, GDS and views
     - 18:40
     - 4 min
     - 31,788 placed cells, no router violation
   * - partition sign-off (P12, recorded), beside the top's layout, the
       bench, the hand-off and the own checks
     - 18:45
     - 41 min
     - SIGNOFF PASS lse_partition, 28 passed
   * - top synthesis, layout and GDS
     - 18:45
     - 27 min
     - final layout at 19:10, GDS at 19:12
   * - ``make handoff``
     - 19:12
     - 9 min
     - 35 files at commit 2dd232a, revision 1.2; netlist simulations 12 of 12
       at each level, 28 views read back
   * - own checks before the top's run
     - 19:21
     - 11 min
     - 15 of 15 passed
   * - frozen check's start, release 1.0's top rebuilt
     - 19:32
     - 12.5 min
     - DEF equal to T10's (SHA-256 ef8c6440d567f3d0)
   * - top sign-off (T12, recorded), beside the partition's release run
     - 19:45
     - stopped after 46 min
     - ``frozen`` failed on the pins, every other check so far passed
   * - partition release run (P12r)
     - 19:45
     - 51 min
     - SIGNOFF PASS lse_partition, 29 passed, the record check among them

T12's ``frozen`` check found 357 of the top's 845 south-edge pins moved from
release 1.0's places and 209 changes of order, all of them in the groups
that the pin placer spreads over the south edge (165 key and result pins,
81 of the register port, 47 scan and TAP pins, 62 memory pins and the
clocks and resets)::

    fail pins: 357 changes: cfg_ack (was M5 329.424 0.0 329.448 0.084,
      is M5 335.952 0.0 335.976 0.084), ...
    fail pin_order: 209 changes: cfg_ack (was bottom edge after cfg_wdata[8],
      is bottom edge after cfg_addr[10]), ...

The pin placer places each group inside its span by the wire length to the
cells and block pins that the pins drive, and revision 1.2's netlist and the
partitions' new pins gave it other lengths. The pass-through pins, which the
floorplan places level with the partitions' own, did not move. No earlier
run had judged a 1.2 top against the frozen start, since V1 and V2 signed
off the partition alone. Commit 87347b6 places the 845 pins from a table of
release 1.0's final DEF (``flow/chibaite_lse/south_pins.tsv``, written by
``scripts/frozen_pins.py``, ``make south-pins``). On the new floorplan all
1,389 signal pins are the same text as in that DEF. T12 was then stopped, and
the release's own top release run (T12r) was not started.

T13 is the top's recorded sign-off run on the layout of commit 87347b6,
built in a checkout whose build folder held R1's partition, partition run
and frozen start, so that only the top was laid out again (from 20:06). Its
``frozen`` check passed 4 of 4, and ``electrical`` failed in every mode and
corner::

    fail slew/func/SS: 54 pins over; worst u_part1/part_id[0] 3.875 ns
      (at most 0.32), u_tap.dr[11]$_DFFE_PN0P_/SETN 3.796 ns (at most 0.32)

Synthesis puts every constant 1 of the top on one tie net: the reorder
macros' 256 write-mask pins, the TAP's set pins and the partitions' numbers.
X3 keeps a write-mask net whole, which in the partition holds only masks,
but at the top it left one ``TIEHIx1`` driving 311 pins across the die. The
flow's own final report had listed the same pins. R1's top carried the same
net, so T12 would have failed here too. Commit 28e90ec moves the top's
write masks to a tie cell of their own at the floorplan and leaves the other
54 pins to the repairs, which gave them 11 more tie cells; the flow's final
report then lists no slew violation. T13 was stopped after 54 minutes, with
every other check so far passed.

T14 is the top's recorded sign-off run on the layout of commit 28e90ec,
built the same way from R1's partition (from 21:16), with the hand-off and
the own checks of that checkout beside and after it.

T14 ran from 21:32 to 22:41 (4,110 s), sign-off on every core, beside the
hand-off and own checks of its checkout:

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - top sign-off (T14, recorded)
     - SIGNOFF PASS chibaite_lse, 30 passed (``frozen`` 4 of 4,
       ``electrical`` 25 of 25, ``levels`` and the power goal among them)
   * - ``make handoff``
     - 35 files, manifest at commit 28e90ec naming revision 1.2; netlist
       simulations 12 of 12 at each level, 28 views read back
   * - own checks
     - 15 of 16 passed; ``own-check-targets`` failed on the placed cells
       alone (156,014 against 150,000)

T14's main figures against T11's:

.. list-table::
   :header-rows: 1

   * - figure
     - T11
     - T14
   * - power at the workload, whole block
     - 301.97 mW
     - 169.40 mW
   * - setup slack, hold slack
     - +72.1 ps, +10.1 ps
     - +92.8 ps, +10.1 ps
   * - static IR drop, VDD and VSS
     - 1.707%, 1.798%
     - 0.960%, 0.859%
   * - placed cells of the top
     - 32,487
     - 28,862
   * - synthesized cells (sign-off's count)
     - 17,823
     - 18,842
   * - wire length
     - 648,463 um
     - 650,221 um
   * - flat timing, port paths: setup and hold
     - +88.9 ps, +3.2 ps
     - +65.2 ps, +13.7 ps

Every figure of ``runs/signoff.csv`` moved against release 1.1's and is
recorded with the runs that made it: the partition's by P12 and the top's by
T14. Power fell with the port clock gates (macros) and the repairs. Setup
moved with the new layouts (partition +55.7 to +39.2 ps, still 24 ps over
the margin of revision 1.2; top +72.1 to +92.8 ps). Hold moved from +8.5 to
+9.8 ps in the partition. The wire length fell by 16,442 um in the partition
with fewer buffers and rose by 1,758 um at the top. Synthesized cells rose
by 16 in the partition and 1,019 at the top, with the port clock gates and
the untraced growth of the top's logic below. Timed endpoints rose, with the
new clock gates and spare flops among them (partition 101,087 to 101,182,
top 74,941 to 75,160),
and cell area fell (partition 6,562 to 6,503 um2, top 5,130 to 4,807 um2).

Revision proof (E2)
===================

``make equiv-revision`` at commit 2dd232a (the RTL is the same at 87347b6 and 28e90ec)
read release 1.1's RTL from commit 7f72049 with ``git archive``, wrote
revision 1.2's two codes into that copy's package and proved each level of
this tree equal to it. Both trees take this tree's behavioural models of the
register files in place of the macros' views, so that each bit of the arrays
is a register and a clock gate before a port clock is taken as the enable of
those registers. The run took 1,323 s, and every proof ended
with exit 0 (equivalent): the partition's pair proof paired 52,324
registers, with 14 cells of the new netlist unpaired, as many as its new port
clock gates, and the top's 247,643, with 1,250 and 1,314 cells unpaired, as
many as the clock gates of each netlist. The top's proofs run with the
checker's control rule off, so glitches on clocks and resets are not looked
for there.

Power and cells of revision 1.2
===============================

The same scripts on P12, T14 and their runs at the slow corner
(``make power-ss-LEVEL``, run on those builds outside the release run), with
W1 beside them. Power is the whole block's, four partitions and the top's
own cells:

.. list-table::
   :header-rows: 1

   * - power by kind, whole block (mW)
     - release 1.1 (W1)
     - revision 1.2 (P12, T14)
     - leakage at SS, 1.1
     - leakage at SS, 1.2
   * - register files, internal (Liberty)
     - 154.977
     - 23.728
     - 0.000
     - 0.000
   * - register files, stated
     - 80.000
     - 80.000
     - 0.000
     - 0.000
   * - register files, switching and leakage
     - 4.583
     - 4.604
     - 4.125
     - 4.125
   * - registers, with their clock pins
     - 17.267
     - 17.437
     - 0.186
     - 0.189
   * - clock tree buffers
     - 15.863
     - 16.497
     - 0.035
     - 0.035
   * - clock gates
     - 0.624
     - 0.790
     - 0.074
     - 0.075
   * - pass-through bus
     - 15.024
     - 14.129
     - 0.017
     - 0.010
   * - limit repair buffers
     - 4.636
     - 4.359
     - 0.089
     - 0.052
   * - setup repair, buffers and rebuilt logic
     - 0.829
     - 1.311
     - 0.032
     - 0.025
   * - hold buffers
     - 2.126
     - 0.746
     - 0.024
     - 0.003
   * - port buffers
     - 1.656
     - 1.384
     - 0.006
     - 0.005
   * - other logic
     - 4.385
     - 4.356
     - 0.221
     - 0.215
   * - ties, spares, lockup latches
     - 0.001
     - 0.057
     - 0.001
     - 0.004
   * - total
     - 301.970
     - 169.398
     - 4.810
     - 4.739

.. list-table::
   :header-rows: 1

   * - placed cells by kind
     - partition, 1.1
     - partition, 1.2
     - top, 1.1
     - top, 1.2
     - block, 1.1
     - block, 1.2
   * - register
     - 10,628
     - 10,628
     - 6,487
     - 6,487
     - 48,999
     - 48,999
   * - clock gate
     - 288
     - 302
     - 98
     - 106
     - 1,250
     - 1,314
   * - logic
     - 15,139
     - 15,135
     - 11,024
     - 12,010
     - 71,580
     - 72,550
   * - lockup latch
     - 0
     - 0
     - 2
     - 2
     - 2
     - 2
   * - clock tree
     - 815
     - 925
     - 654
     - 704
     - 3,914
     - 4,404
   * - port buffer
     - 1,252
     - 1,252
     - 1,228
     - 1,328
     - 6,236
     - 6,336
   * - tie
     - 450
     - 3
     - 334
     - 78
     - 2,134
     - 90
   * - limit repair
     - 1,059
     - 946
     - 5,802
     - 4,764
     - 10,038
     - 8,548
   * - setup repair
     - 1,167
     - 953
     - 573
     - 1,387
     - 5,241
     - 5,199
   * - hold repair
     - 2,325
     - 1,554
     - 6,177
     - 1,324
     - 15,477
     - 7,540
   * - spare
     - 45
     - 90
     - 108
     - 672
     - 288
     - 1,032
   * - total
     - 33,168
     - 31,788
     - 32,487
     - 28,862
     - 165,159
     - 156,014

The register files' internal power fell from 154.98 to 23.73 mW with the
port clock gates, and is now what their reads and writes cost. The clock tree
drew 0.63 mW more, for the branches that the 64 new gates add. Hold cells
fell from 15,477 to 7,540 and ties from 2,134 to 90, while spares rose by
744 and clock tree cells by 490. The partition's largest net is still
``scan_en``, and half of the top's 1,324 hold cells sit behind its
memory-response, key and result ports (267, 243 and 163).

Pictures
========

Release 1.1's top (T11) and partition (P11), then revision 1.2's (T14 and
P12), as ``make pictures`` draws them:

.. image:: ../doc/layout_revision_1_1.png
   :width: 600
   :alt: release 1.1's routed top level

.. image:: ../doc/layout.png
   :width: 600
   :alt: revision 1.2's routed top level

.. image:: ../doc/layout_partition_revision_1_1.png
   :width: 400
   :alt: release 1.1's routed partition

.. image:: ../doc/layout_partition.png
   :width: 400
   :alt: revision 1.2's routed partition

At this scale the pictures differ little: the macros, the partitions and
the supply straps stand where they stood, and the cells that revision 1.2
took out were buffers spread over the whole area.

Targets
=======

The target report (``own-check-targets``) judged the five targets of the
specification on P12 and T14 after T14 ended:

.. list-table::
   :header-rows: 1

   * - target
     - bound
     - measured
     - verdict
   * - whole-block power
     - at most 272 mW
     - 169.40 mW (T14)
     - met
   * - partition power
     - at most 58.5 mW
     - 36.47 mW (P12)
     - met
   * - placed cells, whole block
     - at most 150,000
     - 156,014 (4 x 31,788 + 28,862)
     - MISSED
   * - setup slack, partition and top
     - at least +15 ps
     - +39.2 ps, +92.8 ps
     - met
   * - hold slack, partition and top
     - at least +5 ps
     - +9.8 ps, +10.1 ps
     - met

The placed-cell target is missed after four changes at its causes (X1, X2,
X3, X7), and the fifth (X4) is refused by sign-off. Port buffers (6,336 over
the block), hold cells behind the inputs (3,225), the top's limit repair on
its long wires (4,764) and the spare plan (1,032) set what is left. The
target stays in ``signoff/pending`` under the project's own key
``placed_cells`` and in the README's targets table with this figure. The
power targets are met and bounded as ``[[goal]]`` in both configurations.

What failed or was not run
==========================

- No clean ``make release`` holds the two mends. R1 ran at 2dd232a; T13 and
  T14 ran in checkouts of 87347b6 and 28e90ec whose build folders took R1's
  partition, its sign-off runs and the frozen start, and no release run
  (``signoff run --release``) of the top was made.
- T12 and T13 were stopped, so only the lines quoted above are kept from
  them. R0 was stopped after its partition run.
- The X8 trials' figures were not kept, only that each was worse than X7.
- W1's count of hold cells behind input ports was not reproduced exactly:
  this record counts 8,605, the message of commit b5f1179 gives 8,549 from
  the first measurement, whose cut was not recorded.
- W1's top power run named the partition's measured power in a
  configuration of its own, since a power-only run of the top counts each
  partition at 0 mW.
- The top's synthesized logic grew by 986 cells against release 1.1's
  netlist (12,010 against 11,024), which is not traced to a cause.
- ``make test-equiv-revision`` was last run at commit b272603 and not again
  for this record.
- The clock insertion delays of revision 1.2 were not read out; the
  clock-skew own check's spreads are given.
