signoff-9: the release run of the ECO database
==============================================

``signoff run signoff/jacksmelt_cfu_eco.toml --release -j 8`` at commit ``c9f9bd2``, on the ECO database of eco-2
(the build of signoff-7) with the testbench of mutants-1. The release bars allow no open item and compare the main
figures with ``runs/signoff.csv``, which the whole run signoff-7 recorded. The run took 72 minutes and ended with
``SIGNOFF PASS``, release 1.0's sign-off.

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  placement    4 of 4 items passed, 53 s
   PASS  size         2 of 2 items passed, 55 s
   PASS  structure    7 of 7 items passed, 59 s
   PASS  grid         7 of 7 items passed, 69 s
   PASS  design       14 of 14 items passed, 122 s
   PASS  crossings    8 of 8 items passed, 162 s
   PASS  equiv        6 of 6 items passed, 285 s
   PASS  frozen       7 of 7 items passed, 323 s
   PASS  bench        16 of 16 items passed, 352 s
   PASS  macros       15 of 15 items passed, 395 s
   PASS  coverage     3 of 3 items passed, 416 s
   PASS  lvs          7 of 7 items passed, 464 s
   PASS  parasitics   3 of 3 items passed, 641 s
   PASS  electrical   19 of 19 items passed, 642 s
   PASS  slack        66 of 66 items passed, 651 s
   PASS  corners      20 of 20 items passed, 651 s
   PASS  power        4 of 4 items passed, 969 s
   PASS  rtl          7 of 7 items passed, 971 s
   PASS  ir           2 of 2 items passed, 1272 s
   PASS  routing      6 of 6 items passed, 1336 s
   PASS  gatesim      24 of 24 items passed, 1467 s
   PASS  drc          3 of 3 items passed, 1626 s
   PASS  mutants      2 of 2 items passed, 1774 s
   PASS  exceptions   3 of 3 items passed, 4314 s
   PASS  constrained  26 of 26 items passed, 4315 s
   PASS  clocks       24 of 24 items passed, 4315 s
   PASS  sdc          33 of 33 items passed, 4318 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       1 of 1 items passed, 14 s
   PASS  record       28 of 28 items passed, 0 s
   N/A   antenna, rebuilt, levels
   SIGNOFF PASS jacksmelt_cfu_eco: 31 passed; not applicable: antenna, rebuilt, levels

The figures are those of signoff-7: setup +13.1 ps at SS and hold +6.0 ps at FF in every mode, 135.7 mW on the
workload, a static drop of 2.83%, and a changed share of 0.0079%. With the cache macro check the mutant check
catches 28 of 30 mutants and 18 of 20 in control logic. The record check held all 28 recorded figures within their
bounds.

Not judged, as on every run: the antenna rules (the kit has none), the DRC deck outside its 84 sampled windows, and
the banned count, which ``make check-eco`` holds at 0.
