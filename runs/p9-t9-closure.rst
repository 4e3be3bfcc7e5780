================================================================
P9 and T9: power grid margin, clock and timing margin, ECO stage
================================================================

P9 and T9 are one ``make signoff SIGNOFF_FLAGS=--record`` at commit 1f74ad1,
from a clean clone with an empty build folder, router on eight threads. The
changes since P8 and T8 were first judged in trial builds, most on four
threads; the figures marked "trial" come from those. A first whole run at
bb62f2c (the same layout, bit for bit) stopped on two faults of the new
partition port assertions, which judged the pass-through registers in scan
shift and on unknown data (gatesim and the control-X check), and commit 1f74ad1
rests them there.

Power and IR
============

The locked top limits no longer give a power for ``fakeregfile_64x64``, which
only the partition holds, so the top's power and IR checks run. Two faults in
how they were fed came out first. The workload drove the control half of the
pass-through bus as a counter, so its upper bits hardly switched, and power
was averaged over the whole run, start-up and drain included. Each
``tm_in_data`` and ``tm_in_ctrl`` bit now toggles every cycle in
``test=workload``, and both levels take power over the window that the run
prints (``sustained_from_ns`` to ``sustained_to_ns``, 6,046 to 17,166 ns,
10,000 cycles of two-read keys at the full rate). Sign-off's activity file
for that window shows it::

    set "::so::activity(tm_in_ctrl\[4\])" {8.99281e+08 0.5}
    set "::so::activity(clk)" {1.79856e+09 0.5}
    set "::so::activity(key_valid)" {0 1}
    set "::so::activity(mrsp_valid)" {0 1}

Each pass-through bit changes 0.9 times per ns, once per 1.111 ns cycle, and
keys and response beats are offered in every cycle of the window. Second,
the top's IR check fed each rail over all 336 of its M9 pin shapes. The
specification's supply comes from bumps at 50 um pitch, so the top's
configuration now takes the bump points as its power sources. On the T8
layout that raised the drop at the partitions from 1.48% to 2.39%, over the
top's 2.0%.

.. list-table::
   :header-rows: 1

   * - level
     - power before (P8, T8)
     - power at the window (P9, T9)
   * - partition
     - 63.94 mW over the whole run
     - 64.96 mW
   * - top, partitions included
     - check refused by the old limits
     - 302 mW, the partitions counted at P9's 64.96 mW each

The partition's worst points were the response-buffer register files, whose
current ran up to 2.7 um along their own M5 straps to the nearest M6 pin. A
second pair of M6 pins halfway between the core's pairs over the macro row
halves that run (specification, Partition grid). At the top, a second pair
of M7 straps over the partitions doubles the landings on those pins
(specification, Top grid), and the edge gaps are fed by M5 and M7 pairs of
their own, placed from the partitions and rows by query.

.. list-table::
   :header-rows: 1

   * - run
     - sources
     - VDD
     - VSS
     - worst point
   * - P8
     - partition pins
     - 0.389%
     - 0.379%
     - ``u_buffer.g_macro[3]``
   * - P9
     - partition pins
     - 0.306%
     - 0.290%
     - ``u_buffer.g_macro[3]``
   * - T8
     - all M9 pins
     - 1.479%
     - 1.302%
     - ``u_part0``
   * - T8
     - bumps
     - 2.390%
     - 2.104%
     - ``u_part0``
   * - trial, new partition pins and fed edge gaps
     - bumps
     - 2.266%
     - 1.816%
     - ``u_part0``
   * - trial, the same with M8 and M9 2.0 um wide
     - bumps
     - 2.096%
     - -
     - ``u_part0``; breaks the long-wire spacing, not used
   * - trial, second M7 pairs (T9's layout, partitions at 66 mW)
     - bumps
     - 1.734%
     - 1.798%
     - ``u_part1``; ``u_reorder_window.g_bank[2]`` on VSS
   * - T9
     - bumps
     - 1.707%
     - 1.798%
     - ``u_part1``; ``u_reorder_window.g_bank[2]`` on VSS

At the edge gaps, T8 (bumps) dropped 0.443% on VDD at the ``tm_out``
buffers (``output9037``) and 0.168% at the ``tm_in`` buffers. T9's layout
drops 0.432% and 0.156% (VSS 0.249% and 0.181%), now fed by the pairs that
``pdn.tcl`` places by query rather than by the strap the grid generator
happened to add. The partition's scan-shift drop is 0.16% and 0.14%, the
top's 0.40% and 0.67% (own check on P9 and T9).

Timing
======

The flat worst setup path of P8 and T8 (+23.5 ps at SS) ran from the register
port into the register file, a ``cfg_clk`` to ``clk`` crossing under its
1,111 ps bound, through 13 hold buffers (about 350 ps)::

    u_reg_port.address[11]$_DFFE_PP_/CLK -> ... hold15692, hold15693, hold15694 ...
    -> u_reg_file.read_q[12]$_DFFE_PP_/D      23.5   slack (MET)

Shift mode's hold repair had put them there. In shift ``tck`` runs on all
three trees, and the ``cfg_clk`` tree arrives some 150 ps ahead of the ``clk``
tree at SS, so the crossing became a same-clock hold path. No flop on those
trees loads its D pin in shift, because the ``scan_en`` that lets ``tck``
through the clock multiplexers also holds every SE pin high, so the shift SDC
now sets these hold checks false (specification, Clock trees). Setup repair
also aims 15 ps above zero. The clock plan now has targets over both levels
(``clk`` 700 ps insertion and 180 ps spread, ``cfg_clk`` 250 and 60, ``tck``
in shift 700 and 250), which the own clock report judges, and flat timing
judges the port paths, moved by the gap between the flat mean clock arrival
and the top's own.

.. list-table::
   :header-rows: 1

   * - figure
     - P8, T8
     - trial (four threads)
     - P9, T9
   * - partition setup / hold, sign-off
     - +36.8 / +9.3 ps
     - +43.8 / +10.7 ps
     - +55.7 / +8.5 ps
   * - top setup / hold, sign-off
     - +43.0 / +11.0 ps
     - +66.2 / +9.6 ps
     - +72.1 / +10.2 ps
   * - flat setup / hold between registers
     - +23.5 / +10.0 ps
     - +39.0 / +10.2 ps
     - +46.8 / +8.8 ps
   * - flat port paths, setup / hold
     - listed only
     - +93.4 / +8.0 ps
     - +88.4 / +3.3 ps
   * - ``clk`` insertion and spread at SS
     - 489 to 664, 155 ps
     - 477 to 657, 159 ps
     - 473 to 640, 167 ps (target 700, 180)
   * - ``cfg_clk`` at SS
     - 152 to 194, 34 ps
     - 151 to 192, 33 ps
     - 153 to 194, 33 ps (target 250, 60)
   * - ``tck`` in shift at SS
     - 387 to 656, 218 ps
     - 401 to 650, 179 ps
     - 382 to 633, 245 ps (target 700, 250)

The flat worst path is now the partition's own Barrett product path
(``u_intake.hash_low`` to ``u_address.product_*``). The aim of +30 ps setup
in every mode holds flat and at both levels, and hold is +5 ps or more
everywhere but on the flat port paths at FF (+3.3 ps, an ``mrsp_data`` input
into ``u_rsp_crossbar.port_data``). There the check moves each port path by
the 11.3 ps gap between the flat mean clock arrival and the top's own, which
the top's sign-off, with its own mean, does not see; the top's sign-off reads +10.2 ps or more on every path, its ports included.

ECO stage and spare cells
=========================

Both levels now run an ECO stage between routing and the final stage
(``flow/lse_partition/eco.tcl``, ``flow/chibaite_lse/eco.tcl``). It reads the
routed database with extracted wires at SS and FF in every mode, counts setup
and hold ends and slew, capacitance and fanout breaks, repairs only those
kinds, legalizes new and resized cells with the rest locked, reroutes the
touched nets and writes ``eco.rpt``. In P9 and T9 it found nothing::

    ECO stage of lse_partition: nothing to repair
                                     before      after
    setup ends under 0 ps                 0          -
    hold ends under 0 ps                  0          -
    nets over max slew                    0          -
    nets over max capacitance             0          -
    nets over max fanout                  0          -
    setup WNS SS                       46.8          -
    hold WNS SS                        31.9          -
    setup WNS FF                      235.9          -
    hold WNS FF                         8.8          -
    ...
    ECO stage of chibaite_lse: nothing to repair
                                     before      after
    setup ends under 0 ps                 0          -
    hold ends under 0 ps                  0          -
    nets over max slew                    0          -
    nets over max capacitance             0          -
    nets over max fanout                  0          -
    setup WNS SS                       58.6          -
    hold WNS SS                        13.2          -
    setup WNS FF                      300.3          -
    hold WNS FF                         9.0          -
    ...

In a trial top whose global-route repair had been taken back by the repair
tool, the stage took 24 setup misses (-18.3 ps) to none with 9 cells resized
and 20 nets rerouted, and in a trial partition with a 15 ps hold margin it
repaired 57 hold ends (590 cells added, 0 router markers), the same in two
runs. A retry after the router's DRT-1231 (a pin without an access point) is
not scripted.

Spare groups of ``INVx2``, ``BUFx2``, ``NAND2x1`` and ``NOR2x1`` in both
flavours, tied low by a ``TIELOx1``, stand one on each tile of about 50 um
(specification, Spare cells): 5 groups (45 cells) in each partition and 12
(108) in the top's strip, 288 over the block, counted apart in the runs
table. No kind was left out; every spare passes every check of P9 and T9.

CI
==

``make ci`` now starts each step once its prerequisites have passed and its
cores are free, with the top's chain first. On 8 cores of a loaded machine it
took 33 minutes while other runs shared it. A run of ``.ci/run`` on a clean
clone of 1f74ad1, empty ``HOME`` and ``CI_CORES=8``, with the last minutes of T9
beside it at its start and no other load after, passed 16
of 16 steps in 1,139 s::

    --- mutants passed in 908 s (cpu 3259 s), at 908 s
    --- early-chibaite_lse passed in 688 s (cpu 899 s), at 1037 s
    --- early-lse_partition passed in 963 s (cpu 1388 s), at 1139 s
    16 passed, 0 failed

The landing run gives the time on the CI machine.


Whole sign-off
==============

Both runs pass. The partition's whole run (P9) passed 27 checks, with
frozen, antenna, rebuilt, levels, goals, faults and record not applicable,
and the top's (T9) passed 29, its level check reading the partition's run
(``build/signoff/lse_partition.full/report.json says PASS``). The own checks
passed all 13::

    SIGNOFF PASS lse_partition: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS chibaite_lse: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    mutants all 86.667 % (at least 85), 26 of 30 caught (2 others proved equivalent)
    goals die_area_um2 1.0585e+05 (at most 1.06e+05)
    own checks: all 13 passed

.. list-table::
   :header-rows: 1

   * - figure
     - P9 (partition)
     - T9 (top)
   * - setup / hold, sign-off
     - +55.7 / +8.5 ps
     - +72.1 / +10.2 ps
   * - power at the workload
     - 64.96 mW
     - 302 mW
   * - IR drop, VDD / VSS
     - 0.306% / 0.290%
     - 1.707% / 1.798%
   * - placed cells (spares)
     - 33,168 (45)
     - 32,487 (108); 123,069 over all levels
   * - coverage, lines / branches
     - 98.7% / 98.2%
     - 99.5% / 99.2%
   * - mutants, general / control
     - 26 of 30 / 18 of 20
     - 26 of 30 / 17 of 20
   * - router markers, DRC, LVS
     - 0, clean, clean
     - 0, clean, clean
   * - die area
     - 14,511 um2
     - 105,848 um2 (goal at most 106,000)

What failed or went unchecked
=============================

Nothing failed in P9 and T9. These weaknesses are left:

- The top's VSS drop sits at the 1.8% aim (1.798%, at a reorder macro in the
  strip).
- Flat hold on the top's port paths is +3.3 ps at FF, under the +5 ps aim,
  where the top's own sign-off reads +10.2 ps.
- The ``tck`` spread in shift is 245 ps against 250 ps.
- The hold exceptions in shift rest on a structural argument rather than an
  assertion.
- The ECO stage had nothing to repair here, so its repair path was seen only
  in trials, and it does not retry after DRT-1231.
- CI's time on the landing machine is not measured here.
