===================================
T1 and T2: top key and result ports
===================================

The first top placement (T1) used a stand-in partition view, made from the
placed partition's pins with assumed timing, and a stand-in SDC with the port
budgets but without mean clock arrival. It reached -104.1 ps (TNS
-1,552 ps). A rerun of the same settings on the RTL of that time gave
-8.3 ps (TNS -112 ps). Both failed on the same two ports:

.. list-table::
   :header-rows: 1

   * - path
     - slack
     - cause
   * - ``key_valid`` to ``u_key_dispatch.ready_q``
     - -104.1 ps
     - acceptance (``key_valid && key_ready``) fed the ready, credit and slot
       logic directly, up to 175 um from the port
   * - ``res_ready`` to ``u_reorder_window.out_word``
     - -41.2 ps
     - the port's ready was the shift enable of a 3 x 64-bit queue, about
       200 flops behind 260 ps of buffers

After 445 ps (key) and 500 ps (result) outside, neither port has room for
more than a register and a gate. The key port now has a two-entry buffer
whose ready comes from a flop, and ``key_valid`` reaches only five flops and
two clock-gate enables. Acceptance reserves a reorder slot and a context at
the port, so ``key_ready`` keeps its meaning. The result port's two output
registers are selected by a read-pointer flop, and ``res_ready`` drives only
the pointer, two valid bits and one event flop. The key path gains a cycle
(key to first READ 13 to 14 cycles); the result path is unchanged.

.. list-table::
   :header-rows: 1

   * - path
     - before
     - after
   * - ``key_valid`` worst
     - -6.4 ps
     - +218.6 ps
   * - ``res_ready`` worst
     - -8.3 ps
     - +325 ps
   * - ``res_data`` output
     - +427 ps
     - +372 ps
   * - design worst, TNS
     - -8.3 ps, -112 ps
     - +37.3 ps, 0

Run T2 (commit 1cd066e) is the first top placement from the committed flow,
on the placed partition's own views and the committed ``func`` constraints.
Setup is +75.2 ps (capture +59.8 ps, mbist +75.2 ps), hold with ideal clocks
+12.6 ps. The worst paths are ``u_key_dispatch.ctx_free_q`` to ``port_ready``
(freed contexts counted, added and compared in one cycle), the response-credit
grant in ``u_rsp_crossbar``, and in ``capture`` the ``mbist_mode`` flop that
drives all four partitions across 450 um.
