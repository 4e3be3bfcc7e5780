============================================
E1, P11 and T11: revision 1.1, release run
============================================

Revision 1.1 is release 1.0 changed by metal alone (specification,
Revisions). One ``make release`` at commit 7f72049, from a clean clone with
an empty build folder, rebuilt release 1.0's layouts from commit 3795164,
patched the top on its spare cells (the patch stage, E1), and ran sign-off's
recorded run (P11, T11) and release run (P11r, T11r) of each level, the
hand-off and the own checks. Router on eight threads, sign-off on every
core.

Steps and times
===============

.. list-table::
   :header-rows: 1

   * - step
     - started (UTC)
     - took
     - result
   * - release 1.0's partition, rebuilt from its commit
     - 09:51
     - 5 min
     - byte-identical to P10
   * - release 1.0's top, rebuilt
     - 09:56
     - 17 min
     - byte-identical to T10
   * - partition sign-off (P11), beside the top's rebuild, the patch, the
       bench, the hand-off and the own checks
     - 09:56
     - 34 min 44 s (2,084 s)
     - SIGNOFF PASS lse_partition, 27 passed
   * - top synthesis and patch stage (E1)
     - 10:13
     - 7 min
     - final layout at 10:19, GDS at 10:22
   * - ``make handoff``
     - 10:22
     - 9 min
     - 35 files, manifest at commit 7f72049, revision 1.1
   * - own checks
     - 10:31
     - 13 min
     - 15 of 15 pass
   * - top sign-off (T11), beside the partition's release run (P11r)
     - 10:44
     - 81 min 28 s (4,888 s)
     - SIGNOFF PASS chibaite_lse, 30 passed
   * - partition release run (P11r)
     - 10:44
     - 41 min 53 s (2,513 s)
     - SIGNOFF PASS lse_partition, 28 passed, the record check among them
   * - top release run (T11r), alone
     - 12:06
     - 73 min 41 s (4,402 s)
     - SIGNOFF PASS chibaite_lse, 31 passed, the record, level and frozen
       checks among them; the release ended at 13:20 with status 0

Base
====

``make base`` (part of the release run) read commit 3795164 from the
repository's history with ``git archive`` into ``build/base/source`` and ran
its own makefiles there: the partition in 5 min, the top in 15 min. Both
levels came out byte-identical to release 1.0's P10 and T10:

.. list-table::
   :header-rows: 1

   * - file
     - P10/T10 and the rebuilt base (SHA-256, first 16 digits)
   * - top ``final.def``
     - ef8c6440d567f3d0
   * - top ``final.v``
     - 14a9fe9ecce9b40c
   * - top ``final.spef``
     - c555febc26aacbf6
   * - partition ``final.def``
     - eab2e1a70273f663
   * - partition ``final.v``
     - 07797dac26b620ae
   * - partition ``final.spef``
     - f6f18d555d265441
   * - partition ``lse_partition_SS.lib``
     - b4ff9c4b8276f28c

The partition of revision 1.1 is that build's, copied. The own check
``own-check-partition-unchanged`` found its 11 views (DEF, both netlists, both
parasitics files, LEF, Liberty at SS, TT and FF, scan chains) equal to the
base's and the partition cell of the top's GDS empty in a layer XOR with the
base's partition GDS (48 layers). Sign-off's ``[frozen]`` check cannot judge
the partition: it stops with "frozen.start is the final layout itself"
(trial with the base's DEF as start).

Patch (E1)
==========

The comparison (``tools/eco_diff.sh``) proved release 1.0's routed top equal
to its synthesized netlist and named the five registers whose next state the
resynthesized RTL changes: ``u_reg_file.read_q[0]``, ``[1]``, ``[2]``,
``u_tap.dr[28]`` and ``[29]``. A direct comparison of the routed netlist
with the new one left 3,862 points unpaired in a trial, because the
checker pairs registers by behaviour.

``eco_patch.py`` planned 24 gates (9 inverters, 5 NAND2, 10 NOR2) from the
change file. Besides the five old next-state nets, their inputs are 11 nets
of the base, each proved equal to the function it stands for over every
combination of its inputs: the access term, address bit 3 in both
polarities, address bits 0, 1 and 2, the zero tests of address bits 4 to 7
and 8 to 11, ``table_busy`` and ``flush_busy`` (both inverted) and the TAP's
Capture-DR with IDCODE selected. Two of them (``_4984_``, address bit 2, and
``_5107_``, the inverted ``table_busy``) have wires on M5 and above, so they
keep their wiring and get a branch. Simulated on 8,192 vectors, each patched
next state equals the new netlist's.

``patch.tcl`` put each gate on the nearest free spare of its function and
seven buffers behind the RVT NAND2 and NOR2 gates whose loads lie more than
40 um away:

.. list-table::
   :header-rows: 1

   * - change
     - gates
     - groups (gates)
   * - ID register (``read_q[0]``, ``[1]``)
     - 10
     - 6 (6), 7 (3), 5 (1)
   * - STATUS.idle (``read_q[2]``)
     - 10
     - 7 (3), 8 (4), 5 (3)
   * - IDCODE (``dr[28]``, ``[29]``)
     - 4
     - 4 (4)
   * - buffers
     - 7
     - 6 (2), 7 (2), 4, 5, 8

The gates stand 8.3 to 86.4 um from the middle of their inputs and loads.
Groups 6 and 7, either side of the register file, had too few spares, so
the plan also took groups 4, 5 and 8; nothing was missing from the top's
12 groups as a whole. The connections report lists 60 pins cut from a net
and moved to another (``reports/patch_connections.rpt``).

The 52 nets with changed pins (50 routed again, the two above branched, two
tie nets of used-up groups left with their tie cell alone) were routed on
M2 to M4 in a scratch design in which every other net's wires were fixed
shapes, 1,575.5 um in all, with no violation from the router, and spliced
into the final DEF. The longest are the buffers' outputs in groups 5 and 8
(155.6 and 106.3 um).

Timing at the patched registers, worst over every mode and corner of the
flow's own extraction (``reports/patch_timing_before.rpt``, ``_after.rpt``):

.. list-table::
   :header-rows: 1

   * - D pin
     - setup before (ps)
     - setup after (ps)
     - hold before (ps)
     - hold after (ps)
   * - ``read_q[0]``
     - 377.1
     - 142.4
     - 36.7
     - 109.0
   * - ``read_q[1]``
     - 390.3
     - 129.7
     - 36.3
     - 104.5
   * - ``read_q[2]``
     - 284.5
     - 55.0
     - 36.2
     - 125.6
   * - ``dr[28]``
     - 910.8
     - 734.1
     - 39.5
     - 105.2
   * - ``dr[29]``
     - 894.7
     - 771.1
     - 40.8
     - 82.5

Trials before the release run found three faults that the stage now
handles: an RVT NOR2x1 driving 53 um gave 475 ps of slew at SS (now
buffered), the router routed other patch nets over a branched net's old
wire that the scratch design had left out (now held, found by the patch
scripts' self-tests), and sign-off's extraction cut a branch off its net
where the branch ended on its old wire with a redundant segment (now left
out).

Frozen check
============

T11's ``frozen`` check compared the final layout with release 1.0's final
top DEF (``build/chibaite_lse/base.def``) and passed all 17 items::

    ports, placement, base_layers, clock_tree, pins, pin_order, outline: 0 changes
    layer/M5 .. layer/M9, layer/V4 .. layer/V8: 0 changes
    cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 52

A trial with M1 in the held layers failed with 44 changes on M1, all of them
the pads of the patch's new V1 vias, so M1 stays out of the list. The masks
that change are M1, V1, M2, V2, M3, V3 and M4. Nothing is listed under
``except``.

Sign-off
========

Lines from the reports of T11:

.. code-block:: text

    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  frozen       17 of 17 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  slack        96 of 96 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 220 of the die's 1098 windows; --seed draws others
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS chibaite_lse: 30 passed; not applicable: antenna, rebuilt, faults, record

and of T11r, sign-off's release run of the top on the same build:

.. code-block:: text

    PASS  record       every figure within its bar of runs/signoff.csv
    PASS  levels       build/signoff/lse_partition.release/report.json says PASS
    SIGNOFF PASS chibaite_lse: 31 passed; not applicable: antenna, rebuilt, faults

``equiv`` compares the patched netlist with the resynthesized RTL and
``rtl`` with the RTL, so the patch is proved against both. The partition's
P11 gave the figures of P10, as its layout is P10's.

Figures of T11 that moved against ``runs/signoff.csv`` (release 1.0's T10)
are recorded there:

.. list-table::
   :header-rows: 1

   * - figure
     - T10
     - T11
     - cause
   * - setup slack
     - +72.131 ps
     - +72.142 ps
     - the patch's wires beside other nets change their coupling
   * - hold slack
     - +10.193 ps
     - +10.118 ps
     - the same
   * - power
     - 301.968 mW
     - 301.970 mW
     - the spares that the patch uses now switch
   * - wire length
     - 646,985 um
     - 648,463 um
     - the patch's 1,575.5 um less the old wires of the rerouted nets
   * - synthesized cells
     - 17,808
     - 17,823
     - the idle term in the register file's read multiplexer of the new RTL

Every other figure equals T10's: IR drop 1.707% (VDD) and 1.798% (VSS),
coverage 99.5% of lines and 99.2% of branches, mutants 26 of 30 and 18 of
20, DRC 0.

Own checks and hand-off
=======================

The own checks ran at commit 7f72049 before the top's sign-off and all 15
passed, among them the two new ones:

.. code-block:: text

    PASS own-check-partition-unchanged (partition unchanged: 11 views equal the base's, GDS XOR empty)
    PASS own-check-shift-exceptions (shift hold exceptions: mux selects are test_mode AND scan_en,
         428 endpoint cells clocked through the muxes with SE held by scan_en)
    PASS own-check-mbist-netlist (MBIST through the TAP: all 32 macros pass March C-, ...)
    PASS own-check-flat-timing (flat timing: worst setup 46.8 ps (func SS), worst hold 8.8 ps
         (func FF); ports setup 88.9 ps (func SS), hold 3.2 ps (func FF) in 8 sessions)
    PASS own-check-selftest (self-tests: every check failed on its broken inputs)
    own checks: all 15 passed

The hand-off set has 35 files, the shift-mode views of both levels among
them, and its manifest names revision 1.1 for every file. The testbench ran
12 of 12 runs on each level's routed netlist and the MBIST through the TAP on
the routed top, and 28 views were read back.

Spare inventory
===============

Release 1.0 placed 108 spares at the top in 12 groups along the south strip
and 45 in each partition in 5 groups. A group has two inverters (``INVx2``),
two buffers (``BUFx2``), two ``NAND2x1`` and two ``NOR2x1``, one of each in
RVT and LVT, and a ``TIELOx1`` that holds their inputs low. Revision 1.1's
patch took 31 of the top's 96 spares besides the tie cells, 24 logic gates
and 7 buffers, and none of the partitions' spares. The figures below come
from the patch stage of the release run E1 (``make release`` at commit
7f72049): its
``reports/patch_spares.rpt``, ``patch_buffers.rpt``,
``patch_connections.rpt``, ``patch_wires.rpt``, ``patch_timing_before.rpt``
and ``patch_timing_after.rpt``, and the spares' places in its ``final.def``.
``reports/final_spares.rpt`` still counts 108 spares, 12 of each master,
since the patch only rewires them.

Spares used
-----------

.. list-table::
   :header-rows: 1
   :widths: 30 8 8 8 8 8 30

   * - Change
     - Gates
     - INV
     - NAND2
     - NOR2
     - BUF
     - Groups
   * - ID register (``read_q[0]`` and ``[1]``)
     - 10
     - 2
     - 3
     - 5
     - 3
     - 6 (6 gates, 2 BUF), 7 (3, 1 BUF), 5 (1)
   * - STATUS.idle (``read_q[2]``)
     - 10
     - 5
     - 2
     - 3
     - 3
     - 7 (3, 1 BUF), 8 (4, 1 BUF), 5 (3, 1 BUF)
   * - TAP IDCODE (``dr[28]`` and ``[29]``)
     - 4
     - 2
     - 0
     - 2
     - 1
     - 4 (4, 1 BUF)
   * - total
     - 24
     - 9
     - 5
     - 10
     - 7
     - groups 4 to 8, 31 spares

11 of the gates are RVT copies (4 INV, 2 NAND2, 5 NOR2) and 13 LVT (5 INV,
3 NAND2, 5 NOR2). The LVT copies went first to the gates that feed
``read_q[1]`` and ``read_q[2]``, and another gate took the LVT copy where the
RVT one of its nearest group was already used. The gates stand 8.3 to
86.4 um (42.5 um on average, along x and y) from the middle of their inputs
and loads. The two gates shared by the ID and STATUS compares are counted
with the ID register.

The two address compares (0x000 for ID, 0x008 for STATUS) took 6 and 4 gates
only because the base already held the zero tests of address bits 4 to 7 and
8 to 11, both polarities of bits 0 to 3 and the access term. The planner
found all of them among the base's nets.

Buffers
-------

The patch stage puts a spare ``BUFx2`` of the gate's own group behind every
RVT ``NAND2x1`` and ``NOR2x1`` whose farthest load lies more than 40 um away
(along x and y, from the gate to the load). All seven RVT NAND2 and NOR2 of
the patch passed that distance, so each got a buffer, and none was left
without one. Five buffers are RVT copies. In groups 6 and 7 the RVT buffer
had already gone to the group's other RVT gate, so those two took the LVT
copy.

.. list-table::
   :header-rows: 1
   :widths: 24 20 34 11 11

   * - Gate (spare)
     - Buffer
     - Drives
     - Load (um)
     - Wire (um)
   * - ``spare_6_nand2x1_r``
     - ``spare_6_bufx2_r``
     - ``spare_7_nor2x1_l`` and ``spare_7_invx2_r``
     - 52.4
     - 52.8
   * - ``spare_6_nor2x1_r``
     - ``spare_6_bufx2_l``
     - ``spare_7_nand2x1_l`` and ``spare_7_nand2x1_r``
     - 51.7
     - 51.8
   * - ``spare_7_nor2x1_r``
     - ``spare_7_bufx2_r``
     - D of ``u_reg_file.read_q[0]``
     - 56.8
     - 56.6
   * - ``spare_7_nand2x1_r``
     - ``spare_7_bufx2_l``
     - ``spare_8_invx2_l``
     - 51.1
     - 50.3
   * - ``spare_5_nor2x1_r``
     - ``spare_5_bufx2_r``
     - ``spare_8_nor2x1_l``
     - 152.8
     - 155.6
   * - ``spare_8_nor2x1_r``
     - ``spare_8_bufx2_r``
     - D of ``u_reg_file.read_q[2]``
     - 106.6
     - 106.3
   * - ``spare_4_nor2x1_r``
     - ``spare_4_bufx2_r``
     - D of ``u_tap.dr[28]``
     - 45.3
     - 45.6

The first two buffers feed both compares, since their gates are the two
shared ones. Each of the seven gates now drives only its buffer, over 0.5 to
1.0 um of wire inside the group.

The patch routed 1,575.5 um of wire on M2 to M4 over 50 nets. Two more nets,
the tie nets ``spare_6_low`` and ``spare_7_low``, kept only their tie cell's
pin and need no wire. The longest nets are the two buffer outputs of
155.6 um (group 5 to group 8) and 106.3 um (group 8 back to ``read_q[2]``),
and the output of the LVT ``spare_7_nor2x1_l`` with 105.2 um, which the rule
leaves unbuffered. The buffers added little wire, because each sits in its
gate's group and takes over the gate's long net.

Spares left
-----------

Groups are numbered from west to east. Positions are the middle of each
group's cells.

.. list-table::
   :header-rows: 1
   :widths: 8 18 38 36

   * - Group
     - x, y (um)
     - Used
     - Left
   * - 0 to 3
     - 26.4, 76.9, 127.5 (y 41.3), 178.0
     - none
     - all eight cells each
   * - 4
     - 228.6, 29.8
     - INV and NOR2, both flavours, BUF RVT
     - 2 NAND2, BUF LVT
   * - 5
     - 279.1, 29.8
     - INV and NOR2, both flavours, BUF RVT
     - 2 NAND2, BUF LVT
   * - 6
     - 329.7, 30.0
     - all eight
     - none
   * - 7
     - 380.2, 29.8
     - all eight
     - none
   * - 8
     - 430.7, 29.8
     - INV LVT, NAND2 LVT, NOR2 both flavours, BUF RVT
     - INV RVT, NAND2 RVT, BUF LVT
   * - 9 to 11
     - 481.3, 531.8, 582.4
     - none
     - all eight cells each

Unless noted, y is 29.8 um. The top has 65 of its 96 spare gates and
buffers left: 15 INV (8 RVT, 7 LVT), 19 NAND2 (10 RVT, 9 LVT), 14 NOR2 (7 in
each flavour) and 17 BUF (7 RVT, 10 LVT). Groups 6 and 7 are used up, and
their tie cells now drive nothing. The other ten tie cells still hold inputs
low. The partitions' 20 groups are untouched, and every partition tie net
still holds its 12 inputs (40 spares a partition, 160 in all).

Distance from the top's units
-----------------------------

A unit's centre is the mean of its cells' centres, and its x span covers
the middle 80% of them. Distances run along x and y from that centre
to a group's middle, as the patch stage measures them. The last four columns
count the spares left in the groups within 100 um. There is no
``u_queue`` at the top, and its glue logic (1,469 cells without a unit's
prefix) and repair buffers are left out.

.. list-table::
   :header-rows: 1
   :widths: 20 9 12 11 12 9 9 9 9

   * - Unit
     - Cells
     - Centre (um)
     - x span (um)
     - Nearest group (um)
     - INV
     - NAND2
     - NOR2
     - BUF
   * - ``u_counter_unit``
     - 4,727
     - 311, 36
     - 292 to 328
     - 6, 24.4
     - 0
     - 4
     - 0
     - 2
   * - ``u_reorder_window``
     - 3,391
     - 136, 34
     - 96 to 155
     - 2, 16.0
     - 6
     - 8
     - 6
     - 7
   * - ``u_result_merge``
     - 2,638
     - 225, 42
     - 197 to 269
     - 4, 16.1
     - 4
     - 8
     - 4
     - 6
   * - ``u_req_arbiter``
     - 1,444
     - 374, 44
     - 354 to 386
     - 7, 20.9
     - 1
     - 1
     - 0
     - 1
   * - ``u_rsp_crossbar``
     - 1,299
     - 410, 38
     - 348 to 485
     - 8, 28.8
     - 3
     - 3
     - 2
     - 3
   * - ``u_reg_file``
     - 1,111
     - 336, 37
     - 332 to 343
     - 6, 13.1
     - 0
     - 2
     - 0
     - 1
   * - ``u_key_dispatch``
     - 841
     - 105, 49
     - 53 to 136
     - 2, 30.2
     - 8
     - 8
     - 8
     - 8
   * - ``u_reorder_bist``
     - 334
     - 119, 21
     - 97 to 133
     - 2, 28.5
     - 6
     - 6
     - 6
     - 6
   * - ``u_mbist_ctrl``
     - 243
     - 267, 46
     - 237 to 310
     - 5, 28.2
     - 0
     - 4
     - 0
     - 2
   * - ``u_tap``
     - 223
     - 259, 41
     - 250 to 263
     - 5, 31.3
     - 2
     - 6
     - 2
     - 4
   * - ``u_reg_port``
     - 199
     - 334, 10
     - 330 to 339
     - 6, 24.4
     - 0
     - 2
     - 0
     - 1

The nearest group is close to every unit, but for the register file, the
register port, the counter unit and the request arbiter it is group 6 or 7,
which have nothing left. The spares of each kind that are still free lie much
farther out.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Unit
     - Nearest free INV
     - Nearest free NAND2
     - Nearest free NOR2
     - Nearest free BUF
   * - ``u_reg_file``
     - 101 um (group 8)
     - 64 um (group 5)
     - 152 um (group 9)
     - 64 um (group 5)
   * - ``u_reg_port``
     - 117 um (group 8)
     - 75 um (group 5)
     - 167 um (group 9)
     - 75 um (group 5)
   * - ``u_tap``
     - 93 um (group 3)
     - 31 um (group 5)
     - 93 um (group 3)
     - 31 um (group 5)
   * - ``u_counter_unit``
     - 126 um (group 8)
     - 38 um (group 5)
     - 139 um (group 3)
     - 38 um (group 5)
   * - ``u_req_arbiter``
     - 71 um (group 8)
     - 71 um (group 8)
     - 122 um (group 9)
     - 71 um (group 8)

Only 1% of the register file's cells, none of the register port's and 7% of
the request arbiter's lie within 50 um of a group that still has an INV,
NAND2 or NOR2. For the counter unit and the response crossbar it is about
60%, for the MBIST controller 79%, and for the TAP and the units farther west
99 to 100%.

The buffer rule adds a need of its own. A further RVT NAND2 or NOR2 with a
far load needs a free buffer in its own group, and groups 4, 5 and 8 have one
LVT buffer each. Where a group has none, the stage names the net in
``patch_buffers.rpt`` ("none left in group") and leaves the gate to drive the
load alone, without failing.

Cost of distance
----------------

The patch moved the slack at the changed registers as follows. Each figure
is the worst over every mode and corner, on the base's parasitics before and
the patch's after. Every worst setup path is at SS and every worst hold
path at FF.

.. list-table::
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - D pin
     - Setup before (ps)
     - Setup after (ps)
     - Hold before (ps)
     - Hold after (ps)
   * - ``u_reg_file.read_q[0]``
     - 377.1
     - 142.4
     - 36.7
     - 109.0
   * - ``u_reg_file.read_q[1]``
     - 390.3
     - 129.7
     - 36.3
     - 104.5
   * - ``u_reg_file.read_q[2]``
     - 284.5
     - 55.0
     - 36.2
     - 125.6
   * - ``u_tap.dr[28]``
     - 910.8
     - 734.1
     - 39.5
     - 105.2
   * - ``u_tap.dr[29]``
     - 894.7
     - 771.1
     - 40.8
     - 82.5

The worst path into ``read_q[2]`` (from ``u_key_dispatch.slots_used[2]``,
``func`` at SS) ends on two spares and a buffer::

     56.0 1410.2 v spare_7_invx2_l/Y (INVx2_ASAP7_75t_L)
     34.8 1445.1 ^ spare_8_nor2x1_r/Y (NOR2x1_ASAP7_75t_R)
     70.7 1515.7 ^ spare_8_bufx2_r/Y (BUFx2_ASAP7_75t_R)
     14.5 1530.3 ^ u_reg_file.read_q[2]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)

Group 8 had no LVT NOR2 left by then. Its RVT ``NOR2x1`` now drives only the
buffer, which takes the 106 um back to the register. In a trial of the same
patch without buffers that NOR2 drove the wire itself, took 137.2 ps from its
input to the D pin (120.0 ps now) and left the register 20.8 ps of slack.
The arrival is now 18.7 ps earlier, and the rest of the gain comes mainly
from the register's shorter setup time with the buffer's sharper edge. The
specification's estimate of 19 ps for 100 um (Sizes and margins, Spare cells)
counts the wire alone. The delay of a small gate or buffer into that load is
the larger part.

The rule leaves LVT gates unbuffered, and the slowest stages of the patch are
now two LVT ``NOR2x1`` in series on the worst path into ``read_q[1]`` (from
``engine_rst_n``, ``func`` at SS, 129.7 ps of slack)::

    135.0 1278.9 ^ spare_7_nor2x1_l/Y (NOR2x1_ASAP7_75t_L)
    150.7 1429.6 v spare_5_nor2x1_l/Y (NOR2x1_ASAP7_75t_L)
     40.8 1470.4 ^ spare_6_invx2_l/Y (INVx2_ASAP7_75t_L)

The first drives 105.2 um of wire, the second 52.3 um with the slow edge of
the first at its input. The path meets its target, but these two stages take
286 ps, more than any buffered stage of the patch. At the TAP the buffer
costs time instead, because the load of ``dr[28]`` is only 45 um away, and
that register keeps 734.1 ps against 770.0 ps in the trial without
buffers, still far more than it needs.

Changes the remaining spares cannot make
----------------------------------------

Gate counts follow the patch planner's own rule (each chain split in halves,
built from INV, NAND2 and NOR2) with no net of the base reused, and with
each register bit available in one polarity unless noted. Buffers that the
patch stage adds come on top of these counts.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Change
     - What it needs
     - What is left
   * - a new register bit (a control or status field, a TAP data register
       bit, a counter bit)
     - one flop on the right clock: ``SDFHx1`` on ``clk`` in the register
       file (334 flops there), on ``cfg_clk`` in the register port (84),
       ``DFFASRHQNx1`` on ``tck`` with ``trst_n`` in the TAP (50)
     - no flop in any group at either level. A latch from two NAND2 would be
       outside the scan chains and the timing model.
   * - a 12-bit address compare built from the address bits
     - 19 gates for 0x000 (8 INV, 6 NAND2, 5 NOR2), 16 for 0x0A4, 23 with
       the access term, 11 where both polarities of every bit exist
     - 2 NAND2 within 100 um of the register file, 48 logic gates on the
       whole top
   * - a change in the register file as large as one of revision 1.1's (10
       gates)
     - 10 gates and up to 3 buffers within about 50 um, on a path that kept
       280 to 390 ps
     - 2 NAND2 and 1 buffer within 100 um, the rest 100 to 170 um away, and
       ``read_q[2]`` already down to 55.0 ps
   * - a 12-bit equality compare of two fields
     - 67 gates (47 with both polarities)
     - 48 logic gates on the whole top
   * - a 32-bit two-way multiplexer, or a 32-bit field gated into the read
       word
     - 97 gates (96 NAND2), or 96 (64 NAND2 and 32 INV)
     - 19 NAND2 on the whole top

The patch stage maps each planned gate to a spare of its own kind. A NAND2
with both inputs joined would serve as an inverter, but the planner does not
do that, and it would not change the counts above by much. A new register
bit is also outside the change file's form, which gives each existing
register's next state and adds no state.

The partitions still have all 40 spares each, with the same limits: no
flop, and only two-input gates.


Not checked
===========

- DRC reads 220 of the top's 1,098 windows, as in release 1.0.
- The partition's ``[frozen]`` check cannot run (see Base); the own check
  stands in.
- The patch stage's own timing (flow extraction) is the only figure for the
  five patched paths apart from sign-off's whole-design slack.
- A picture of the patch was not made; ``doc/layout.png`` is T11's and equals
  T10's.
