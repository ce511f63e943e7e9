synth-1: first synthesis of the full RTL
=========================================

Synthesis of the complete RTL at commit ``fb33aaf`` (``VLANES`` = 32), at the SS corner with LVT and SLVT logic,
LVT flops and clock gates, the keep-registers policy and four threads, through ``make synth``.

The count came to 65,240 standard cells and 17 macros, with 15,923 flops and 307 clock gates. That is below the
planned 78,000 cells, so ``VLANES`` stays at its planned 32 and the planned size is corrected to this count. Nothing
was padded or cut. The standard-cell area is 9,671 um2 (23,063 um2 with the 13,392 um2 that the macros' Liberty
gives them), within the plan's first estimate of 10,500 um2, so the outline of the plan holds.

.. list-table:: Cells per unit
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
   * - divergent engine (``u_engine``)
     - 28,781
     - 5,420
   * - uniform pipeline (``u_pipe``)
     - 18,365
     - 6,829
   * - top-level glue
     - 4,309
     - 0
   * - miss unit (``u_miss``)
     - 3,722
     - 2,341
   * - reissue queue (``u_queue``)
     - 3,594
     - 547
   * - memory test (``u_mbist``)
     - 3,293
     - 93
   * - tag array (``u_tags``)
     - 2,406
     - 640
   * - data array (``u_data``)
     - 594
     - 0
   * - register port (``u_regs``)
     - 161
     - 48
   * - total
     - 65,240
     - 15,923

SLVT was 11.6% of cells. The synthesis estimate, with ideal clocks and wire by fan-out, put the worst slack at
-181 ps, every one of the worst paths in the divergent engine:

.. code-block:: text

   Endpoint u_engine.g_collect[18].collect[23]$_DFF_P_/D, slack -181.4015
   Startpoint u_engine.miss_context[0]$_DFFE_PP_/CLK, rising edge of clk
   Path from u_engine.u_walk.not_walked[0] to u_engine.u_next_gate.u_icg/ENA ... slack -64.258
   Path from u_engine.next_base to u_engine.address_line ... slack -37.957
   Path from u_pipe.req_ready to req_ready ... slack -20.807

The collection-register write selected between the bank line and the hand-over line with a compare on the miss
context in the same cycle, and the walk's remaining-lane mask drove three clock-gate enables through the pick logic.
Both were taken into the next RTL change of the engine (see the run table).
