place-1: first placement of the whole RTL
==========================================

Synthesis and placement at 714 ps through ``make place``, on the RTL as it stood after the engine's first
throughput fix (commit ``1f90ec8``, with the engine's streaming flag still unconnected), eight threads.
Timing is at SS with ideal clocks, scan flops in place, 5% derate and 20 ps of uncertainty.

.. code-block:: text

   func   setup WNS    -90.6 ps  TNS   -11311.7 ps  failing endpoints    442  hold WNS      2.7 ps
   mbist  setup WNS    -73.5 ps  TNS   -10502.9 ps  failing endpoints    424  hold WNS      2.7 ps
   shift  setup WNS    399.5 ps  TNS        0.0 ps  failing endpoints      0  hold WNS      3.1 ps

   u_data.g_bank[1].u_bank_ram.u_macro/addr_in[5] (fakeram_256x64)  644.00  734.56  -90.56 (VIOLATED)
   u_pipe.a_predicted_set[4]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  670.13  743.63  -73.50 (VIOLATED)
   u_engine.u_walk.not_walked[0]$_SDFF_PP0_/D (SDFHx4_ASAP7_75t_L)  657.46  722.52  -65.06 (VIOLATED)

Three paths set the slack, all of them in the logic rather than the placement. In stage T the tag macro's read went
through the four-way compare into the bank chip enables and the way bits of the bank address, across the bank
row. In stage P each lane's set index came from its own 12-bit adder and the two leader candidates were gathered
32 to 1, so the gather and a 2:1 pick ran into stage A's registers. In the engine the walk's remaining-lane mask fed
the clock-gate enables and the oldest load's completion through the pick logic.

The fixes went into the RTL: the quad banks are enabled from the registered slot owner and only the way bits wait for
the compare; the predictor is read through a registered one-hot select so that stage P picks the leader and gathers
one offset, and stage A takes the set index from its address add; and the engine registers the walk decision ahead of
the clock-gate enables and keeps the oldest load's remaining lanes in their own flops. The result is place-2.

The trial global route had no overflow. Its tightest spot was at 115% of what detailed routing can fill, and 4.5%
of the die was over 100%, around the lane slices under the crossbar.
