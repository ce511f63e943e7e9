signoff-15 and signoff-16: release 1.2's whole sign-off runs
============================================================

Release 1.2 is the design of run power-1 (trial G8). A new clone of commit ``77e7be5`` (its flow is that of
``cd4471f``; the later commits change documents only) got an empty ``build/`` under ``/var/cache``, and these ran at
eight threads and eight sign-off jobs:

#. ``make signoff-frozen SIGNOFF_ARGS=--record``: the flow from synthesis to the GDS (5 minutes 30 seconds), then the
   whole frozen sign-off run (signoff-15) and ``make check``;
#. beside that run, once its flow had ended: ``make eco eco-gds eco-ir`` (the updated kit, the ECO, its GDS and drop;
   2 minutes 33 seconds), then ``make handoff`` at four threads (29 minutes) and ``make check-handoff`` (23 minutes)
   (handoff-4);
#. after the frozen run: ``make signoff-eco SIGNOFF_ARGS=--record``, which found the ECO database built and ran its
   whole sign-off run. That first ECO run failed sign-off's frozen check and was stopped (next section). The ECO stage
   was mended in commit ``298b20a``, the clone was brought to it, and ``make eco eco-gds eco-ir`` (1 minute 13
   seconds), ``make signoff-eco SIGNOFF_ARGS=--record`` (signoff-16, with ``make check-eco-all`` and ``make
   check-power``) and, beside it, ``make handoff check-handoff`` at four threads (handoff-4) ran again.

Both runs wrote their figures to ``runs/signoff.csv`` in place of comparing them, since the design's figures moved.
One sign-off run ran at a time; the ECO build and the views are no sign-off run. Commit ``298b20a`` changes only the
ECO stage and the ECO check, so the frozen database of signoff-15 is that of ``298b20a`` too.

Frozen design (signoff-15)
--------------------------

The run took 106 minutes (21:04 to 22:50) and ended with ``SIGNOFF PASS jacksmelt_cfu: 29 passed; not applicable:
frozen, antenna, rebuilt, levels, record``:

.. code-block:: text

   PASS  placement    4 of 4 items passed, 49 s
   PASS  size         2 of 2 items passed, 49 s
   PASS  bench        16 of 16 items passed, 155 s
   PASS  coverage     3 of 3 items passed, 234 s
   PASS  crossings    10 of 10 items passed, 256 s
   PASS  equiv        6 of 6 items passed, 476 s
   PASS  lvs          7 of 7 items passed, 508 s
   PASS  electrical   19 of 19 items passed, 879 s
   PASS  slack        66 of 66 items passed, 886 s
   PASS  power        4 of 4 items passed, 1393 s
   PASS  ir           2 of 2 items passed, 1735 s
   PASS  drc          3 of 3 items passed, 1977 s
   PASS  gatesim      24 of 24 items passed, 2092 s
   PASS  mutants      2 of 2 items passed, 2242 s
   PASS  exceptions   3 of 3 items passed, 6328 s
   PASS  sdc          33 of 33 items passed, 6337 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       8 of 8 items passed, 37 s
   N/A   record       25 figures were written to runs/signoff.csv, not compared

``make check`` passed every own check:

.. code-block:: text

   check-utilization  pass  utilization: open, 56.81% (84246 cells, 14165 um2, beside 13750 um2 of macros in 38685 um2 of core), at most 56.0%, listed at 57.05% by placed-utilization
   check-slvt         pass  check_slvt: pass, SLVT 18.9% of 98928 standard cells (limit 35%); LVT 80232, RVT 0, SLVT 18696
   check-floorplan    pass  floorplan check: 0 failed
   scan-sim           pass  SCAN PASS 43 chains, longest 495, 355841 checks
   xcheck             pass  XCHECK PASS
   clock-report       pass  6 of 6 clock skews (clock and corner) within their limits
   check-layout       pass  layout check: pass, 0 failed

Every figure equals that of power-1's trial G8, built from the same flow at the same thread count.

.. list-table:: Frozen design against release 1.1 (signoff-11)
   :header-rows: 1

   * - Figure
     - signoff-11 (release 1.1)
     - signoff-15 (release 1.2)
   * - Setup at SS, ``func`` and ``mbist``
     - +20.5 ps, ``u_pipe.d_wave[4]`` to the next-head clock gate's enable
     - +29.5 ps, ``u_engine.miss_context[1]`` to the collection register ``g_collect[27].collect_n[14]``
   * - Hold at FF, every mode
     - +4.9 ps, ``u_pipe.d_offset[712]`` to a scan input
     - +10.9 ps, ``u_engine.g_buffer[2].offset[155]`` to the scan input of ``offset[255]``
   * - Setup at TT and FF
     - +100.4 and +135.2 ps
     - +112.7 and +152.2 ps, data bank 6 to the collection register
   * - Hold at SS and TT
     - +30.5 and +16.7 ps
     - +32.6 and +18.6 ps
   * - ``shift`` at SS: setup, reset removal
     - +492.3 ps; removal +65.2 ps (+22.2 ps at FF)
     - +524.7 ps; removal +70.2 ps (+28.8 ps at FF)
   * - Power at TT on the workload
     - 137.2 mW, 27.604 mW of it in standard cells
     - 130.6 mW, 20.957 mW in standard cells (24.1% less)
   * - Static IR drop at TT
     - 2.83% (19.8 mV) on VSS, 2.57% on VDD
     - 2.83% (19.8 mV) on VSS, 2.43% (17.0 mV) on VDD
   * - Standard cells after routing
     - 100,414; 15,925 um2 by sign-off (16,005.4 um2 with taps)
     - 98,928; 15,840 um2 by sign-off (15,921.0 um2 with taps)
   * - Placed and routed utilization beside the macros
     - 57.05% and 64.19%
     - 56.81% and 63.85%
   * - Clock skew on ``clk`` (``make check``) and sign-off's reading
     - 27.5, 29.5 and 31.3 ps at SS, TT and FF; 31.0 ps
     - 28.9, 25.2 and 23.9 ps at SS, TT and FF; 29.2 ps
   * - Port skew on ``clk`` at SS
     - 13.5 ps of 35.7 ps allowed
     - 15.5 ps
   * - SLVT share
     - 17.7%
     - 18.9%
   * - Synthesized cells (sign-off's count), flops, clock gates
     - 69,755, 20,839, 569
     - 69,322, 20,840, 601
   * - Mutants caught, coverage
     - 28 of 30 and 18 of 20; 99.1% of lines, 98.8% of branches
     - 27 of 30 and 17 of 20; 99.1% and 98.6%
   * - Timed endpoints, exceptions
     - 136,881, 13
     - 158,420 (``scan_en`` timed in ``shift``), 12

Standard-cell power by sign-off's groups and the breakdown's classes (``make power-breakdown`` on each run's report),
in mW, with the count of each class:

.. code-block:: text

   group or class                 signoff-11 (count)       signoff-15 (count)
   clock (sign-off group)              8.000                    3.931
   sequential (sign-off group)         8.922                    6.047
   combinational (sign-off group)     10.683                   10.979
   clock tree buffers                  7.646  (1,318)           3.699    (895)
   clock gates                         0.354    (569)           0.232    (601)
   flops                               8.922 (20,839)           6.047 (20,840)
   hold, input port                    1.834  (4,783)           2.162  (5,549)
   hold, macro data pin                0.330  (5,695)           0.238  (4,271)
   hold, scan input                    0.045  (2,290)           0.048  (2,457)
   hold, register to register          0.185  (2,497)           0.171  (2,470)
   hold, other                         0.000      (5)           0.002     (32)
   setup repair                        3.535 (14,852)           3.421 (13,855)
   slew repair                         0.110    (176)           0.108    (178)
   port buffers                        2.031  (3,070)           2.088  (3,067)
   scan_en tree                        0.004    (471)           0.004    (462)
   logic                               2.607 (43,849)           2.737 (44,251)
   standard cells                     27.604                   20.957
   macros                            109.619                  109.655

Hold buffers number 14,779 against 15,270. The full-rate part of the tree fell from 368 buffers (6.303 mW) to 114
(2.262 mW), and the flops that no gate covers from 2,204 to 323 (3.811 to 0.595 mW, 48 of them on ``hclk``).
Leakage is 0.353 mW of the 20.957, so the threshold voltage is still no lever.

The first ECO: a resized cell moved
-----------------------------------

The first ECO on this frozen database changed 11 instances (0.01%), with no banned instance. Its sign-off run failed
the frozen check six minutes in:

.. code-block:: text

   FAIL  frozen       6 of 7 items passed, 359 s
           fail placement: 1 changes: rebuffer16033 (was 122.85 75.06 MY, is 122.85 74.25 R180)

Setup repair had sized ``rebuffer16033`` up from INVx4 to INVx6, on the path into the collection register that started
8.7 ps short at the updated kit's capacitance. No site was free beside it, so the wider cell went to the nearest room,
three rows down. The ECO stage put back only cells that had kept their master, and ``make check-eco`` counted a moved
cell as a change without failing on it; power-1 ran only sign-off's electrical, slack and power checks on its ECO, so
neither had seen this. Commit ``298b20a``:

* after each round of repair and legalization, gives every resized cell that no longer stands in its frozen place its
  frozen master and place back, holds it from the next round, and repairs again (at most three rounds); the stage
  stops with an error if any cell of the frozen layout has moved;
* makes ``make check-eco`` fail on any standard cell of the frozen layout that has moved. On the first ECO it failed as
  it should:

  .. code-block:: text

     ok    changed instances: 11 of 98928 other standard cells, 0.01% (limit 8%); cell 4, place 1, connections 4, added 3, removed 0
     FAIL  standard cells moved: 1 rebuffer16033
     eco changes: FAIL, 11 changed instances, 0.01% of 98928

The mended ECO put ``rebuffer16033`` back in the first round, and the second round closed the path by sizing other
cells: 12 changed instances (5 resized, 3 added, 4 with new connections), none moved, setup +2.8 ps at SS on the
flow's extraction (+1.0 ps in the first ECO), no router violation, static drop 2.81% on VSS by the ECO stage's own
analysis.

ECO database (signoff-16)
-------------------------

The mended ECO on signoff-15's database changed 12 of 98,928 other standard cells (0.01% by ``make check-eco``; 3
added and 5 resized, 0.0081% by sign-off's goal), with no banned instance and no macro, pin or standard cell moved.
The run took 106 minutes (23:03 to 00:49) and ended with ``SIGNOFF PASS jacksmelt_cfu_eco: 30 passed; not
applicable: antenna, rebuilt, levels, record``:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 384 s
   PASS  electrical   19 of 19 items passed, 734 s
   PASS  slack        66 of 66 items passed, 742 s
   PASS  power        4 of 4 items passed, 1178 s
   PASS  ir           2 of 2 items passed, 1790 s
   PASS  drc          3 of 3 items passed, 1981 s
   PASS  mutants      2 of 2 items passed, 2185 s
   PASS  exceptions   3 of 3 items passed, 6340 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       1 of 1 items passed, 17 s
   N/A   record       26 figures were written to runs/signoff.csv, not compared

``make check-eco-all`` and ``make check-power`` passed:

.. code-block:: text

   check_slvt: pass, SLVT 18.9% of 98931 standard cells (limit 35%); LVT 80233, RVT 0, SLVT 18698
   layout check: pass, 0 failed
   power: pass, frozen 20.957 mW of standard cells (build/signoff/jacksmelt_cfu), at most 24.84 mW, baseline 27.604 mW (signoff-11)
   power: pass, ECO 21.304 mW of standard cells (build/signoff/jacksmelt_cfu_eco), at most 25.16 mW, baseline 27.959 mW (signoff-12)

.. list-table:: ECO database against release 1.1's (signoff-12)
   :header-rows: 1

   * - Figure
     - signoff-12 (release 1.1)
     - signoff-16 (release 1.2)
   * - Setup at SS, ``func`` and ``mbist``
     - +6.8 ps, ``u_pipe.d_wave[4]`` to the next-head clock gate's enable
     - +16.5 ps, ``u_pipe.d_mask[16]`` to the next-head clock gate's enable
   * - Hold at FF, every mode
     - +3.6 ps
     - +11.0 ps, ``u_engine.g_buffer[2].offset[155]`` to the scan input of ``offset[255]``
   * - ``shift`` setup at SS
     - +486.7 ps
     - +519.3 ps
   * - Power at TT on the workload
     - 137.2 mW, 27.959 mW of it in standard cells
     - 130.6 mW, 21.304 mW in standard cells (23.8% less)
   * - Static IR drop at TT
     - 2.83% (19.8 mV) on VSS, 2.57% on VDD
     - 2.83% (19.8 mV) on VSS, 2.43% (17.0 mV) on VDD
   * - Placed standard cells, sign-off's area
     - 100,419; 15,925 um2
     - 98,931; 15,841 um2
   * - Clock skew by sign-off's reading, port skew on ``clk`` at SS
     - 33.2 ps
     - 31.1 ps; 16.1 ps
   * - Wire capacitance
     - 253.6 pF (frozen 231.8 pF)
     - 234.6 pF (frozen 214.6 pF)
   * - Changed instances
     - 20 (0.02%), 10 by sign-off's goal (0.0100%)
     - 12 (0.01%), 8 by sign-off's goal (0.0081%)

Hand-off views (handoff-4)
--------------------------

``make handoff`` at four threads built the views of both databases in 29 minutes (21:06 to 21:35), beside the frozen
run; after the ECO was mended it built the ECO's views again in 14 minutes (23:02 to 23:16), and ``make
check-handoff`` passed in 23 minutes (to 23:39), beside signoff-16: both netlists proved equivalent, the abstracts'
M9 supply pins free of obstruction, the models of every mode at SS, TT and FF with the arcs of their clocks (the
``shift`` models with those of ``scan_en``), and the stand-alone constraints within 0.0080 ps of the signed-off port
slacks:

.. code-block:: text

   ok frozen shift FF: 26374 setup and 26374 hold endpoints, largest difference 0.0080 ps (setup from inputs, u_pipe.p_mask[11]$_DFF_P_/D)
   ok eco shift SS: 26374 setup and 26374 hold endpoints, largest difference 0.0018 ps (setup to outputs, vres_data[948])
   hand-off constraints: 12 of 12 within 0.5 ps
   check-handoff-sdc: pass
   check-handoff: pass

Each model is written in a session with one corner loaded, from constraints without ``set_driving_cell``.

Release run (signoff-17)
------------------------

The record of signoff-15 and signoff-16 was committed as ``e906f62``, and the same clone, its ``runs/signoff.csv``
set back, was brought to that commit with its ``build/`` kept. ``make signoff-eco THREADS=8 SIGNOFF_JOBS=8
SIGNOFF_ARGS=--release`` found every stage up to date, since no stage's inputs had changed, and ran the whole ECO
run with the release bars, compared with the record. It took 105 minutes (00:51 to 02:35) and ended with
``SIGNOFF PASS jacksmelt_cfu_eco: 31 passed; not applicable: antenna, rebuilt, levels``:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 425 s
   PASS  slack        66 of 66 items passed, 796 s
   PASS  power        4 of 4 items passed, 2096 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       28 of 28 items passed, 0 s
   SIGNOFF PASS jacksmelt_cfu_eco: 31 passed; not applicable: antenna, rebuilt, levels

``make check-eco-all`` and ``make check-power`` passed again.

What these runs do not show
---------------------------

``make signoff`` from a clean checkout, compared with the README, had not been run when this record was written; the
release run reused the clone's ``build/`` rather than an empty one. The clone was made from the project's own
repository on this machine. The frozen run ran at ``77e7be5`` and the ECO run at ``298b20a``; the commits between
them change only the ECO stage and the ECO check.
