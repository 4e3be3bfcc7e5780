==========================================================
U1 to T16: repairs of revision 1.2 and its release run R3
==========================================================

Six faults of revision 1.2 at commit 78d5df3 were mended before its release
run (design review, H1 to H6): the register port's decode of
``cfg_addr[1:0]``, the TAP's update edge, the counter unit's evictions, a
register read cut by ``rst_n``, the top's bump pattern and two crossing
entries. Each repair of the RTL has a bench run or assertion that failed
before it. The top was laid out three times on the way (U1 to U3), and the
release runs R2 and R3 then built both levels from a clean clone. R3, at
commit 62c42d9, signed off both levels.

Repairs and the tests that show them
====================================

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - repair (commit)
     - test
     - before, after
   * - word-address decode (1902cab)
     - ``test=directed``: TABLE_BASE read at 0x011 to 0x013, HOP_LIMIT
       written at 0x01F, every register at byte offsets 1 to 3
     - 13 errors (``register 011 reads 00000000, expected 12345678``), pass
   * - TAP update on the falling edge of ``tck`` (8026fa3)
     - ``test=mbist``: ``clk`` cycles from the falling edge in Update-DR to
       ``key_ready`` low at a 60 ns, a 20 ns and a stopped ``tck``;
       assertion ``tap_update_on_fall``
     - 31, 13 and never (200-cycle limit); 4, 4 and 4
   * - evictions and lookups in turn (8a61428)
     - ``test=workload``: the two eviction workloads (16 indices,
       ``COUNTER_AGE`` 4 and 1) held to 500
     - 499.9 and 493.5; 500 and 500
   * - acknowledge kept through ``rst_n`` (544b01c)
     - ``test=resets``: 280 reads cut by ``rst_n``; assertions ``ack_held``
       and ``read_held``
     - assertions fired in 147 and 104 of the 280; pass
   * - one 50 um bump array for both rails (640a0ac)
     - the top's ``ir`` check and the scan-shift IR own check
     - 0.960% and 0.859% on bumps 35.4 um apart (T14); 0.905% and 0.924%
       (T16), see R3 below
   * - crossing entries narrowed (a467e82)
     - the top's ``crossings`` check
     - bit 1 of ``rbuf_release`` now judged; 19 of 19 pass

The counter unit's figures come from a copy of the workload in a scratch
bench with records over 16 indices, counted from cycle 5,000 for 20,000
cycles: 496.1 at ``COUNTER_AGE`` 4, 494.9 at 2, 493.5 at 1 and 491.4 to
495.1 with an index per record, all 500.0 after the repair. The committed
bench's seed reads 499.9 at age 4 before the repair, so the age 1 workload
is the one with margin. With a hit offered in every cycle to the unit
alone, an aged entry now waits at most 32 cycles (61 with ADD grants in
half the cycles). A unit that took evictions only when no lookup waited
held aged entries for the whole 20,000 cycles, so that trial was not taken.
The counter model passes with 63,712 states, and its new check (an aged
entry lets at most one hit go ahead of it) fails on the planted fault
"hits first". Mutants at the top stay at 26 of 30 (control 17 of 20), with
no survivor in the counter unit.

The register port's pin checks of the cut reads were seen to fail once, on
a copy whose TABLE_BASE resets to 0xF0 (134 reads reported with
``000000f0, expected FFFFFFFF or the reset value 0``). The acknowledge
check was seen to fail on a copy of ``lse_reg_file`` that drops an access
in flight when ``rst_n`` falls (it blocks the access until the request
falls): ``test=resets`` reported ``read cut by rst_n (cfg_clk 2.15 ns after
cfg_req, rst_n 5 cycles later for 4): never acknowledged`` and eight more
such reads, beside the first access after each of those resets, until the
bench's watchdog ended the run. A first copy that blocked every request
seen during a reset was caught earlier in the run, by the first access
after ``rst_n``, and never reached the sweep.

Layouts on the way
==================

U1 (top at 0de8acf) stopped at the clock tree stage: the flow's endpoint
check found ``cfg_addr[0]`` and ``cfg_addr[1]`` unconstrained, because the
word-address decode leaves them driving nothing. Sign-off's ``constrained``
check leaves out ports that nothing reads, and commit 5b50007 makes the
flow's check do the same.

U2 (top at 640a0ac, before the counter repair) passed ``crossings`` (19 of
19), ``frozen`` (4 of 4), ``slack`` (96 of 96) and ``electrical`` (25 of 25)
in a sign-off run of those checks. Its ``power`` and ``ir`` could not run,
because the workload run, which gives their activity, failed its new
eviction workload on the netlist (499.9).

U3 (top at 8a61428, every repair) passed ``crossings``, ``power``,
``electrical``, ``slack`` and ``ir``. Its IR figures (0.80% on ``VDD``,
0.72% on ``VSS``) count the partitions at 0 mW, because a run of some
checks takes a block's power only from a whole run of it that passed, so
they are not the top's figures. The run was stopped before its remaining
checks.

The first try of R2 at 5a0cdcb was stopped 16 minutes in. Sign-off's
netlist simulations of the partition failed every run at 2 ns with
``ack_held``: a netlist powers up with random handshake registers, which
the RTL runs never have. Commit 24e71ac starts the crossing assertions only
once the request and acknowledge levels have been seen low together, and
stops them in scan shift. Both levels' netlist runs then passed 24 of 24 on
main's build, and the assertions still fire as before on the register file
of 1902cab.

Release run R2
==============

R2 is one ``make release`` at commit 24e71ac from a clean clone with an
empty build folder.

- P13, the partition's recorded run: SIGNOFF PASS, 28 checks.
- P13r, the partition's release run: SIGNOFF PASS, 29 checks.
- T15, the top's recorded run: SIGNOFF FAIL, 29 checks passed and
  ``structure`` failed on ``cfg_addr[0]`` and ``cfg_addr[1]``, unread inputs
  that the configuration did not list. Every other check passed, ``ir``,
  ``power``, ``frozen``, ``crossings``, ``gatesim`` and ``mutants`` among them.
- T15r, the top's release run: SIGNOFF FAIL, 30 passed, ``structure`` failed
  as in T15.
- Own checks: ``own-check-targets`` failed on the placed-cell target alone.

Commit 8270363 lists the two inputs under ``[[allow]]``, and ``structure``
then passed 7 of 7 on U3's top. No whole run of the top has been made at
8270363. The figures of T15 (IR, power, slack) were not read into this
record, and its build is gone with the machine it ran on.

R2's log was not read for the hand-off step. At 24e71ac the hand-off's MBIST
description looked for the TAP's reset instruction beside ``ir_shift`` in
the rising-edge process, which commit 8026fa3 had left, so R2's ``make
handoff`` must have stopped there as R3's first try did (below).

Release run R3
==============

R3 is one ``make release`` at commit 62c42d9 from a clean clone with an
empty build folder, from 17:25 to 19:01 on 15 cores (1 h 36 min). It
ended with status 1, which the target report's placed-cell miss set; every
sign-off run passed.

A first try at 984ee69 was stopped after 26 minutes: its ``make handoff``
stopped in the hand-off self-tests with ``rtl/top/lse_tap.sv has nothing
that matches`` the reset instruction's pattern, since the instruction
register now loads on the falling edge of ``tck`` in a process of its own.
Commit 62c42d9 reads the pattern from that process, and the self-tests
passed 18 of 18 and the rest of ``make handoff`` passed on the first try's
build before R3 started. The hand-off self-tests are not in CI (they read
the routed partition), which is how the fault reached a release run.

.. list-table::
   :header-rows: 1
   :widths: 34 46 20

   * - step
     - result
     - run
   * - the partition's recorded sign-off
     - SIGNOFF PASS ``lse_partition``, 28 checks passed
     - P14
   * - the partition's release run
     - SIGNOFF PASS ``lse_partition``, 29 passed, the record check among
       them
     - P14r
   * - the top's layout, testbench run and ``make handoff``
     - 35 files, manifest at 62c42d9 naming revision 1.2; testbench 12 of
       12 runs on each level's routed netlist; MBIST description 1,542
       ``clk`` cycles in MBIST mode; 28 views read back
     - R3
   * - own checks before the top's run
     - 15 of 15 passed
     - R3
   * - the top's recorded sign-off
     - SIGNOFF PASS ``chibaite_lse``, 30 checks passed, ``frozen`` (4 of 4),
       ``crossings`` (19 of 19), ``structure`` (7 of 7), ``levels`` and the
       goals among them
     - T16
   * - own check of the targets after the top's run
     - failed on the placed-cell target alone: 155,652 against 150,000
     - R3
   * - the top's release run
     - SIGNOFF PASS ``chibaite_lse``, 31 passed, the record check (every
       figure within its band of T16's record), ``levels`` (reading P14r) and
       ``frozen`` among them
     - T16r

Excerpts of T16r's report (``build/signoff/chibaite_lse.release``), as the
sign-off command printed them::

    PASS  frozen       4 of 4 items passed, 212 s
    PASS  crossings    19 of 19 items passed, 801 s
    PASS  slack        96 of 96 items passed, 829 s
    PASS  power        4 of 4 items passed, 855 s
    PASS  mutants      2 of 2 items passed, 887 s
    PASS  ir           2 of 2 items passed, 1567 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS chibaite_lse: 31 passed; not applicable: antenna, rebuilt, faults

and of T16's ``ir`` check::

    pass drop/VDD 0.905 % (at most 2), 6.33 mV at u_part1 (228.339, 128.049)
    pass drop/VSS 0.92357 % (at most 2), 6.46 mV at u_part0 (76.275, 127.665)

The partition's runs ended ``SIGNOFF PASS lse_partition: 28 passed`` (P14)
and ``SIGNOFF PASS lse_partition: 29 passed`` (P14r).

Figures of the release run
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - T14 and P12 (before the repairs)
     - T16 and P14
   * - the top's setup slack at SS
     - +92.8 ps
     - +100.1 ps
   * - the top's hold slack
     - +10.1 ps
     - +9.2 ps (shift, FF)
   * - whole-block power at the workload
     - 169.40 mW
     - 169.25 mW
   * - the top's static IR drop at the workload, VDD and VSS
     - 0.960% and 0.859%, 36 bumps a rail on separate grids
     - 0.905% and 0.924%, 24 bumps a rail on one shared 50 um array
   * - the top's IR drop in scan shift (own check)
     - 0.40% and 0.67%
     - 0.56% and 0.62%
   * - the top's placed cells
     - 28,862
     - 28,500
   * - the top's synthesized cells
     - 18,842
     - 18,805
   * - placed cells, whole block
     - 156,014
     - 155,652
   * - the top's wire length
     - 650,221 um
     - 715,080 um
   * - sustained rate; eviction workloads at ``COUNTER_AGE`` 4 and 1
     - 500; not measured
     - 500; 500 and 500
   * - the top's mutants, general and control draw
     - 26 of 30 (T14); control draw not read
     - 26 of 30, 17 of 20
   * - flat timing: setup and hold between registers, on port paths
     - +22.0, +10.0, +65.2, +13.7 ps
     - +22.0, +10.0, +68.3, +5.1 ps

Mutants of the top in T16
-------------------------

The repairs changed the top's RTL, so sign-off drew new mutants of it. T16
caught 26 of 30 in the general draw and 17 of 20 in the control draw, both
above their bars. The survivors, from the run's ``mutants.csv``:

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - no.
     - mutant
     - answer
   * - 5, 13
     - partition 3's response buffer: group 2's lowest waiting pair, and bit
       4 of the last pair served
     - as the partition's mutants 5 and 13 (run record M1, M2): out of
       reach of legal traffic
   * - 14
     - bit 2 of the dispatch count inverted in a compare with 511
     - as the top's mutant 14 in M2: equal over every count
   * - 20
     - the read enable at a key macro's ``ren_in`` in partition 1 stuck at
       1
     - reasoned, not proved: the macro samples ``ren_in`` only at a rising
       edge of ``rclk``, which outside scan shift comes only when the same
       enable is 1. In scan shift the gate is open, so the macro reads on
       every ``tck`` edge; only a netlist scan test could show that
   * - 97 (control)
     - the write of dispatch entry 0 when its pointer is 0, without a push
     - reasoned, not proved: it corrupts a key only with both entries full,
       which needs ``port_ready`` high while the dispatch's ready is low, and
       both come from the same terms; a probe saw the full state in no cycle
   * - 103 (control)
     - the result merge's ``any_grant`` inverted as the condition that loads
       ``upper``
     - observable as timing: the merge becomes a fixed-priority pick, so
       ``res_valid`` can come later while results still leave in key order.
       No bench check bounds the round-robin pick's wait, which the
       specification does not give in cycles
   * - 104 (control)
     - partition 1's compare engine loads its first hold entry whatever
       ``hold_shifted[0]``
     - not decided: it would lose a result, but needs two keys dispatched
       to one partition in consecutive cycles, which no run reached; a
       count of contexts and reorder slots suggests it cannot happen, not
       finished

These answers come from reading the RTL and from a scratch copy of it with
counting monitors, run with the unchanged bench over its twelve runs, 24
random seeds and two stress runs (outside the repository); the mutated RTL
was not simulated beyond sign-off's own runs. Mutant 103 needs a better
test (a bound on the merge's wait), and 104 a proof or a test. A test
changes the bench, which is an input of every sign-off run, so both wait
for the next revision's runs.

The recorded runs wrote their figures into ``runs/signoff.csv``: the two
eviction workloads' rates at both levels are new, and the top's setup, hold,
power, cell area, synthesized cells, timed endpoints and wire length moved
to T16's. The top's wire grew by 10% against T14 with 362 fewer placed
cells; the cause was not traced. After R3, the make wiring of the metal-only
stages left the build (commits a67c4e9 and 680fb91): ``make layout`` on R3's
build at 680fb91 ran no stage.

The partition's layout is the same as P12's: every figure of P14 equals
P12's (36.47 mW, setup +39.2 ps, hold +9.8 ps, 31,788 placed cells, IR
0.257% and 0.256%), since the repairs change only the top's RTL. The top's
worst IR points are over the partitions (VDD at ``u_part1``, VSS at
``u_part0``), where the partitions draw most of the current between the
shared array's sites. Hold on the top's port paths in flat timing fell from
+13.7 to +5.1 ps at FF, which the own check passes; the path was not read
out, since the check reports only the worst slack of the port paths. The
top's own sign-off reads +9.2 ps of hold.
