Runs
====

Each row is one run of the flow at full size (``VLANES`` = 32). Timing is at SS in the functional mode, with ideal
clocks until the clock tree exists and extracted after routing; hold is at FF once the tree exists. Overflow is that of
the trial global route after placement, and of the global route itself after the tree. DRC is the router's own count. The records beside
this file give the paths and the cause of each change.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Standard-cell area
   * - synth-1
     - ``fb33aaf``
     - synthesis
     - -181 (estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - 9,671 um2, 65,240 cells
   * - place-1
     - ``1f90ec8``
     - placement
     - -90.6
     - -11.3
     - +2.7
     - 0
     - not routed
     - 25,481 um2 with the macros (placer report)
   * - place-2
     - ``e54b002``
     - placement
     - -6.4
     - -0.16
     - +2.2
     - 0
     - not routed
     - 11,848 um2 placed (56.7%), 66,582 cells synthesized
   * - route-1
     - ``ac3d495`` (working-tree RTL)
     - detailed route, GDS
     - -85.3
     - -5.70
     - -1.1 (FF)
     - 0
     - 0
     - 15,585 um2 routed (74.6%), 74,588 cells synthesized
   * - route-2
     - ``ec500c4`` (RTL ``ad61085``)
     - detailed route, GDS
     - -72.2
     - -6.37
     - +4.2 (FF)
     - 0
     - 0
     - 74.8% routed, 75,347 cells synthesized
   * - route-3
     - ``ed5398b`` (RTL ``96e8c79``, frozen)
     - detailed route, GDS, whole sign-off run
     - -47.8
     - -21.1
     - +5.7 (FF)
     - 0
     - 0
     - 14,197 um2 placed (56.9%), 16,188 um2 routed (64.9%), 75,364 cells synthesized, 105,789 routed
   * - route-4
     - ``4853eae`` (scratch trials, frozen RTL)
     - detailed route
     - -33.8
     - -17.2
     - +3.9 (FF)
     - 0
     - 0
     - trial C: a buffer on every port; adopted as the flow in ``98e9b40``
   * - route-5
     - ``98e9b40`` (RTL ``96e8c79``, frozen)
     - detailed route, GDS, whole sign-off run signoff-2
     - -33.8
     - -17.2
     - +3.9 (FF)
     - 0
     - 0
     - 14,421 um2 placed (57.8%), 17,008 um2 routed (68.2%), 119,245 cells routed
   * - route-6
     - ``7e08e27`` (flow ``98e9b40``, RTL with DR-20 and the head buffer's per-entry registers)
     - detailed route, GDS, sign-off's slack, electrical and RTL checks (signoff-3), whole sign-off run signoff-4
       (``SIGNOFF OPEN``)
     - +14.7
     - 0
     - +9.7 (FF)
     - 0
     - 0
     - 14,343 um2 placed (57.5%), 17,496 um2 routed (70.2%), 74,939 cells synthesized, 124,109 routed
   * - clock-1
     - ``7509dc7`` (route-6's placement, the tree built on the extraction rules)
     - detailed route, clock report (19.9 ps skew at SS), sign-off's faults check
     - +16.5
     - 0
     - +7.0 (FF)
     - 0
     - 0
     - 17,358 um2 routed (69.6%), 121,168 routed
   * - hold-1
     - ``a8af645`` (route-6's placement, 12 ps hold margin on the global routes, BUFx2 and BUFx4 for hold)
     - detailed route, sign-off's slack check
     - +15.4
     - 0
     - +5.3 (FF)
     - 0
     - 0
     - 16,323 um2 routed (65.5%), 108,836 routed, 17,661 hold buffers
   * - route-7
     - ``a21033b`` (clock-1 and hold-1 together, repair on the global routes on the extraction rules, slew repaired
       with a fifth in hand and on the scan enable)
     - detailed route, GDS, ``make check``, sign-off's slack and electrical checks (signoff-5), whole sign-off run
       from a clean build signoff-6 (``SIGNOFF PASS``)
     - +22.3
     - 0
     - +7.7 (FF)
     - 0
     - 0
     - 14,343 um2 placed (57.5%), 15,893 um2 routed (63.7%), 103,715 routed, 13,148 hold buffers
   * - eco-1
     - ``bf8689f`` (kit-update ECO on route-7, updated kit; developed on route-6)
     - ECO through detailed route, GDS, ``make check-eco``; sign-off's checks only on route-6's ECO databases
     - +6.8
     - 0
     - +7.8 (FF)
     - 0
     - 0
     - 16 of 100,952 instances changed (0.02%), 17.7% SLVT, no banned instance
   * - eco-2
     - ``b450bcf`` (kit-update ECO on route-7, updated kit, held cells kept on their sites)
     - ECO through detailed route, GDS, ``make check-eco-all``, whole sign-off run signoff-7 (``SIGNOFF PASS``)
     - +6.8
     - 0
     - +7.8 (FF)
     - 0
     - 0
     - 15 of 100,952 instances changed (0.01%), none moved, 17.7% SLVT, no banned instance
   * - handoff-1
     - ``9f5076c`` (hand-off views of route-7, rebuilt from ``7c0bdfb``, and of its ECO database)
     - hand-off views of both databases, ``make check-handoff``
     - +22.3 (frozen), +6.8 (ECO)
     - 0
     - +7.7 (FF, frozen), +7.8 (FF, ECO)
     - n/a
     - n/a
     - views only: LEF of 313.632 x 126.36 um with 3,131 pins, Liberty at SS, TT and FF, SPEF with 9.4% more wire
       capacitance on the ECO database
   * - mutants-1
     - ``ebead30`` (RTL with DR-20, the bench with the cache macro check)
     - sign-off's design, bench and mutant checks on the RTL, with 28 of 30 mutants caught and 18 of 20 in control
       logic
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - RTL only, no layout
   * - signoff-10
     - ``6683f17`` (clean clone, empty build: route-7 and eco-2 rebuilt)
     - ``make signoff``: both databases from the checkout, both whole sign-off runs (``SIGNOFF PASS``, 29 and 30
       checks), ``make check``, ``make check-eco-all``
     - +25.9 (frozen), +13.1 (ECO), sign-off's reading
     - 0
     - +6.6 (FF, frozen), +6.0 (FF, ECO)
     - 0
     - 0
     - 100,952 placed (frozen), 100,956 (ECO), 15,812 um2, 57.5% placed
   * - top-1
     - ``b963b4e`` (release abstract with open supply pins)
     - one-instance top: Pad grid to the block's M9 straps, 164 sampled signal nets, global and detailed route
     - n/a
     - n/a
     - n/a
     - 0
     - 0
     - top of 348.192 x 160.92 um; 310 supply vias on each rail, none over an obstruction, 164 of 164 nets routed
   * - handoff-2
     - ``fa55b7c`` (views of release 1.0.1 on signoff-10's databases)
     - hand-off views of both databases, ``make check-handoff`` with the stand-alone constraints compared, the
       one-instance top
     - +22.3 (frozen), +6.8 (ECO), model sessions
     - 0
     - +7.7 (FF, frozen), +7.8 (FF, ECO)
     - n/a
     - 0 (top)
     - views only: nine models a database, SDC within 0.0018 ps of the signed-off port slacks, abstract with open
       supply pins
   * - area-1
     - ``b925cd5`` (complement registers, predictor leader gates, synthesis for area; 14 placement trials)
     - synthesis to GDS and the kit-update ECO; area by module and by placement's repair class
     - +13.3 (flow, routed)
     - 0
     - +4.7 (FF, flow)
     - 0
     - 0
     - 85,623 placed, 14,225 um2, 57.05% placed (route-7 57.52%); 64.19% routed (63.74%)
   * - signoff-11
     - ``b925cd5`` (empty build, frozen database of area-1)
     - ``make signoff-frozen`` with ``--record``: whole sign-off run (``SIGNOFF PASS``, 29 checks), ``make check``
     - +20.5, sign-off's reading
     - 0
     - +4.9 (FF)
     - 0
     - 0
     - 100,414 placed, 15,925 um2, 137.2 mW, drop 2.83%
   * - signoff-12
     - ``b925cd5`` (kit-update ECO on signoff-11's database)
     - ``make signoff-eco`` with ``--record``: whole sign-off run (``SIGNOFF PASS``, 30 checks), ``make
       check-eco-all``
     - +6.8, sign-off's reading
     - 0
     - +3.6 (FF)
     - 0
     - 0
     - 20 of 100,414 instances changed (0.02%), no banned instance, 15,925 um2, 137.2 mW, drop 2.83%
   * - handoff-3
     - ``b925cd5`` (views of release 1.1 on signoff-11's and signoff-12's databases)
     - hand-off views of both databases, ``make check-handoff``
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - constraints within 0.0018 ps of the signed-off port slacks, both netlists equivalent
   * - signoff-13
     - ``d8eec97`` (clean clone of release 1.1, empty build)
     - ``make signoff-frozen`` against the record, ``make signoff-eco SIGNOFF_ARGS=--release``, ``make handoff
       check-handoff``: both ``SIGNOFF PASS`` (30 and 31 checks)
     - +20.5 (frozen), +6.8 (ECO), sign-off's reading
     - 0
     - +4.9 and +3.6 (FF)
     - 0
     - 0
     - every recorded figure equal to signoff-11's and signoff-12's; 15,925 um2, 137.2 mW
   * - power-0
     - ``9ca96d4`` (the power breakdown and check on release 1.1's signoff-11 and signoff-12 reports)
     - no flow or sign-off run: ``make power-breakdown`` on both databases, ``make check-power``
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - standard cells 27.604 mW (frozen) and 27.959 mW (ECO) against 24.84 and 25.16 mW; clock tree 7.646 mW, 6.303 of
       it at full rate; ungated flops 3.811 mW
   * - scan-en-1
     - ``aab9291`` (``scan_en`` free in ``shift``; copies of signoff-11's and signoff-12's databases)
     - sign-off's slack check on both databases, ``make handoff check-handoff``
     - +20.5 (frozen), +6.8 (ECO), sign-off's reading; ``scan_en`` +6,383.6 and +6,358.4 (``shift``, SS)
     - 0
     - +4.9 and +3.6 (FF); ``scan_en`` +24.4 and +25.8 (``shift``, FF)
     - n/a
     - n/a
     - layouts unchanged; ``shift`` models with ``scan_en`` arcs to ``clk`` and ``hclk``
   * - power-1
     - ``cd4471f`` (trials G1 to G8: clock gates on the held registers, repair on the extracted routes; G8 kept)
     - the flow to the GDS and the ECO, sign-off's electrical, slack and power checks on both databases
     - +29.5 (frozen), +16.5 (ECO), sign-off's reading
     - 0
     - +10.9 and +11.0 (FF)
     - 0
     - 0
     - 98,928 placed, 56.81% placed, 15,921.0 um2 with taps; standard cells 20.957 and 21.303 mW; ECO 11 changed
   * - signoff-14
     - ``8fc1214`` (clean clone, empty build, trial G6's flow)
     - ``make signoff-frozen`` with ``--record``: whole frozen run, failed by one slew
     - +30.2, sign-off's reading
     - 0
     - +10.9 (FF)
     - 0
     - 0
     - electrical check failed on one pin (327 ps against 320 ps); mended in ``cd4471f``
   * - signoff-15
     - ``77e7be5`` (clean clone, empty build, release 1.2's frozen database; flow of ``cd4471f``)
     - ``make signoff-frozen`` with ``--record``: whole sign-off run (``SIGNOFF PASS``, 29 checks), ``make check``
     - +29.5, sign-off's reading
     - 0
     - +10.9 (FF)
     - 0
     - 0
     - 98,928 placed, 56.81% placed, 15,840 um2 by sign-off (15,921.0 with taps); 130.6 mW, 20.957 mW standard cells;
       drop 2.83%
   * - signoff-16
     - ``298b20a`` (ECO that keeps resized cells in place, on signoff-15's database)
     - ``make signoff-eco`` with ``--record``: whole sign-off run (``SIGNOFF PASS``, 30 checks), ``make
       check-eco-all``, ``make check-power``; a first ECO run at ``77e7be5`` failed the frozen check (one resized
       cell moved) and was stopped
     - +16.5, sign-off's reading
     - 0
     - +11.0 (FF)
     - 0
     - 0
     - 12 of 98,928 instances changed (0.01%), none moved, no banned instance; 130.6 mW, 21.304 mW
       standard cells; drop 2.83%
   * - handoff-4
     - ``298b20a`` (views of release 1.2 on signoff-15's and signoff-16's databases)
     - hand-off views of both databases, ``make check-handoff``
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - constraints within 0.0080 ps of the signed-off port slacks, both netlists equivalent, ``shift`` models with
       ``scan_en`` arcs
   * - signoff-17
     - ``e906f62`` (release 1.2's record; signoff-16's clone and build)
     - ``make signoff-eco SIGNOFF_ARGS=--release``: whole ECO run with the release bars against the record
       (``SIGNOFF PASS``, 31 checks), ``make check-eco-all``, ``make check-power``
     - +16.5, sign-off's reading
     - 0
     - +11.0 (FF)
     - 0
     - 0
     - 28 of 28 recorded figures within their tolerances; 21.304 mW standard cells
   * - mutants-2
     - ``19ad7c2`` (``ab2947f``'s RTL and locked bench, with the replacement-order bench and its fault)
     - sign-off's lock, design, bench, coverage and mutant checks (28 of 30 and 18 of 20 caught with both benches,
       27 and 17 by the locked bench alone) and its faults check (9 of 9, the replacement-order fault among them)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - RTL only, no layout
