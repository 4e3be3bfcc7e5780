====================================================
S1: first synthesis, cell count and ``NUM_CONTEXTS``
====================================================

The partition was synthesized at ``NUM_CONTEXTS`` = 128 at the slow corner
with RVT and LVT cells, registers kept by name, at 1.111 ns (commit 84bfed6,
flow target ``synth-lse_partition``). Counts are cells by unit, with
hierarchy kept, before scan and layout.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - flops
   * - context state (``u_state``)
     - 9,287
     - 8,064
   * - address engine with reciprocal (``u_address``)
     - 5,079
     - 697
   * - compare engine (``u_compare``)
     - 3,261
     - 473
   * - access engine (``u_access``)
     - 1,895
     - 57
   * - response buffer (``u_buffer``, four macros)
     - 1,741
     - 577
   * - result sender (``u_result``)
     - 794
     - 130
   * - key intake (``u_intake``)
     - 407
     - 242
   * - context store (``u_store``, three macros)
     - 390
     - 0
   * - MBIST sequencer (``u_mbist``)
     - 378
     - 20
   * - pass-through stage (``u_passthrough``)
     - 288
     - 272
   * - logic left at the partition level by optimization across units
     - 3,021
     - 0
   * - total
     - 26,541
     - 10,532

After placement (run P2) the partition holds 29,129 cells without taps,
including 2,948 repair buffers and inverters and 450 tie cells, and the clock
tree stage (run P3) adds about 1,960 hold buffers. The top's own logic
synthesizes to about 17,600 cells and places at 26,944 cells without taps
(run T2), of which 8,917 are repair buffers on the long wires of a 602 um
die.

Decision on ``NUM_CONTEXTS``
============================

The plan sets ``NUM_CONTEXTS`` after the first synthesis within 64 to 128,
to come nearest the planned partition size of 24,000 cells. At 128 the
partition is about 29,100 placed cells. The context state scales at about 110
cells a context, so about 80 contexts would meet the estimate.

We keep 128. The statement of work requires one bucket every two cycles at
the memory port, and the sign-off goal ``bench_buckets_per_kcycle`` of 500 is
measured on two-read traversals at a 1,000-cycle controller latency. That
needs 512 traversals in flight, which 4 x 128 contexts just cover. At 80
contexts per partition the engine would cover a round trip of about 620
cycles, and the workload would fall to about 310 buckets per 1,000 cycles.
Lowering the count would cut function to fit an estimate, so the planned
size is corrected instead:

.. list-table::
   :header-rows: 1

   * - level
     - plan
     - measured (runs P2, T2)
   * - partition, placed cells without taps
     - 24,000
     - 29,129
   * - top's own, placed cells without taps
     - 16,000
     - 26,944
   * - whole block
     - 112,000
     - 143,460

The sign-off limit ``cells`` (48,000 for the partition, 32,000 for the top)
bounds the synthesized netlist at 1.5 times these, and both levels are well
inside it.

Outline derived from the count
==============================

Cells come to 5,669 um2 with every flop counted as a scan flop, plus
1,779 um2 for the seven macros. At 54% utilization that is a core of
13,792 um2. Keeping the height that the plan's die gives the partitions, the
core is 370 rows by 2,557 sites, 138.1 x 99.9 um, and the partition die with
its margins is 140.6 x 102.1 um. Four partitions with 9.7 um channels and
5.2 um to the west and east edges make the top die 602.0 um wide, and the
3.5:1 aspect makes it 172.0 um high. The south strip is then 67.8 um against
the 56.0 um that its wiring needs. These figures are derived again by the
floorplan scripts from each new netlist.
