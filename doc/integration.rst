==============================
Chibaite-LSE integration notes
==============================

Chibaite-LSE is delivered as one hard block, ``chibaite_lse``, of
602.0 x 172.0 um in ASAP7, as derived from the first synthesis (run S1). The
chip places two of them, one for each serial lookup memory. Inside, the block
holds four copies of the hardened partition ``lse_partition``, but chip
integration sees only the top level and its views. The block has 1,389 signal pins: 544 for the pass-through bus on the
west and east edges, and 845 on the south edge. The ports and their protocols
are given in the interface specification.


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Clock
     - Frequency
     - Shared with
   * - ``clk``
     - 900 MHz
     - the packet pipeline (key and result ports), the memory controller and the
       traffic manager's bus
   * - ``cfg_clk``
     - 250 MHz
     - the register bus master
   * - ``tck``
     - 50 MHz
     - the chip's test access port chain

The three clocks are mutually asynchronous, and the block synchronizes the
crossings between them. None is divided inside the block, and no port runs
on a divided clock. In scan shift the block's multiplexers put ``clk`` and
``cfg_clk`` logic on ``tck``, so the chip need not switch those clocks for test.
The block's insertion delay for each clock is in its Liberty view, and the
chip's tree should balance the neighbouring registers against it, because the
port budgets below count from the mean clock arrival at the block's port
registers.


Resets
======

Each domain has a separate active-low reset input, synchronized inside the
block.
``rst_n`` and ``cfg_rst_n`` must be held low for at least four cycles of their
clocks with the clocks running. ``trst_n`` is asynchronous and needs no clock.

At power-up we suggest this order:

1. Hold ``rst_n``, ``cfg_rst_n`` and ``trst_n`` low while the supplies and clocks
   settle.
2. Release ``rst_n`` together with the memory controller's reset. The two must
   reset together, because the engine's credit counts restart from their reset
   values and assume a controller that owes nothing.
3. Release ``cfg_rst_n``. The register port takes a request from the next
   ``cfg_clk`` cycle on.
4. Write TABLE_BASE, TABLE_SIZE, BANK, HOP_LIMIT, COUNTER_BASE and COUNTER_AGE,
   wait for ``STATUS.table_busy`` to read 0, and set ``CTRL.enable``. Keys are
   taken from then on. ``table_busy`` also reads 1 for about 50 ``clk`` cycles
   after every reset, while the block loads its reset table.
5. Keep ``trst_n`` low in operation, or release it with ``tms`` high, which holds
   the TAP in Test-Logic-Reset and MBIST off.

A later ``rst_n`` drops the keys in the engine without a result and clears the
control field of the pass-through bus, so transfers on that bus are lost for the
duration. Reset the block only while the traffic manager's bus is idle or in
reset too.


Port timing
===========

The budget of an interface is the external delay on both its inputs and its
outputs, counted from the mean clock arrival at the block's port registers, in
the modes ``func``, ``capture`` and ``mbist``. The block keeps the rest of the
period, less 35 ps of setup uncertainty. The minimum external delay is 0 for
all ports. Ports are modelled as driven by ``BUFx4_ASAP7_75t_R`` and loaded
with 4 fF.

.. list-table::
   :header-rows: 1
   :widths: 32 14 16 18 20

   * - Ports
     - Clock
     - External delay
     - Left inside the block
     - Reason
   * - ``key_*``
     - ``clk``
     - 445 ps
     - 631 ps
     - packet pipeline adjacent
   * - ``res_*``
     - ``clk``
     - 500 ps
     - 576 ps
     - packet pipeline adjacent
   * - ``mreq_*``, ``mrsp_*``
     - ``clk``
     - 555 ps
     - 521 ps
     - controller across the die
   * - ``tm_*``
     - ``clk``
     - 390 ps
     - 686 ps
     - neighbouring blocks on the bus
   * - ``cfg_*``
     - ``cfg_clk``
     - 2 ns
     - 1.965 ns
     - register bus
   * - TAP and test ports
     - ``tck``
     - 8 ns (40%)
     - 11.965 ns
     - tester

In ``shift`` every port is timed against ``tck`` at 40% of its period. Apart
from the clocks, resets and test controls, every input of the block goes to a
register and every output comes from one, so no path crosses the block
combinationally.


Pin edges
=========

.. list-table::
   :header-rows: 1
   :widths: 42 18 40

   * - Ports
     - Edge
     - Position
   * - ``key_*``, ``res_*``
     - south
     - west end
   * - ``clk``, ``rst_n``, ``cfg_clk``, ``cfg_rst_n``
     - south
     - middle
   * - ``cfg_*``, TAP, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - south
     - middle
   * - ``mreq_*``, ``mrsp_*``
     - south
     - east end
   * - ``tm_in_*``
     - west
     - in the partitions' pass-through band
   * - ``tm_out_*``
     - east
     - at the same heights as ``tm_in_*``

South-edge pins are on vertical layers. The pass-through pins are on M4 and M6.
The block routes signals on M1 to M7 and its power grid on M8 and M9, so the
chip routes no signal over it.


Pass-through bus
================

The traffic manager's 256-bit bus with its 16 control bits enters the west edge
and leaves the east edge, because the floorplan leaves it no other path. It
passes one register in each partition, four ``clk`` cycles in all, and the engine
does not use it. The east pins lie at the same heights as the west pins, so the
blocks on either side can line up with them. The data registers have no reset.
The control registers are cleared while ``rst_n`` is in effect and are not
touched by MBIST. The block's power and IR analysis assume the bus toggles every
cycle.


Power and bumps
===============

The block takes one supply pair, ``VDD`` and ``VSS``, from bumps at 50 um pitch
for each rail over its whole area, about 12 by 3 bumps per rail. The top grid is
an M8/M9 mesh with the bumps landing on the M9 straps. Static IR drop is signed
off from the bumps inward at 2.0% in the top level and 0.4% in a partition at
the workload power, which is 3% per rail at 1.25 times that power. Drop in the
package and bumps is outside this budget. Each of the 32 macros is counted at
2.5 mW. The workload power comes from the power analysis of the testbench's
sustained run, with the pass-through bus toggling every cycle.


Test access
===========

The block has 64 scan chains on ``scan_in[63:0]`` and ``scan_out[63:0]``: chains 0
to 47 in the partitions (12 each) and 48 to 63 at the top. Chains at one level
are within 5% of each other in length, and a partition chain is about 880 flops
at 128 contexts. For shift, the tester sets ``test_mode`` and ``scan_en`` high
and clocks ``tck`` at up to 50 MHz. For capture it sets ``scan_en`` low and runs
``clk`` and ``cfg_clk`` at 900 and 250 MHz. The tester stops both
functional clocks while it changes ``scan_en``. Lockup latches sit where a chain
crosses between clock trees, so the chains need no special ordering outside.

MBIST runs March C- on all 32 macros at 900 MHz. It is started and read back
through the TAP (IR 4 bits, MBIST_CTRL and MBIST_STATUS), and its sequence and
status bits are in the interface specification. Test-Logic-Reset, through
``trst_n`` or through ``tms``, clears the MBIST start level and so aborts a
running test. The TAP's
``tdo`` has no output enable and is 0 outside Shift-IR and Shift-DR, so the
chip's TAP chain provides the high-impedance state if it needs one.


Hand-off views
==============

The views are built by ``make handoff`` from a clean checkout, for the
partition and for the top, under ``build/`` (which is not committed).

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - View
     - Content
   * - GDS
     - merged layout. The kit's register-file macros have no GDS, so they stay
       abstract cells in it.
   * - LEF
     - abstract with pins and obstructions
   * - Liberty
     - timing model for each corner (slow: SS, 0.63 V, 100 C, and fast)
   * - netlist
     - routed Verilog netlist with scan stitched
   * - SPEF
     - extracted parasitics for each corner
   * - SDC
     - one constraint set for each mode: ``func``, ``shift``, ``capture``,
       ``mbist``
   * - scan description
     - chains with their order and lengths
   * - MBIST description
     - the TAP sequence and the status map, as in the interface specification

The macros have only a typical Liberty view, so the timing figures that rest
on them, these Liberty views included, are estimates.
