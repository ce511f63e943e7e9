route-2: routed at the reworked engine
======================================

``make route`` at commit ``ec500c4``, whose RTL is that of ``ad61085`` (the engine's four-load head buffer), eight
threads, then ``make gds``, ``make clock-report``, ``make clock-report-selftest``, ``make ir``, the scan shift
simulation and equivalence of the routed netlist. The one change to the flow since route-1 is the hold margin of the
repair on global routes, 10 ps in place of 5: in route-1 that repair left hold at +4.5 ps at FF on global-route
wires, and the extracted wires read -1.1 ps.

.. list-table:: Before and after (SS unless stated)
   :header-rows: 1

   * - Figure
     - route-1 (working-tree RTL)
     - route-2
   * - synthesized cells, registers, clock gates
     - 74,588, 20,839, 344
     - 75,347, 20,838, 311
   * - placed setup WNS (ideal clocks)
     - +16.0 ps
     - +8.2 ps
   * - after the tree: setup WNS / TNS, hold SS / FF
     - -61.5 ps / -2.38 ns, +12.3 / +1.5 ps
     - -55.4 ps / -3.86 ns, +12.5 / +0.8 ps
   * - hold buffers, tree stage and global route
     - 13,675 and a few
     - 13,173 and 3,623
   * - global route overflow, router violations
     - 0, 0
     - 0, 0
   * - routed func setup WNS / TNS / failing ends
     - -85.3 ps / -5.70 ns / 198
     - -72.2 ps / -6.37 ns / 216
   * - routed mbist setup WNS / TNS
     - -85.3 ps / -5.70 ns
     - -72.2 ps / -6.37 ns
   * - routed hold WNS SS / FF
     - +11.0 / -1.1 ps
     - +24.7 / +4.2 ps
   * - clock skew SS / TT / FF (limit 35.7 ps)
     - 46.1 / 33.3 / 28.4 ps
     - 46.3 / 33.6 / 30.2 ps
   * - largest clock-pin slew at TT
     - 55.7 ps
     - 42.2 ps
   * - static drop VDD / VSS at TT
     - 2.30% / 2.15%
     - 2.44% / 1.83%
   * - standard-cell area beside the macros
     - 15,585 um2, 74.6%
     - 15,639 um2, 74.8%

.. code-block:: text

   func   setup WNS    -72.2 ps  TNS    -6367.0 ps  failing endpoints    216  hold WNS SS   24.7 ps FF    4.2 ps
   -72.2    32 icg  u_engine.u_walk.g_line[*].u_line_gate.u_icg/ENA
   -63.4     1 icg  u_engine.u_walk.u_base_gate.u_icg/ENA
   -51.0     1 flop u_engine.oldest_empty
   -47.5    32 flop u_engine.oldest_left[*]
   -45.8    32 flop u_pipe.a_leader_offset[*]
   -42.5    32 flop u_engine.u_walk.not_walked[*]

The worst path again runs from the walk's ``not_walked`` to a line clock gate: the flop is clocked at 330 ps, the
gate at 230 ps, and the gate asks 49 ps of setup, so 627 ps of logic that met with ideal clocks misses by 72 ps.
Every failing end lies in the divergent engine, its walk, or stage A's leader offset; no port path and no macro path
fails.

The routed netlist was proved equal to the RTL (``make equiv EQ_NETLIST=build/route/jacksmelt_cfu_logic.v``: 17
macros compared at their pins, scan_en held at 0), and the scan shift simulation passed all 33 leaf-ordered chains
(longest 650). The merged GDS is 171 MB.

Tried and left out
------------------

Each was judged on the tree stage's or the global route's estimate of the RTL of route-1, from one placement.

* Double width and spacing on every tree level (``-apply_ndr full``) read the skew 7 ps lower on global routes (43.6
  against 50.4 ps) but setup 24 ps worse, from the tracks it took. Clock trunks on M6 and M7 alone changed the skew
  by 1 ps.
* The router's own command marks clock gates as leaves of the tree, so that a gate drives its registers directly and
  takes its clock with them. With every gate of 32 registers or fewer so marked, setup after the tree went from
  -33.4 ps to +1.8 ps, because the walk's line gates then clock 100 ps later. But the skew at SS rose from 15 to 50 ps,
  and repair then shrank the line gates until their registers saw 208 ps of clock slew at SS, far over sign-off's
  60 ps at TT. It would need a clock slew limit for repair and the leaf marking as a hook of the router's own, so it
  was not taken into the flow.

Not passed or not checked
-------------------------

* Setup at SS misses by 72 ps in ``func`` and ``mbist``.
* The clock report fails at SS (46.3 ps against 35.7 ps); TT and FF pass.
* The floorplan check fails on the routed DEF: utilization 74.8% against 56%, chains of 591 to 650 flops against
  about 500, and chain 18, whose trace stops at a ``CKINVDCx16`` inverter that the repair put on a scan connection.
  The scan shift simulation runs through that inverter and passes.
* The static drop is an estimate, with the router's default switching activity (179 mW in all).
* Sign-off itself was not run on this database.
