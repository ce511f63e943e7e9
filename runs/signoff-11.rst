signoff-11 and signoff-12: release 1.1's whole sign-off runs
============================================================

Release 1.1 is the design of run area-1. Both databases were built in the project's checkout at commit ``b925cd5``
with ``build/`` a new, empty folder and no other file outside the commit, as a clean checkout has it. ``make
signoff-frozen THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record`` rebuilt the frozen flow from synthesis to the GDS in
4 minutes and ran the whole frozen sign-off run (signoff-11) and ``make check``. ``make signoff-eco`` with the same
settings then built the updated kit and the ECO database and ran its whole run (signoff-12) and ``make
check-eco-all``, and ``make handoff check-handoff`` built and checked the views (handoff-3). These are the three
parts of ``make signoff``, run one after the other with ``--record``, since the design's figures moved: each run wrote
its figures to ``runs/signoff.csv`` instead of comparing them. The release run with ``--release``, which compares the figures with that
record, was not run (see the last section).

Frozen design (signoff-11)
--------------------------

The run took 82 minutes (10:32 to 11:54) and ended with ``SIGNOFF PASS jacksmelt_cfu: 29 passed; not applicable:
frozen, antenna, rebuilt, levels, record``:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 47 s
   PASS  size         2 of 2 items passed, 50 s
   PASS  structure    7 of 7 items passed, 63 s
   PASS  grid         7 of 7 items passed, 72 s
   PASS  design       14 of 14 items passed, 85 s
   PASS  bench        16 of 16 items passed, 145 s
   PASS  crossings    8 of 8 items passed, 221 s
   PASS  coverage     3 of 3 items passed, 344 s
   PASS  equiv        6 of 6 items passed, 427 s
   PASS  lvs          7 of 7 items passed, 476 s
   PASS  macros       15 of 15 items passed, 611 s
   PASS  parasitics   3 of 3 items passed, 825 s
   PASS  electrical   19 of 19 items passed, 831 s
   PASS  slack        66 of 66 items passed, 834 s
   PASS  corners      14 of 14 items passed, 834 s
   PASS  rtl          7 of 7 items passed, 1079 s
   PASS  power        4 of 4 items passed, 1536 s
   PASS  routing      6 of 6 items passed, 1794 s
   PASS  ir           2 of 2 items passed, 1954 s
   PASS  gatesim      24 of 24 items passed, 1991 s
   PASS  drc          3 of 3 items passed, 2060 s
   PASS  mutants      2 of 2 items passed, 2255 s
   PASS  exceptions   3 of 3 items passed, 4910 s
   PASS  clocks       24 of 24 items passed, 4914 s
   PASS  constrained  26 of 26 items passed, 4915 s
   PASS  sdc          33 of 33 items passed, 4918 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       8 of 8 items passed, 37 s
   N/A   record       25 figures were written to runs/signoff.csv, not compared

The four mutants that survive are those of release 1.0: the RTL change of area-1 renumbers one of them (105 to 106)
and kills none of the others. ``make check`` passed every own check:

.. code-block:: text

   check-utilization  pass  utilization: open, 57.05% (85623 cells, 14225 um2, beside 13750 um2 of macros in 38685 um2 of core), at most 56.0%, listed at 57.05% by placed-utilization
   check-slvt         pass  check_slvt: pass, SLVT 17.7% of 100414 standard cells (limit 35%); LVT 82613, RVT 0, SLVT 17801
   check-floorplan    pass  floorplan check: 0 failed
   scan-sim           pass  SCAN PASS 43 chains, longest 495, 355826 checks
   xcheck             pass  XCHECK PASS
   clock-report       pass  6 of 6 clock skews (clock and corner) within their limits
   check-layout       pass  layout check: pass, 0 failed

Sign-off's figures against signoff-6, the frozen run of release 1.0 (its report is no longer kept beyond the figures
of its record):

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-6 (route-7)
     - signoff-11 (area-1)
   * - Setup at SS, every mode but ``shift``
     - +25.9 ps
     - +20.5 ps, ``u_pipe.d_wave[4]`` to the next-head clock gate's enable
   * - Hold at FF, every mode
     - +6.6 ps
     - +4.9 ps, ``u_pipe.d_offset[712]`` to the scan input of ``u_pipe.t_offset[686]``
   * - Setup at TT and FF
     - not kept
     - +100.4 and +135.2 ps, data bank 6 to the collection register
   * - Hold at SS and TT
     - not kept
     - +30.5 and +16.7 ps
   * - ``shift`` setup at SS
     - +533.5 ps
     - +492.3 ps
   * - Power at TT
     - 135.8 mW
     - 137.2 mW
   * - Static IR drop at TT
     - 2.83% (19.8 mV)
     - 2.83% (19.8 mV) on VSS, 2.57% (18.0 mV) on VDD
   * - Standard-cell area after routing (sign-off's figure)
     - not kept
     - 15,925 um2
   * - Port skew on ``clk`` at SS
     - not kept
     - 13.5 ps of 35.7 ps allowed

The setup slack fell by 5.4 ps and hold at FF by 1.7 ps. The power rose by 1.4 mW with the 2,122 added hold buffers and
the 256 new clock gates (area-1).

ECO database (signoff-12)
-------------------------

The updated kit and the ECO on the rebuilt frozen database took 20 instances of 100,414 other standard cells
(0.02% by ``make check-eco``, 0.0100% by sign-off's goal), with no banned instance and no macro, pin or held cell
moved. The run took 79 minutes and ended with ``SIGNOFF PASS jacksmelt_cfu_eco: 30 passed; not applicable: antenna,
rebuilt, levels, record``, with the same four surviving mutants. ``make check-eco-all`` passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-7 (eco-2)
     - signoff-12 (area-1's ECO)
   * - Setup at SS
     - +13.1 ps
     - +6.8 ps, ``u_pipe.d_wave[4]`` to the next-head clock gate's enable
   * - Hold at FF
     - +6.0 ps
     - +3.6 ps, ``u_engine.address_mask[26]`` to the scan input of ``u_pipe.t_base[34]``
   * - ``shift`` setup at SS
     - +529.4 ps
     - +486.7 ps
   * - Power at TT
     - 135.7 mW
     - 137.2 mW
   * - Static IR drop at TT
     - 2.83% (19.8 mV)
     - 2.83% (19.8 mV) on VSS, 2.57% (18.0 mV) on VDD
   * - Standard-cell area after routing
     - 15,812 um2
     - 15,925 um2
   * - Changed instances
     - 15 (0.0079%)
     - 20 (0.0100%)

``make handoff check-handoff`` then took 33 minutes and passed (run handoff-3): both netlists equivalent, the
stand-alone constraints within 0.0018 ps of the signed-off port slacks (12 of 12 mode and corner sessions within
0.5 ps).

Release run
-----------

Not run. The release run compares the ECO database's figures with the record that signoff-12 wrote, and takes about
65 minutes; it did not fit in this session after the two record runs and the views. A check run again from a clean
clone against the committed record was not made either, so the record itself rests on the runs that wrote it.
