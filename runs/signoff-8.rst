signoff-8: the testbench's checks with the cache macro check, on both databases
===============================================================================

The cache macro check of mutants-1 changed the testbench and the macro models, which sign-off's bench, coverage,
mutant, gate-level and fault checks read. Those checks were run again at commit ``c9f9bd2`` on the two databases of
signoff-6 and signoff-7, one configuration after the other, each with ``signoff run CONFIG --only
placement,design,bench,coverage,mutants,gatesim,faults,goals --record -j 8`` and its own output folder. The RTL and
the layouts are unchanged, and the recorded figures in ``runs/signoff.csv`` came out the same.

.. code-block:: text

   jacksmelt_cfu (route-7, stock kit), 8 min 15 s
   PASS  placement    4 of 4 items passed, 30 s
   PASS  design       14 of 14 items passed, 30 s
   PASS  bench        16 of 16 items passed, 59 s
   PASS  coverage     3 of 3 items passed, 64 s
   PASS  gatesim      24 of 24 items passed, 413 s
   PASS  mutants      2 of 2 items passed, 418 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       8 of 8 items passed, 74 s

   jacksmelt_cfu_eco (eco-2, updated kit), 7 min 39 s
   PASS  placement    4 of 4 items passed, 37 s
   PASS  design       14 of 14 items passed, 49 s
   PASS  bench        16 of 16 items passed, 60 s
   PASS  coverage     3 of 3 items passed, 63 s
   PASS  mutants      2 of 2 items passed, 423 s
   PASS  gatesim      24 of 24 items passed, 442 s
   FAIL  goals        (eco_changed_pct: this run measured no figure cells_added)
   PASS  faults       1 of 1 items passed, 15 s

The mutant check now catches 28 of 30 drawn mutants and 18 of 20 in control logic on both, with the four survivors
that the design review lists. The gate-level runs, whose macros use the changed models, pass on both netlists. The
ECO configuration's goals check fails in this partial run only because the changed-share goal needs the frozen
check's cell counts, which the run left out. The whole run of signoff-7 judged that goal (0.0079%), and the release
run signoff-9 judges it again with this testbench.
