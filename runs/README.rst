====
Runs
====

Each row is a run that decided something. Slack is at the slow corner in
``func`` (5% derates, 35 ps setup and 10 ps hold uncertainty), with ideal
clocks before the clock tree and propagated clocks after it. Hold at
placement is with ideal clocks and no hold repair. Area is the placed cell
area with macros, in um2. A dash means the stage did not produce that figure.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - P1
     - lse_partition
     - 6d604e9
     - placement
     - -114.6 before repair, +56.8 after
     - -614 before repair, 0 after
     - -8.7
     - -
     - -
     - 7,835
     - `P1, P2 <p1-p2-partition-inputs.rst>`__
   * - P2
     - lse_partition
     - 84bfed6
     - placement
     - +83.9
     - 0
     - +18.5
     - -
     - -
     - 7,850
     - `P1, P2 <p1-p2-partition-inputs.rst>`__
   * - P3
     - lse_partition
     - 84bfed6
     - clock tree
     - +33.2
     - 0
     - +10.2
     - -
     - -
     - -
     - `P3 <p3-scan-order-hold.rst>`__
   * - T1
     - chibaite_lse
     - top RTL before bef6c30
     - placement
     - -104.1 (stand-in views), -8.3 (rerun)
     - -1,552, -112
     - -
     - -
     - -
     - -
     - `T1, T2 <t1-t2-top-ports.rst>`__
   * - T2
     - chibaite_lse
     - 1cd066e
     - placement
     - +75.2
     - 0
     - +12.6
     - -
     - -
     - 62,984
     - `T1, T2 <t1-t2-top-ports.rst>`__

   * - P4
     - lse_partition
     - 84bfed6
     - sign-off (routed, GDS)
     - +50.6
     - 0
     - +9.6
     - 0
     - 0
     - 8,189 (6,410 in cells)
     - `P4, T3 <p4-t3-first-full-pass.rst>`__
   * - T3
     - chibaite_lse
     - 137d6d6
     - sign-off (routed, GDS)
     - +88.9 func, -74.5 capture
     - -
     - -47.9 shift
     - 0
     - 23 (1,164 router markers)
     - 63,329 (4,800 in cells)
     - `P4, T3 <p4-t3-first-full-pass.rst>`__

   * - P5
     - lse_partition
     - efbe7e2
     - sign-off (routed, GDS)
     - +60.8
     - 0
     - +9.85
     - 0
     - 0
     - 8,315 (6,536 in cells)
     - `P4, T3 <p4-t3-first-full-pass.rst>`__
   * - T4
     - chibaite_lse
     - efbe7e2
     - sign-off (routed, GDS)
     - +113.1
     - 0
     - +10.2
     - 0
     - 35 (1,082 router markers)
     - 4,885 in cells
     - `P4, T3 <p4-t3-first-full-pass.rst>`__

   * - P6
     - lse_partition
     - 998fd7a with macro M5 straps
     - routed, IR check
     - +41.5 (flow, 4 threads)
     - 0
     - +10.1 (FF, flow)
     - 0
     - 0
     - -
     - `P6 to T8 <p6-t8-grid-and-reorder-macros.rst>`__
   * - P7
     - lse_partition
     - 998fd7a with macro straps, core M5 at 2.7 um
     - routed, IR check
     - +21.6 (flow)
     - 0
     - +10.5 (FF, flow)
     - 0
     - 0
     - -
     - `P6 to T8 <p6-t8-grid-and-reorder-macros.rst>`__
   * - P8
     - lse_partition
     - 0abbd57
     - sign-off (routed, GDS)
     - +36.8
     - 0
     - +9.3
     - 0
     - 0
     - 8,330 (6,551 in cells)
     - `P6 to T8 <p6-t8-grid-and-reorder-macros.rst>`__
   * - T5
     - chibaite_lse
     - 998fd7a with upright reorder macros
     - routed
     - +33.7 (flow, 4 threads)
     - 0
     - +11.4 (FF, flow)
     - 0
     - 753 router markers
     - -
     - `P6 to T8 <p6-t8-grid-and-reorder-macros.rst>`__
   * - T6
     - chibaite_lse
     - 998fd7a with T5 and pins off the M5 track
     - routed
     - +58.4 (flow)
     - 0
     - +9.8 (FF, flow)
     - 0
     - 0 router markers
     - -
     - `P6 to T8 <p6-t8-grid-and-reorder-macros.rst>`__
   * - T7
     - chibaite_lse
     - 0abbd57
     - sign-off, stopped on a crossing fault
     - +60.5 (flow)
     - 0
     - +9.3 (FF, flow)
     - 0
     - 0
     - -
     - `P6 to T8 <p6-t8-grid-and-reorder-macros.rst>`__
   * - T8
     - chibaite_lse
     - 938d10b
     - sign-off (routed, GDS)
     - +43.0
     - 0
     - +11.0
     - 0
     - 0
     - 4,888 in cells
     - `P6 to T8 <p6-t8-grid-and-reorder-macros.rst>`__

   * - P9
     - lse_partition
     - 1f74ad1
     - sign-off (routed, ECO stage, GDS), SIGNOFF PASS
     - +55.7
     - 0
     - +8.5
     - 89 edges at global route, none left
     - 0
     - 8,341 (6,562 in cells, 3.3 of them in 45 spare cells)
     - `P9, T9 <p9-t9-closure.rst>`__
   * - T9
     - chibaite_lse
     - 1f74ad1
     - sign-off (routed, ECO stage, GDS), SIGNOFF PASS
     - +72.1
     - 0
     - +10.2
     - 105 edges at global route, none left
     - 0
     - 64,298 (5,130 in cells, 7.9 of them in 108 spare cells;
       partitions as macros)
     - `P9, T9 <p9-t9-closure.rst>`__
   * - P10
     - lse_partition
     - 3795164
     - release 1.0: sign-off (routed, ECO stage, GDS), SIGNOFF PASS; the
       layout of P9 bit for bit
     - +55.7
     - 0
     - +8.5
     - none left
     - 0
     - 8,341
     - `P10, T10 <p10-t10-release.rst>`__
   * - T10
     - chibaite_lse
     - 3795164
     - release 1.0: sign-off (routed, ECO stage, GDS), SIGNOFF PASS; the
       layout of T9 bit for bit
     - +72.1
     - 0
     - +10.2
     - none left
     - 0
     - 64,298
     - `P10, T10 <p10-t10-release.rst>`__
   * - P10r, T10r
     - both
     - 3795164
     - sign-off's release run on the build of P10 and T10, SIGNOFF PASS at both
       levels, figures within the record
     - as P10, T10
     - 0
     - as P10, T10
     - -
     - 0
     - -
     - `P10, T10 <p10-t10-release.rst>`__
   * - E1
     - chibaite_lse
     - 7f72049
     - revision 1.1's patch on T10's layout: 24 gates and 7 buffers on spare
       cells, 52 nets on M2 to M4
     - +55.0 at the patched registers (flow's extraction)
     - 0
     - +82.5 there
     - -
     - 0 (router)
     - 64,298
     - `E1, P11, T11 <e1-p11-t11-revision-1-1.rst>`__
   * - P11
     - lse_partition
     - 7f72049
     - release 1.1: sign-off of P10's layout, rebuilt from release 1.0's
       commit, SIGNOFF PASS
     - +55.7
     - 0
     - +8.5
     - none left
     - 0
     - 8,341
     - `E1, P11, T11 <e1-p11-t11-revision-1-1.rst>`__
   * - T11
     - chibaite_lse
     - 7f72049
     - release 1.1: sign-off of E1's patched top, ``frozen`` against T10,
       SIGNOFF PASS
     - +72.1
     - 0
     - +10.1
     - none left
     - 0
     - 64,298
     - `E1, P11, T11 <e1-p11-t11-revision-1-1.rst>`__
   * - P11r, T11r
     - both
     - 7f72049
     - sign-off's release run on the build of P11 and T11, SIGNOFF PASS at both levels, figures within the record
     - as P11, T11
     - 0
     - as P11, T11
     - -
     - 0
     - -
     - `E1, P11, T11 <e1-p11-t11-revision-1-1.rst>`__
   * - W1
     - both
     - 561aca5
     - release 1.1 measured again: power by group, unit and kind at the
       typical and slow corners, placed cells by kind and step
     - as P11, T11
     - 0
     - as P11, T11
     - -
     - -
     - as P11, T11
     - `W1 to T14 <w1-t14-revision-1-2.rst>`__
   * - X1 to X8
     - both
     - aa9ea51 to b5f1179
     - revision 1.2's flow and RTL changes, each judged at global route
       against the one before
     - partition +24.1 to +37.4, top +42.8 to +77.5
     - -
     - -
     - -
     - -
     - -
     - `W1 to T14 <w1-t14-revision-1-2.rst>`__
   * - V1
     - lse_partition
     - b6bb25c
     - trial sign-off of the partition, ``sdc`` failed on the inputs' later
       minimum delay
     - +41.1
     - 0
     - +10.1
     - none left
     - 0
     - -
     - `W1 to T14 <w1-t14-revision-1-2.rst>`__
   * - V2
     - lse_partition
     - 062cf41
     - trial sign-off of the partition, only ``record`` failed; layout equal
       to P12's
     - +39.2
     - 0
     - +9.8
     - none left
     - 0
     - 8,282
     - `W1 to T14 <w1-t14-revision-1-2.rst>`__
   * - R0
     - both
     - 6ef08f0
     - first release run of revision 1.2, stopped after the hand-off refused
       two files stamped with a changed checkout
     - as P12
     - 0
     - as P12
     - -
     - 0
     - as P12
     - `W1 to T14 <w1-t14-revision-1-2.rst>`__
   * - P12
     - lse_partition
     - 2dd232a
     - revision 1.2 in release run R1: the partition's recorded sign-off,
       SIGNOFF PASS
     - +39.2
     - 0
     - +9.8
     - none left
     - 0
     - 8,282
     - `W1 to T14 <w1-t14-revision-1-2.rst>`__
   * - P12r
     - lse_partition
     - 2dd232a
     - sign-off's release run on P12's build, SIGNOFF PASS, the record check
       among its 29
     - as P12
     - 0
     - as P12
     - -
     - 0
     - as P12
     - `W1 to T14 <w1-t14-revision-1-2.rst>`__
   * - T12
     - chibaite_lse
     - 2dd232a
     - the top's recorded sign-off in R1, stopped after ``frozen`` failed on
       357 moved pins
     - -
     - -
     - -
     - -
     - -
     - -
     - `W1 to T14 <w1-t14-revision-1-2.rst>`__
   * - T13
     - chibaite_lse
     - 87347b6
     - the top with its pins from release 1.0's DEF: ``frozen`` passed,
       ``electrical`` failed on a tie net of 311 pins; stopped
     - -
     - -
     - -
     - none left
     - 0
     - -
     - `W1 to T14 <w1-t14-revision-1-2.rst>`__
   * - T14
     - chibaite_lse
     - 28e90ec
     - the top's write masks on a tie cell of their own, recorded sign-off,
       SIGNOFF PASS
     - +92.8
     - 0
     - +10.1
     - none left
     - 0
     - 63,975
     - `W1 to T14 <w1-t14-revision-1-2.rst>`__
   * - E2
     - both
     - 2dd232a
     - RTL of both levels against release 1.1's, codes aside
       (``make equiv-revision``), equal
     - -
     - -
     - -
     - -
     - -
     - -
     - `W1 to T14 <w1-t14-revision-1-2.rst>`__
   * - U1
     - chibaite_lse
     - 0de8acf
     - the repaired top, stopped at the clock tree stage on the unread
       ``cfg_addr[1:0]`` (mended in 5b50007)
     - -
     - -
     - -
     - -
     - -
     - -
     - `U1 to T16 <u1-t16-repairs-release.rst>`__
   * - U2
     - chibaite_lse
     - 640a0ac
     - the top with the shared bump array, before the counter repair;
       ``crossings``, ``frozen``, ``slack``, ``electrical`` passed, ``power``
       and ``ir`` could not run
     - -
     - -
     - -
     - not read
     - -
     - -
     - `U1 to T16 <u1-t16-repairs-release.rst>`__
   * - U3
     - chibaite_lse
     - 8a61428
     - every repair; ``crossings``, ``power``, ``electrical``, ``slack``
       and ``ir`` passed, its IR counting the partitions at 0 mW; stopped
     - -
     - -
     - -
     - not read
     - -
     - -
     - `U1 to T16 <u1-t16-repairs-release.rst>`__
   * - P13, P13r
     - lse_partition
     - 24e71ac
     - release run R2: the partition's recorded and release runs, SIGNOFF
       PASS (28 and 29 checks)
     - not read
     - -
     - not read
     - not read
     - 0
     - -
     - `U1 to T16 <u1-t16-repairs-release.rst>`__
   * - T15, T15r
     - chibaite_lse
     - 24e71ac
     - release run R2: the top's recorded and release runs, SIGNOFF FAIL
       on ``structure`` alone (unread ``cfg_addr[1:0]``, listed in 8270363)
     - not read
     - -
     - not read
     - not read
     - -
     - -
     - `U1 to T16 <u1-t16-repairs-release.rst>`__
   * - P14
     - lse_partition
     - 62c42d9
     - release 1.2, release run R3: the partition's recorded sign-off,
       SIGNOFF PASS; every figure equals P12's
     - +39.2
     - 0
     - +9.8
     - none left
     - 0
     - 8,282
     - `U1 to T16 <u1-t16-repairs-release.rst>`__
   * - P14r
     - lse_partition
     - 62c42d9
     - sign-off's release run on P14's build, SIGNOFF PASS, the record
       check among its 29
     - as P14
     - 0
     - as P14
     - -
     - 0
     - as P14
     - `U1 to T16 <u1-t16-repairs-release.rst>`__
   * - T16
     - chibaite_lse
     - 62c42d9
     - release 1.2, release run R3: the top's recorded sign-off, SIGNOFF
       PASS, ``frozen`` among its 30
     - +100.1
     - 0
     - +9.2
     - none left
     - 0
     - 63,959
     - `U1 to T16 <u1-t16-repairs-release.rst>`__
   * - T16r
     - chibaite_lse
     - 62c42d9
     - sign-off's release run on T16's build, SIGNOFF PASS, the record
       check among its 31
     - as T16
     - 0
     - as T16
     - -
     - 0
     - as T16
     - `U1 to T16 <u1-t16-repairs-release.rst>`__

Other records:

- `S1: first synthesis, cell count and NUM_CONTEXTS <s1-first-synthesis.rst>`_
- `B1: response-buffer deadlock and where a hit waits <b1-hit-parking.rst>`_
- `B2: sustained rate <b2-sustained-rate.rst>`_
- `M1, M2: mutant closure at both levels <mutant-closure.rst>`_

The sign-off figures of the last whole run of each level, which sign-off's
``record`` check compares later runs with, are in ``signoff.csv``, written by
``make signoff SIGNOFF_FLAGS=--record``.
