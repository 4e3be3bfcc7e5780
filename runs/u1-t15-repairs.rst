=====================================================
U1 to T15: repairs of revision 1.2 before its release
=====================================================

Six faults of revision 1.2 at commit 78d5df3 were mended before its release
run (design review, H1 to H6): the register port's decode of
``cfg_addr[1:0]``, the TAP's update edge, the counter unit's evictions, a
register read cut by ``rst_n``, the top's bump pattern and two crossing
entries. Each repair of the RTL has a bench run or assertion that failed
before it. The top was laid out three times on the way (U1 to U3), and the
release run R2 then built both levels from a clean clone.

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
     - see R2 below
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
``000000f0, expected FFFFFFFF or the reset value 0``). Its acknowledge
check ("never acknowledged") was not seen to fail on a bad input.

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
8270363, so revision 1.2 is not released. The figures of T15 (IR, power,
slack) were not read into this record.
