signoff-10: the release check from a clean checkout
===================================================

``make signoff THREADS=8 SIGNOFF_JOBS=8`` on a clean clone of commit ``6683f17``, with no ``build/`` folder, as a new
user would run it: the frozen flow from synthesis to the GDS with every file that the frozen configuration and its
faults read, the whole run of ``signoff/jacksmelt_cfu.toml`` and ``make check``; then the updated kit, the ECO on the
rebuilt frozen database, its GDS and drop estimate, the whole run of ``signoff/jacksmelt_cfu_eco.toml`` and ``make
check-eco-all``; then ``make handoff check-handoff``. Nothing else ran in that checkout until the command had ended.
It started at 05:20 and ended at 07:55, and both sign-off runs ended with ``SIGNOFF PASS``.

Release 1.0 had been checked the same way on a clean clone of ``5bb268b``, in 143 minutes. There the flow rebuilt
route-7 to the README's figures, but the frozen design's run ended ``SIGNOFF FAIL jacksmelt_cfu (not signed off): 28
passed; failed: faults``: the clean command of the ``unrouted_net`` fault, ``make check-layout``, printed ``FAIL  func
timing: no report (.../build/route/timing_func.rpt)``, and the same for ``mbist`` and ``shift``. ``make gds`` writes
no timing report, and ``make check``, which does, ran only after the sign-off run. The gap dates from the faults'
first commit (``cfd65f3``); signoff-6 passed only because a separate make command wrote those reports while it ran
(see the correction in its record). Commit ``6683f17`` fixes it at its cause. The layout gate takes the router's
report and each mode's timing report as prerequisites while they are missing (it never rebuilds one for its date,
so a damaged copy is read with its own layout's reports), the fault names them in its ``needs``, and ``make
signoff-frozen`` and ``make signoff-eco`` build every file that their configurations and faults read and see each
exist before the run starts (``11 input files built`` and ``21 input files built`` in the log). The same commit runs
the own layout checks in the team's layout tool (``tools/README.rst``).

Frozen design
-------------

The flow rebuilt route-7: 74,922 cells after synthesis, 100,952 placed standard cells, setup +22.3 ps at SS and hold
+19.7 ps at SS and +7.7 ps at FF in every mode by the flow's own timing, 0 router violations. The sign-off run took
83 minutes (05:23 to 06:46):

.. code-block:: text

   PASS  placement    4 of 4 items passed, 50 s
   PASS  size         2 of 2 items passed, 57 s
   PASS  design       14 of 14 items passed, 57 s
   PASS  structure    7 of 7 items passed, 68 s
   PASS  grid         7 of 7 items passed, 80 s
   PASS  bench        16 of 16 items passed, 102 s
   PASS  crossings    8 of 8 items passed, 211 s
   PASS  macros       15 of 15 items passed, 281 s
   PASS  coverage     3 of 3 items passed, 415 s
   PASS  lvs          7 of 7 items passed, 462 s
   PASS  equiv        6 of 6 items passed, 637 s
   PASS  rtl          7 of 7 items passed, 932 s
   PASS  parasitics   3 of 3 items passed, 984 s
   PASS  electrical   19 of 19 items passed, 985 s
   PASS  slack        66 of 66 items passed, 989 s
   PASS  corners      14 of 14 items passed, 989 s
   PASS  power        4 of 4 items passed, 1110 s
   PASS  routing      6 of 6 items passed, 1354 s
   PASS  gatesim      24 of 24 items passed, 1374 s
   PASS  ir           2 of 2 items passed, 1487 s
   PASS  drc          3 of 3 items passed, 1920 s
   PASS  mutants      2 of 2 items passed, 2048 s
   PASS  exceptions   3 of 3 items passed, 4928 s
   PASS  clocks       24 of 24 items passed, 4929 s
   PASS  constrained  26 of 26 items passed, 4929 s
   PASS  sdc          33 of 33 items passed, 4933 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       8 of 8 items passed, 40 s
   PASS  record       27 of 27 items passed, 0 s
   N/A   lock, frozen, rebuilt, antenna, levels
   SIGNOFF PASS jacksmelt_cfu: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

The ``faults`` check caught all eight planted faults, ``unrouted_net`` with ``FAIL  signal nets``. ``make check``
after it:

.. code-block:: text

   check-utilization  pass  utilization: pass, 57.5% (88843 cells, 14343 um2, beside 13750 um2 of macros in 38685 um2 of core), target 56% within 2 points
   check-slvt         pass  check_slvt: pass, SLVT 17.7% of 100952 standard cells (limit 35%); LVT 83083, RVT 0, SLVT 17869
   check-floorplan    pass  floorplan check: 0 failed
   scan-sim           pass  SCAN PASS 43 chains, longest 495, 355826 checks
   xcheck             pass  XCHECK PASS
   clock-report       pass  6 of 6 clock skews (clock and corner) within their limits
   check-layout       pass  layout check: pass, 0 failed

ECO database
------------

The ECO on the rebuilt database gave eco-2 again: no banned instance, one moved cell put back, 15 changed or added
cells, 100,948 held, 35 nets routed again with 0 router violations, setup +6.8 ps at SS and hold +7.8 ps at FF by the
flow's timing. The sign-off run on the updated kit took 64 minutes (06:48 to 07:52):

.. code-block:: text

   PASS  size         2 of 2 items passed, 57 s
   PASS  placement    4 of 4 items passed, 62 s
   PASS  structure    7 of 7 items passed, 69 s
   PASS  grid         7 of 7 items passed, 80 s
   PASS  design       14 of 14 items passed, 86 s
   PASS  crossings    8 of 8 items passed, 211 s
   PASS  equiv        6 of 6 items passed, 307 s
   PASS  frozen       7 of 7 items passed, 329 s
   PASS  coverage     3 of 3 items passed, 403 s
   PASS  macros       15 of 15 items passed, 431 s
   PASS  lvs          7 of 7 items passed, 450 s
   PASS  parasitics   3 of 3 items passed, 629 s
   PASS  electrical   19 of 19 items passed, 629 s
   PASS  slack        66 of 66 items passed, 636 s
   PASS  corners      20 of 20 items passed, 636 s
   PASS  bench        16 of 16 items passed, 661 s
   PASS  rtl          7 of 7 items passed, 953 s
   PASS  power        4 of 4 items passed, 992 s
   PASS  routing      6 of 6 items passed, 1265 s
   PASS  ir           2 of 2 items passed, 1366 s
   PASS  gatesim      24 of 24 items passed, 1382 s
   PASS  drc          3 of 3 items passed, 1566 s
   PASS  mutants      2 of 2 items passed, 1711 s
   PASS  exceptions   3 of 3 items passed, 3793 s
   PASS  clocks       24 of 24 items passed, 3794 s
   PASS  constrained  26 of 26 items passed, 3794 s
   PASS  sdc          33 of 33 items passed, 3797 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       1 of 1 items passed, 14 s
   PASS  record       28 of 28 items passed, 0 s
   N/A   lock, rebuilt, antenna, levels
   SIGNOFF PASS jacksmelt_cfu_eco: 30 passed; not applicable: lock, antenna, rebuilt, levels

``make check-eco-all`` after it: 15 changed instances of 100,952 (0.01%), SLVT 17.7% of 100,956, ``SCAN PASS 43
chains``, and the layout gate on the updated kit ``pass, 0 failed``.

Figures
-------

Both runs read every recorded figure within its bound of ``runs/signoff.csv`` (27 of 27 and 28 of 28), and they are
signoff-6's and signoff-7's figures to the last digit recorded:

=================================  ===========================  ===========================
Figure                             Frozen design, stock kit     ECO database, updated kit
=================================  ===========================  ===========================
Setup at SS, every mode            +25.9 ps                     +13.1 ps
Hold at FF, every mode             +6.6 ps                      +6.0 ps
Power on the workload              135.8 mW                     135.7 mW
Standard-cell area                 15,812.2 um2                 15,812.4 um2
Mutants caught, all and control    28 of 30, 18 of 20           28 of 30, 18 of 20
Changed-share goal (at most 8%)    n/a                          0.0079%
=================================  ===========================  ===========================

The mutant survivors are the four of the design review. The lock check had nothing to compare in the clone, since
the locked files lie beside the project's own folder and not beside the clone. No locked file (the testbench and the
limits) changed after ``5bb268b``, and ``signoff lock`` in the project's own folder passes (``LOCK PASS``, 0 of 12
locked files missing or changed).

Hand-off views
--------------

The last part, ``make handoff check-handoff`` at ``6683f17``, built release 1.0's views and ended ``check-handoff:
pass``, and the command printed ``make signoff: every part ended without a failure``. It took 2 hours 35 minutes in
all, at most 14 GB of memory in one process. The views of release 1.0.1 were then built afresh in the same checkout
at ``fa55b7c`` and checked: run handoff-2.

What stays open
---------------

Nothing in these runs. Not judged, as on every run: the antenna rules (the kit has none), the DRC deck outside its
84 sampled windows, and the ECO's banned count, which ``make check-eco`` holds at 0.
