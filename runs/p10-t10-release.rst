==========================
P10 and T10: release 1.0
==========================

P10 and T10 are one ``make release`` at commit 3795164, from a
clean clone with an empty build folder, router on eight threads and sign-off
on every core. The target runs ``make signoff SIGNOFF_FLAGS=--record`` (both
layouts, the whole sign-off of each level and the own checks), then
sign-off's release run of the partition (P10r) beside ``make handoff``, and
last the top's release run (T10r) alone. Since P9 and T9 the design changed
only by comments, by one assertion outside synthesis (review row C11) and by
the hand-off scripts, so the layouts were expected to repeat P9 and T9 bit
for bit.

Steps and times
===============

.. list-table::
   :header-rows: 1

   * - step
     - started (UTC)
     - took
     - result
   * - synthesis and partition layout
     - 23:56
     - 4 min
     - GDS at 00:00
   * - partition sign-off (P10), beside the top's layout, the bench and the
       own checks
     - 00:00
     - 33 min 30 s (2,011 s)
     - SIGNOFF PASS lse_partition, 27 passed
   * - top layout
     - 00:00
     - 18 min
     - GDS at 00:18
   * - own checks
     - 00:21
     - 9 min
     - 12 of 13 pass, ``own-check-selftest`` fails
   * - top sign-off (T10)
     - 00:34
     - 62 min 21 s (3,741 s)
     - SIGNOFF PASS chibaite_lse, 29 passed
   * - partition release run (P10r), beside ``make handoff``
     - 01:37
     - 30 min 06 s (1,794 s)
     - SIGNOFF PASS lse_partition, 28 passed, the record check among them
   * - ``make handoff``
     - 01:37
     - 6 min 52 s
     - manifest PASS, 31 files at commit 3795164
   * - top release run (T10r)
     - 02:07
     - 78 min (4,679 s), beside a second DRC draw
     - SIGNOFF PASS chibaite_lse, 30 passed, with the record check and the
       level check reading P10r's PASS

The whole run took 3 h 29 min (23:56:15 to 03:25:19) and ended with status 1,
from the own checks' self-tests below.

Sign-off
========

The recorded runs::

    SIGNOFF PASS lse_partition: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS chibaite_lse: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Lines of the top's report (T10)::

    PASS  slack        96 of 96 items passed, 1700 s
    PASS  drc          3 of 3 items passed, 2088 s
            note: the deck ran on 220 of the die's 1098 windows; --seed draws others
    PASS  ir           2 of 2 items passed, 2931 s
            note: static, with ideal supplies: VDD at the 432 points of power.sources; VSS at the 420 points of power.sources
    PASS  levels       1 of 1 items passed, 0 s

The release runs compare the main figures with ``runs/signoff.csv``, which
the recorded runs had just written::

    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS lse_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS chibaite_lse: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every figure of P10 and T10 equals P9's and T9's except the bench's wall
time and the top's line coverage, 1,286 of 1,293 lines (99.459%) against
99.458% in T9, since the assertion of review row C11 added a line. The
recorded ``runs/signoff.csv`` is unchanged by the record. The synthesized
netlists and the routed DEFs, SPEF files and netlists of both levels are
byte-identical to P9's and T9's. The GDS files differ in 1,448 bytes
(partition) and 1,840 bytes (top), which we take to be their cells' write
dates; they were not compared geometrically.

.. list-table::
   :header-rows: 1

   * - figure
     - P9, T9 (1f74ad1)
     - P10, T10 (3795164)
   * - setup slack, partition and top
     - +55.7 ps, +72.1 ps
     - +55.7 ps, +72.1 ps
   * - hold slack, partition and top
     - +8.5 ps, +10.2 ps
     - +8.5 ps, +10.2 ps
   * - power, partition and top
     - 64.96 mW, 301.97 mW
     - 64.96 mW, 301.97 mW
   * - mutants caught, partition and top
     - 26 of 30, 26 of 30
     - 26 of 30, 26 of 30
   * - line coverage, partition and top
     - 98.71%, 99.458%
     - 98.71%, 99.459%
   * - flat timing, setup and hold
     - +46.8 ps, +8.8 ps
     - +46.8 ps, +8.8 ps

Own checks
==========

Twelve of the 13 own checks passed::

    PASS own-check-scan-chibaite_lse (scan shift chibaite_lse: 64 chains of 401 to 886 flops, 48943 scan flops, 2 lockup latches)
    PASS own-check-mbist-netlist (MBIST through the TAP: all 32 macros pass March C-, and a stuck bit in u_part2.u_store.u_line_ram.u_macro fails that macro alone (fail map bit 16))
    PASS own-check-flat-timing (flat timing: worst setup 46.8 ps (func SS), worst hold 8.8 ps (func FF); ports setup 88.4 ps (func SS), hold 3.3 ps (func FF) in 8 sessions)
    PASS own-check-clock-skew (clock skew over both levels: clk SS spread 167.1 ps, clk FF spread 101.2 ps, cfg_clk SS spread 32.8 ps, cfg_clk FF spread 16.9 ps, tck SS spread 245.2 ps, tck FF spread 162.4 ps)
    FAIL own-check-selftest (FAILED (errors=8); log build/own_checks/own-check-selftest.log)

The self-tests failed on a fault of the new read-back self-test, not of a
check. It ran the ``MAKE`` variable as a program, and the own checks' runner
sets it to ``make -f Makefile``::

    FileNotFoundError: [Errno 2] No such file or directory: 'make -f Makefile'

All eight of its tests stopped there, and the other 73 tests passed. Commit
eaf5237 takes only the program from ``MAKE``. Through the same runner, with
the same ``MAKE``, the self-tests at eaf5237 then passed all 81 tests (1 min
46 s) on a build whose routed layouts are byte-identical to the release's.

Hand-off
========

``make handoff`` wrote 31 files into ``build/handoff/`` (466 MB)::

    PASS netlist simulation lse_partition: 11 of 11 runs pass
    PASS netlist simulation chibaite_lse: 11 of 11 runs pass
    PASS readback: 24 views of 2 levels read back by the tools that use them
    PASS hand-off manifest: 31 files at commit 3795164, in build/handoff/manifest.tsv

The read-back went as the integration notes describe (Hand-off views). The
router read each level's LEF in a trial top and routed every signal pin to a
port with no violation (1,258 pins of the partition, 1,389 of the top). The
timer read each Liberty view in a session of its own and found arcs on every
pin but those tied or unread (5 of the partition's, 63 of the top's, with
``test_mode`` and ``scan_en`` among them, since the views hold them at 0).
It read each SPEF with every loaded net annotated, both netlists of each
level, and each mode's SDC with no unmatched object. KLayout read both GDS
files, with four partitions in the top's.

Before this run, the testbench on the routed partition netlist had failed its
``resets`` run in a trial of the hand-off scripts, before commit 06aa9ff::

    +test=resets   7  BENCH PASS, but exit 1, 8 errors, the first: ERROR: rtl/chibaite_lse.sv:778: [ProcAssertFail] concurrent assertion failed (Scope: chibaite_lse_tb.dut.g_port_rules[0].pass_data)

The guard of the partition port rules ended one edge too early after scan
shift (review row C11), and commit 06aa9ff holds it for two edges. In the
release run all 11 runs pass on both netlists.

Not checked
===========

- Sign-off's DRC ran on the windows of its default draw, 36 of 165 in the
  partition and 220 of 1,098 at the top. A second draw (``--seed 2``) on
  the same layouts, 36 partition windows and 220 top windows, passed too.
  Windows in neither draw were not checked.
- The netlist simulations run without cell delays.
- The landing machine's CI time was not measured. A trial of CI on this
  machine after the release, at commit eaf5237 with 6 cores, failed one
  step. A tag on the release commit made the hand-off records name it
  (``v1.0-2-geaf5237``) in place of the commit, and the manifest's self-test
  refused that. The records now leave tags out, and the tag was removed. The
  other 15 steps passed. At commit 129bba3, a clean clone with an empty
  ``HOME`` passed all 16 steps in 1,055 s on 8 cores, beside the second DRC
  draw.
