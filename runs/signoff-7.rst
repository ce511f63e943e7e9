signoff-7: the whole sign-off run of the ECO database
=====================================================

``make signoff-eco THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record`` at commit ``89c72b8``, after signoff-6 on the same
build: the updated kit copy and its check, the ECO stage on route-7 (eco-2), its GDS and drop estimate, the whole run
of ``signoff/jacksmelt_cfu_eco.toml`` on the updated kit in every mode at SS, TT and FF, and then ``make
check-eco-all``. The command took 73 minutes, and the sign-off run ended with ``SIGNOFF PASS``. It recorded 26
figures under ``jacksmelt_cfu_eco`` in ``runs/signoff.csv``.

Report lines
------------

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  placement    4 of 4 items passed, 65 s
   PASS  size         2 of 2 items passed, 68 s
   PASS  structure    7 of 7 items passed, 86 s
   PASS  grid         7 of 7 items passed, 92 s
   PASS  design       14 of 14 items passed, 102 s
   PASS  bench        16 of 16 items passed, 185 s
   PASS  crossings    8 of 8 items passed, 249 s
   PASS  frozen       7 of 7 items passed, 394 s
   PASS  equiv        6 of 6 items passed, 476 s
   PASS  lvs          7 of 7 items passed, 515 s
   PASS  coverage     3 of 3 items passed, 525 s
   PASS  parasitics   3 of 3 items passed, 693 s
   PASS  electrical   19 of 19 items passed, 694 s
   PASS  slack        66 of 66 items passed, 701 s
   PASS  corners      20 of 20 items passed, 702 s
   PASS  macros       15 of 15 items passed, 798 s
   PASS  power        4 of 4 items passed, 1027 s
   PASS  rtl          7 of 7 items passed, 1245 s
   PASS  ir           2 of 2 items passed, 1449 s
   PASS  routing      6 of 6 items passed, 1484 s
   PASS  gatesim      24 of 24 items passed, 1674 s
   PASS  drc          3 of 3 items passed, 1786 s
   PASS  mutants      2 of 2 items passed, 1982 s
   PASS  exceptions   3 of 3 items passed, 4202 s
   PASS  clocks       24 of 24 items passed, 4203 s
   PASS  constrained  26 of 26 items passed, 4203 s
   PASS  sdc          33 of 33 items passed, 4206 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       1 of 1 items passed, 15 s
   N/A   antenna, rebuilt, levels, record
   SIGNOFF PASS jacksmelt_cfu_eco: 30 passed; not applicable: antenna, rebuilt, levels, record

``make check-eco-all`` after it:

.. code-block:: text

   eco changes: pass, 15 changed instances, 0.01% of 100952
   check_slvt: pass, SLVT 17.7% of 100956 standard cells (limit 35%); LVT 83083, RVT 0, SLVT 17873
   SCAN PASS 43 chains, longest 495, 355826 checks
   layout check: pass, 0 failed

Main figures
------------

.. list-table:: The ECO database on the updated kit against the frozen design on the stock kit
   :header-rows: 1

   * - Figure
     - signoff-6 (route-7, stock kit)
     - signoff-7 (eco-2, updated kit)
   * - Setup SS, ``func`` and ``mbist``
     - +25.9 ps
     - +13.1 ps
   * - Setup SS, ``shift``
     - +533.5 ps
     - +529.4 ps
   * - Hold FF, every mode
     - +6.6 ps
     - +6.0 ps
   * - clk skew at the registers (sign-off's reading)
     - 20.9 ps
     - 22.5 ps
   * - Port skew
     - 7.7 ps
     - 8.5 ps
   * - Wire capacitance, extracted
     - 211.7 pF
     - 231.5 pF (+9.3%)
   * - Power on the workload (macros)
     - 135.8 mW (109.7 mW)
     - 135.7 mW (109.3 mW)
   * - Static drop at TT
     - 2.83% (19.8 mV)
     - 2.83% (19.8 mV)
   * - Placed standard cells
     - 100,952
     - 100,956: 4 added, 4 resized, none moved or removed, 109 nets rerouted
   * - Changed-instance goal (at most 8%)
     - n/a
     - 0.0079%
   * - Router and DRC violations
     - 0, 0 on the sampled windows
     - 0, 0 on the sampled windows

The frozen check holds ports, pins, the pin order, the outline, every placed cell, the clock tree and the logic against
route-7's DEF, and passes 7 of 7, so the put-back of eco-2 keeps ``hold40423`` and every other unchanged cell on its
site. The faults check of this configuration plants one fault, a banned cell in the ECO layout, which ``make
check-eco`` refuses. The mutant check catches 27 of 30 mutants and 18 of 20 in control logic, as on signoff-6.

What stays open
---------------

Nothing in this run. Not judged: the antenna rules (the kit has none), the DRC deck outside its 84 sampled windows,
and the banned count, which no sign-off figure gives and which ``make check-eco`` holds at 0.
