signoff-4: the whole sign-off run on route-6
============================================

``signoff run signoff/jacksmelt_cfu.toml --record -j 8``, in every mode (``func``, ``mbist``, ``shift``) at SS, TT and
FF, with the configuration of commit ``47fe1eb`` on the layout of run route-6 (RTL and flow of ``7e08e27``): the
routed, filled DEF and the merged GDS at full size. The run took 2 hours 58 minutes and ended with ``SIGNOFF OPEN``.
Every check passed but ``faults``, whose one miss is listed in ``signoff/pending``. The four checks of the timing audit
(``sdc``, ``exceptions``, ``clocks``, ``constrained``) were judged for the first time on a layout, and all pass.
``runs/signoff.csv`` holds the 25 figures that it recorded.

The timing audit
----------------

On route-5 (signoff-2) the audit of ``func`` at SS was stopped by the command's time-out after an hour. Its log holds
only warnings that ``clk`` and ``hclk`` have no common period, so we first measured whether the timer's handling of
that relation takes the time. The audit traces every port on its own (the early run groups a bus's bits), once
before the exceptions and once after, with one path search from each port. On route-6 with its SPEF, the SS
Liberty and the ``func`` constraints, in a session of our own on one thread, one such search takes 1.3 to 1.7 s
for any port, even one whose paths are all excepted, and the timer prints the warning once for every search. With
``hclk`` at 2.499 ns, so that the two clocks share a period of 4.998 ns, the warning is gone and the searches take
the same time:

.. code-block:: text

   search from             hclk 2.5 ns    hclk 2.499 ns
   req_offset[5]           1.44 s         1.46 s
   req_offset[860]         1.66 s         1.65 s
   hwdata[3] (no path)     1.48 s         1.59 s
   fill_data[100]          1.57 s         1.45 s
   clk to clk, 45,172 ends 8.23 s         6.81 s

So the timer does expand the relation for each search, but the cost is the search itself, whose time follows the
size of the design. With 3,127 ports searched twice, one mode takes about two and a half hours at SS. The constraints
are unchanged, and the configuration now sets ``patience = 12``, which allows four hours. The three audits ran side
by side and took 2 hours 5 minutes (``shift``) and about 2 hours 15 minutes (``func``, ``mbist``), after 40 minutes of
the other checks.

Report lines
------------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 106 s
   PASS  design       14 of 14 items passed, 106 s
   PASS  placement    4 of 4 items passed, 112 s
   PASS  structure    7 of 7 items passed, 150 s
   PASS  grid         7 of 7 items passed, 172 s
   PASS  bench        16 of 16 items passed, 331 s
   PASS  macros       15 of 15 items passed, 372 s
   PASS  coverage     3 of 3 items passed, 392 s
   PASS  crossings    8 of 8 items passed, 608 s
   PASS  lvs          7 of 7 items passed, 1315 s
   PASS  equiv        6 of 6 items passed, 1552 s
   PASS  rtl          7 of 7 items passed, 2093 s
   PASS  power        4 of 4 items passed, 2226 s
   PASS  parasitics   3 of 3 items passed, 2406 s
   PASS  electrical   19 of 19 items passed, 2407 s
   PASS  slack        66 of 66 items passed, 2416 s
   PASS  corners      14 of 14 items passed, 2416 s
   PASS  ir           2 of 2 items passed, 2639 s
   PASS  gatesim      24 of 24 items passed, 2900 s
   PASS  routing      6 of 6 items passed, 3145 s
   PASS  drc          3 of 3 items passed, 3322 s
           note: the deck ran on 84 of the die's 416 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 3516 s
   PASS  exceptions   3 of 3 items passed, 10674 s
   PASS  clocks       24 of 24 items passed, 10676 s
   PASS  constrained  26 of 26 items passed, 10676 s
   PASS  sdc          33 of 33 items passed, 10689 s
   PASS  goals        5 of 5 items passed, 0 s
   OPEN  faults       7 of 8 items passed, 153 s
           error slow_clock_leaf: the command fails without the fault: make: *** [flow/flow.mk:159: clock-report] Error 1
   N/A   frozen, rebuilt, antenna, levels, record
   SIGNOFF OPEN jacksmelt_cfu (not signed off): 28 passed; open: faults; not applicable: frozen, antenna, rebuilt,
   levels, record

Main figures: setup +22.6 ps at SS and hold +4.4 ps at FF in ``func`` and ``mbist`` (``shift`` +507.5 ps and
+4.4 ps), 136.9 mW on the workload (109.7 mW of it in the macros), static drop 2.84% (19.9 mV), clk skew at the
registers 29.3 ps by sign-off's reading, port skew 16.1 ps, 136,113 timed endpoints, 13 exceptions over 130
endpoints, 1,158,836 um of wire and no DRC violation on the sampled windows.

What stays open
---------------

* ``faults``: the planted slow clock leaf can't be shown on route-6, since the clean layout already fails the
  project's skew limit (clk 37.7 ps at SS against 35.7 ps in ``make clock-report``), so the fault's command fails
  without the fault. The row in ``signoff/pending`` says so. Route-7 brings the tree inside the limit.
* Not judged by this run: the antenna rules (the kit has none), and the DRC deck outside its 84 sampled windows.
