===================================
P1 and P2: partition control inputs
===================================

Run P1 placed the partition at commit 6d604e9 (synthesis, floorplan, scan
swap, global placement, electrical repair). Straight after placement the
worst setup slack in ``func`` was -114.6 ps with a TNS of -614 ps, and a setup
repair in the place stage brought it to +56.8 ps. The failing paths all
started at partition input pins that reached logic before any register:

.. list-table::
   :header-rows: 1

   * - from
     - to
     - logic
     - slack before repair
   * - ``mbist_start``
     - ``u_mbist.fail[*]``
     - 4 levels
     - -114.6 ps
   * - ``mbist_start``
     - ``u_mbist.address[*]``
     - 6 levels
     - -33.1 ps
   * - ``tbl_load``
     - ``u_address`` table registers
     - load enable of over 100 flops, 167 ps of buffer tree
     - -25.7 ps
   * - ``tbl_load``
     - ``u_address.u_reciprocal.remainder``
     - 4 levels
     - -5.2 ps

The partition's port budget gives 60% of the period to the top, so an input
has to go into a register before it fans out. We registered ``mbist_start``,
and ``tbl_load`` with the table values, at the inputs. The divider's
remainder and the sequencer's position counter lost their reset, since a
start loads them, which also shortens the deepest reset paths from 7 gates
to 5. ``tbl_ready`` and ``mbist_done`` still fall in the cycle after their
pins, so the top's handshakes are unchanged.

Run P2 (commit 84bfed6) places with:

.. list-table::
   :header-rows: 1

   * - path
     - P1, before repair
     - P2, before repair
   * - ``mbist_start`` worst
     - -51.1 ps
     - +309.7 ps
   * - ``tbl_load`` worst
     - -19.2 ps
     - +308.0 ps
   * - design worst after repair
     - +56.8 ps
     - +83.9 ps

(P1's before-repair figures for these pins differ between two placements of
the same netlist: -114.6 ps in the flow's run and -51.1 ps in a second one.
Both failed on the same paths.) The worst paths of P2 are now inside the
Barrett reduction, ``u_address.quotient`` to ``multiple_low`` (a 16 x 16
product in one cycle, about 28 cell levels), at +83.9 ps.
