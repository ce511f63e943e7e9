signoff-6: the whole sign-off run on route-7, from a clean build
================================================================

``make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record`` at commit ``18bfdcf``, on a new machine with an empty
``build/``: synthesis, the layout stages to the merged GDS, the whole run of ``signoff/jacksmelt_cfu.toml`` in every
mode (``func``, ``mbist``, ``shift``) at SS, TT and FF, and then ``make check``. The layout stages gave route-7's
figures again (runs/route-7.rst), setup +22.3 ps at SS and hold +19.7 ps at SS and +7.7 ps at FF in every mode, in
3 minutes. The command took 81 minutes in all, and the sign-off run ended with ``SIGNOFF PASS``. It recorded 25
figures in ``runs/signoff.csv``. The flow and the configuration are those of ``7c0bdfb``, since ``18bfdcf`` changes
only how ``make signoff`` passes arguments.

Report lines
------------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    4 of 4 items passed, 56 s
   PASS  size         2 of 2 items passed, 59 s
   PASS  structure    7 of 7 items passed, 71 s
   PASS  grid         7 of 7 items passed, 83 s
   PASS  design       14 of 14 items passed, 83 s
   PASS  bench        16 of 16 items passed, 130 s
   PASS  equiv        6 of 6 items passed, 182 s
   PASS  crossings    8 of 8 items passed, 237 s
   PASS  coverage     3 of 3 items passed, 242 s
   PASS  lvs          7 of 7 items passed, 471 s
   PASS  macros       15 of 15 items passed, 675 s
   PASS  rtl          7 of 7 items passed, 784 s
   PASS  parasitics   3 of 3 items passed, 1052 s
   PASS  electrical   19 of 19 items passed, 1057 s
   PASS  corners      14 of 14 items passed, 1060 s
   PASS  slack        66 of 66 items passed, 1061 s
   PASS  routing      6 of 6 items passed, 1515 s
   PASS  gatesim      24 of 24 items passed, 1516 s
   PASS  power        4 of 4 items passed, 1540 s
   PASS  drc          3 of 3 items passed, 1708 s
           note: the deck ran on 84 of the die's 416 windows; --seed draws others
   PASS  ir           2 of 2 items passed, 1733 s
   PASS  mutants      2 of 2 items passed, 1898 s
   PASS  exceptions   3 of 3 items passed, 4675 s
   PASS  clocks       24 of 24 items passed, 4677 s
   PASS  constrained  26 of 26 items passed, 4677 s
   PASS  sdc          33 of 33 items passed, 4681 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       8 of 8 items passed, 85 s
   N/A   frozen, rebuilt, antenna, levels, record
   SIGNOFF PASS jacksmelt_cfu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

``make check`` after it:

.. code-block:: text

   check-utilization  pass  utilization: pass, 57.5% (88843 cells, 14343 um2, beside 13750 um2 of macros in 38685 um2 of core), target 56% within 2 points
   check-slvt         pass  check_slvt: pass, SLVT 17.7% of 100952 standard cells (limit 35%); LVT 83083, RVT 0, SLVT 17869
   check-floorplan    pass  floorplan check: 0 failed
   scan-sim           pass  SCAN PASS 43 chains, longest 495, 355826 checks
   xcheck             pass  XCHECK PASS
   clock-report       pass  6 of 6 clock skews (clock and corner) within their limits
   check-layout       pass  layout check: pass, 0 failed

Main figures
------------

.. list-table:: signoff-6 on route-7 against signoff-4 on route-6
   :header-rows: 1

   * - Figure
     - signoff-4 (route-6)
     - signoff-6 (route-7)
   * - Setup SS, ``func`` and ``mbist``
     - +22.6 ps
     - +25.9 ps
   * - Setup SS, ``shift``
     - +507.5 ps
     - +533.5 ps
   * - Hold FF, every mode
     - +4.4 ps
     - +6.6 ps
   * - clk skew at the registers (sign-off's reading)
     - 29.3 ps
     - 20.9 ps
   * - Port skew
     - 16.1 ps
     - 7.7 ps
   * - Power on the workload (macros)
     - 136.9 mW (109.7 mW)
     - 135.8 mW (109.7 mW)
   * - Static drop at TT
     - 2.84% (19.9 mV)
     - 2.83% (19.8 mV)
   * - Placed standard cells, cell area
     - 121,346
     - 100,952, 15,812 um2
   * - Wire
     - 1,158,836 um
     - 1,113,912 um, 211.7 pF
   * - Faults planted and shown
     - 7 of 8 (slow clock leaf not shown)
     - 8 of 8
   * - Timing audit, three modes side by side
     - about 2 h 15 min
     - 47 min

The planted slow clock leaf is now shown: with the clean tree inside the project's skew limit, the fault turns the
clock report to a fail, so the ``faults`` check passes 8 of 8. The timing audit took 47 minutes against about two
and a quarter hours on route-6. Route-7 has 20,394 fewer standard cells than route-6, nearly all of them hold buffers
(13,148 against 32,913), and route-6 had 8,784 of its hold buffers on paths from the input ports, where the audit's
per-port searches start. We did not measure which part of that made the difference, so ``patience = 12`` stays.

The mutant check catches 27 of 30 drawn mutants (90%) and 18 of 20 in control logic, with the survivors of the design
review. Coverage reads 99.1% of lines and 98.8% of branches.

What stays open
---------------

Nothing in this run. Not judged: the antenna rules (the kit has none), and the DRC deck outside its 84 sampled
windows.

Correction
----------

``make signoff`` at this commit built the layout only up to the GDS (``make gds``), which writes no timing report.
The ``faults`` check's clean run of the ``unrouted_net`` fault, ``make check-layout``, reads the router's report and
the three timing reports in ``build/route/``. Those reports were written 1.5 minutes into the sign-off run (file times
21:40, against 21:39 for the GDS), by a separate make command beside it that built the route stage's timing reports,
the source of the routed slacks quoted above. The check passed only because of that command. The same ``make
signoff`` from a clean checkout with ``build/`` empty, with nothing run beside it, ends ``SIGNOFF FAIL ... failed:
faults``, with ``FAIL  func timing: no report`` in the clean run's log. The gap dates from the faults' first commit
(``cfd65f3``); no later change brought it in. The layout, the other 28 checks and every figure of this run stand; its
``faults`` line holds only for a build in which the timing reports exist. The runs whose ``faults`` line it touches
are this one and signoff-8 (the frozen configuration's testbench checks, on a build that had them), and signoff-2 and
signoff-4, whose ``faults`` lines failed on other items. The ECO configuration's fault reads only the two DEFs, so
signoff-7 and signoff-9 are untouched. The layout gate now builds the reports it reads when they are missing, and
``make signoff-frozen`` builds every file that its configuration reads; the release check from a clean checkout is
signoff-10.
