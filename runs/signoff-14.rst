signoff-14: first whole frozen run of release 1.2's candidate
=============================================================

A clean clone of commit ``8fc1214`` (the gated RTL and the flow of run power-1, trial G6) with an empty ``build/``
ran ``make signoff-frozen THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record`` from 18:18. The flow rebuilt G6's routed
layout byte for byte (the DEF equals the trial's), and the whole sign-off run then reported:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 172 s
   PASS  bench        16 of 16 items passed, 217 s
   PASS  crossings    10 of 10 items passed, 269 s
   PASS  coverage     3 of 3 items passed
   FAIL  electrical   16 of 19 items passed, 1044 s
           fail slew/func/SS: 1 pins over; worst u_pipe.a_offset_n[641]$_DFF_P_/D 0.3272 ns (at most 0.32)
   PASS  slack        66 of 66 items passed, 1050 s
   PASS  power        4 of 4 items passed, 1172 s
   PASS  routing      6 of 6 items passed
   PASS  ir           2 of 2 items passed, 1525 s
   PASS  gatesim      24 of 24 items passed, 1722 s
   PASS  drc          3 of 3 items passed, 1753 s
   PASS  mutants      2 of 2 items passed, 1987 s

Every other check up to the mutants passed as well (lock, placement, size, structure, grid, design, LVS, macros,
parasitics, corners, RTL). The one failure is a slew of 327 ps at a flop data pin, over the 320 ps limit, on a net
that the post-route repair had changed and routed again without a slew repair. Commit ``cd4471f`` adds one
(trial G8 in power-1), and sign-off's electrical, slack and power checks pass on its frozen and ECO layouts.

The long checks passed too (exceptions, clocks, constrained, sdc after 112 minutes), then goals and faults, and the run
ended ``SIGNOFF FAIL jacksmelt_cfu (not signed off): 28 passed; failed: electrical``. Its figures were setup +30.2 ps,
hold +10.9 ps, 130.61 mW in all and 12 exceptions. ``make check`` passed every own check (utilization open at 56.81%,
SLVT 18.9%, 43 scan chains, clock skews, layout gate). The script's ECO half was stopped at its start.

This run cannot stand as the record: its layout is superseded by ``cd4471f``, and its ECO half was not run. The
record in ``runs/signoff.csv`` is still release 1.1's.
