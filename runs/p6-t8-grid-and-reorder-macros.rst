==================================================================
P6 to P8 and T5 to T8: the partition's grid and the reorder macros
==================================================================

Runs P5 and T4 left two layout failures that no constraint could fix: the
partition dropped 1.69% against its 0.4% share of the IR budget, and the top
had 1,082 router markers, 35 DRC errors and 39 LVS shorts at the four reorder
macros. These runs changed the partition's power grid and the reorder macros'
placement, each judged by sign-off's IR check or by the router's own check
before the next. P6, P7, T5 and T6 were built from commit 998fd7a with the
changes below in a separate build folder. P6 and T5 ran the router on four
threads, the rest on eight. P8 and T7 are the committed flow (commit 0abbd57
and later), and P8 came out bit for bit equal to the trial of the same grid.
T8 is T7 with the scan chains stitched again (commit 938d10b), after T7's
sign-off found a crossing fault. P8 came out unchanged from that commit.

Partition grid
==============

The macros met the core's M5 straps, 5.4 um apart, once a net or not at all
(``u_buffer.g_macro[2]``, 8.4 um wide, fell between two VDD straps), and all
their current went up thin M5 to the M6 pins. P6 gave each macro its own M5
straps every 0.96 um across its M4 supply bars, tied to the M6 straps above
it. The macros then dropped little, and the worst points moved to cells far
from an M5 strap on the 18 nm rails. Halving the core's strap pitch (P7) left
one clock buffer in a macro channel over the limit, and 1.8 um (P8) passed::

    P6  fail drop/VSS: 0.50543 % (at most 0.4), 3.54 mV at clkbuf_leaf_150_clk (41.472, 99.36)
    P7  fail drop/VDD: 0.439 % (at most 0.4), 3.07 mV at clkbuf_6_38__f_clk (75.546, 98.55)
    P8  pass drop/VDD: 0.38929 % (at most 0.4), 2.72 mV at u_buffer.g_macro[3].u_ram.u_macro (108.722, 86.88)
    P8  pass drop/VSS: 0.37871 % (at most 0.4), 2.65 mV at u_buffer.g_macro[3].u_ram.u_macro (108.722, 86.88)

.. list-table::
   :header-rows: 1

   * - run
     - macro M5 straps
     - core M5 pitch
     - IR drop VDD / VSS
     - workload power
     - flow setup WNS at SS
     - router markers
   * - P5
     - none
     - 5.4 um
     - 1.64% / 1.69%
     - 62.8 mW
     - +60.8 ps (sign-off)
     - 0
   * - P6
     - every 0.96 um
     - 5.4 um
     - 0.419% / 0.505%
     - 63.6 mW
     - +41.5 ps
     - 0
   * - P7
     - every 0.96 um
     - 2.7 um
     - 0.439% / 0.397%
     - 64.1 mW
     - +21.6 ps
     - 0
   * - P8
     - every 0.96 um
     - 1.8 um
     - 0.389% / 0.379%
     - 63.9 mW
     - +28.6 ps
     - 0

The straps take about 17% of M5 in the core, against 6% before. Setup at the
flow's SS report moved between +21.6 and +41.5 ps with no trend that the
grid explains, and P6 ran on four threads. The margin to the 0.4% limit is small
(0.011 points), and the worst point is a response-buffer macro again.

Reorder macros
==============

The macro's 24 nm M4 pins lie at the very edge, 24 nm from the ends of its
own M4 supply bars, and can only be reached along M4, away from the macro.
Turned by R270 so that the pins faced north, as the plan had it, the router
reached them from M5 between the bar ends. T5 stood the macros upright in two
pairs, pins facing a 7.5 um channel, as the partitions do. Every marker that
was left, 753 of them, lay on the two macros whose pins face west::

    Metal Spacing  srcs: net:_2312_ net:VSS
      bbox = (100.8350, 3.9840) - (100.8480, 4.0320) on Layer M4
    Metal Spacing  srcs: net:_2312_ inst:u_reorder_window.g_bank\[1\].u_ram.u_macro
      bbox = (100.8350, 4.0320) - (100.9000, 4.0560) on Layer M4

There the M5 track ran through the pins' centres (pin 100.800 to 100.824 um,
track at 100.812 um), so the access via's M4 end reached 11 nm past the pin
into the bar ends. On the east-facing macros the nearest track lay 4 nm
outside the pin. T6 moves each macro so that an M5 track lies 4 nm outside
its pin edge, and the top routed with no marker. Upright, the macros block M4
up to 38.7 um from the south edge over 46 um of the strip, and the strip's worst
cut keeps 0.6 x (66.6 / 0.064 + 29.0 / 0.048) = 987 tracks on M4 and M6 for
its 930 signals. Global route left 251 gcell edges over the adjusted capacity
by 253 tracks, all with free tracks, around the counter unit and the MBIST
controller (x 262 to 306 um, y 47 to 67 um), and detailed routing resolved
them.

.. list-table::
   :header-rows: 1

   * - run
     - reorder macros
     - router markers
     - flow setup / hold WNS (SS, FF)
   * - T4
     - turned R270, pins north
     - 1,082 (35 DRC, 39 LVS shorts in sign-off)
     - +113.1 / +10.2 ps (sign-off)
   * - T5
     - upright pairs, west-facing pins on an M5 track
     - 753
     - +33.7 / +11.4 ps
   * - T6
     - upright pairs, M5 track 4 nm outside each pin
     - 0
     - +58.4 / +9.8 ps
   * - T7
     - as T6, on partition P8
     - 0
     - +60.5 / +9.3 ps

Sign-off of P8, T7 and T8
=========================

P8 (``make signoff-lse_partition SIGNOFF_FLAGS=--record`` at commit ec2ecc7)::

    OPEN  mutants      1 of 2 items passed, 2344 s
            fail all: 73.333 % (at least 85), 22 of 30 caught (1 others proved equivalent)
    PASS  power        3 of 3 items passed, 2483 s
    PASS  ir           2 of 2 items passed, 2746 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN lse_partition (not signed off): 26 passed; open: mutants

Setup slack is +36.8 ps at SS and hold +9.3 ps at FF, in every mode. The
routed partition fills 60.1% of its core, draws 63.9 mW on the workload and
has no router marker, DRC error or LVS mismatch.

T7's whole run was stopped once this fault was known, with its clock and
constraint audits and its record unfinished. By then it had passed routing,
DRC, LVS, slack in every mode and corner, and the grid, and failed one
crossing::

    FAIL  crossings    18 of 19 items passed, 3192 s
            fail synchroniser/u_reg_file.done_q: u_reg_file.done_q to u_reg_port.u_done_sync.first_stage:
            stage 1 of 2 (u_reg_port.u_done_sync.first_stage) must feed one flip-flop of its own clock
            and nothing else, and feeds scan_lockup_56_1, u_reg_port.u_done_sync.second_stage

The chain stitched by clock leaf had put the ``cfg_clk`` synchronizer stage
last before a change of tree, so the lockup latch's D, a data pin unlike a
flop's scan input, hung on the stage. The stitch now lets such a stage trade
places with the flop of its tree before it (commit 938d10b), and T8 is the top
rebuilt so.

T8 (``make signoff-chibaite_lse SIGNOFF_FLAGS=--record`` at commit 938d10b)::

    PASS  crossings    19 of 19 items passed, 922 s
    OPEN  mutants      1 of 2 items passed, 1264 s
            fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent)
    PASS  lvs          7 of 7 items passed, 1516 s
    PASS  slack        96 of 96 items passed, 2059 s
    OPEN  power        0 of 1 items passed, 2191 s
            error run: power.macro_mw: fakeregfile_64x64 must be a macro of the layout, with a power above zero
    PASS  drc          3 of 3 items passed, 2721 s
    PASS  routing      6 of 6 items passed, 3595 s
    OPEN  levels       0 of 1 items passed, 0 s
            fail lse_partition: build/signoff/lse_partition.full/report.json says OPEN
    SIGNOFF OPEN chibaite_lse (not signed off): 25 passed; open: mutants, power, ir, levels

Setup slack is +43.0 ps at SS and hold +11.0 ps at FF in every mode. The top
has no router marker, DRC error or LVS short, 30,754 placed cells with taps
and fill (4,888 um2 of them), and 123,024 cells over all levels by sign-off's
count. Clock skew at its own registers is 166 ps and latency 580 ps.

Own checks on P8 and T8
=======================

``make own-checks`` on the routed P8 and T8 (commit 938d10b)::

    PASS own-check-scan-chibaite_lse (scan shift chibaite_lse: 64 chains of 401 to 886 flops, 48943 scan flops, 2 lockup latches)
    PASS own-check-control-x (control outputs known after reset: 1391 cycles checked, no unknown value)
    PASS own-check-slvt-share (SLVT share: lse_partition 0.0%, chibaite_lse 0.0% (0.0% with its blocks), limit 25%)
    PASS own-check-floorplan-chibaite_lse (floorplan check of chibaite_lse: PASS, 0 of 12 checks failed)
    PASS own-check-flat-timing (flat timing: worst setup 23.5 ps (func SS), worst hold 10.0 ps (func FF) in 8 sessions)
    PASS own-check-scan-ir-lse_partition (scan-shift IR drop lse_partition: VDD 0.17%, VSS 0.15%, limit 0.4%)
    PASS own-check-scan-ir-chibaite_lse (scan-shift IR drop chibaite_lse: VDD 0.40%, VSS 0.68%, limit 2%)
    PASS own-check-ir-chibaite_lse (workload IR drop chibaite_lse: VDD 0.82%, VSS 0.95%, limit 2%)
    PASS response to request latency: worst 10 cycles, limit 14 (logs read: 10)

The clock report over both levels (``make own-check-clock-skew``, no limit
in the specification) gives each clock's insertion at every register of the
flat block, at SS and FF::

    | clk | func | SS | 489.4 | 663.7 | 155.3 | 184.3 | -118.7 |
    | clk | func | FF | 272.2 | 372.6 | 92.8 | 128.8 | -65.4 |
    | cfg_clk | func | SS | 151.6 | 193.5 | 33.9 | 45.0 | -20.1 |
    | tck | shift | SS | 386.8 | 656.2 | 217.0 | 250.4 | -221.2 |

(columns: insertion min and max, spread, setup and hold skew, in ps).

Flat timing judges paths between registers and macros. Port paths count from
the mean clock arrival at the level's registers, which in the flat design
takes in the partitions' registers, so flat timing reports them without a
verdict: a ``scan_in`` input read -7.0 ps of hold at FF there, while the top's
own sign-off passes it against its budget.

MBIST through the TAP on the routed netlists of both levels
(``make mbist-netlist``, logs in ``build/mbist_netlist``), fault-free::

    2410.0 ns: MBIST start level raised through MBIST_CTRL
    3430.0 ns: status scan 1: done 0, fail 0, active 1
    5070.0 ns: status scan 3: done 1, fail 0, active 0
    5070.0 ns: MBIST_STATUS 000000001 after 3 scans (2394 clk cycles from the start)
    macro 16 u_part2 store line: pass
    macro 28 top reorder bank 0: pass
    MBIST NETLIST RESULT fail_map=00000000 as expected

and with bit 37 of row 100 stuck at 1 in a copy of one macro's model::

    stuck u_part2.u_store.u_line_ram.u_macro:100:37:1: MBIST_STATUS 000100003 after 3 scans,
      32 macros reported, failing: 16 (u_part2 store line), 5 s

The simulation has no cell delays, so it shows function alone, and the mbist
mode's timing is sign-off's. The drain under traffic and the aborts were run
on the RTL bench only.

What was not checked
====================

The top's power and IR checks do not run, because the locked top limits give a
power for a macro that only the partition holds. The own check
``make own-check-ir-chibaite_lse`` stands in: the sustained workload on the
routed top, each partition copy at its own workload power and each macro at
2.5 mW, reads 0.82% on VDD and 0.95% on VSS on T8 against the top's 2.0%
share, at 142 mW (0.88% and 0.93% on T7). These are estimates, since the
macros' views are typical only. On the database of commit 998fd7a
the same check read 18% on VDD at the ``tm_out`` buffers in the east edge gap,
which then had no VDD M7 strap. The grids of T7 and T8 have one (x 605.4 um), but
``pdn.tcl`` does not place it on purpose, and that is open.
