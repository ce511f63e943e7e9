eco-1: kit-update ECO on route-6 and route-7
============================================

``make kit-update eco eco-ir eco-gds THREADS=4`` and ``make check-eco``, then ``signoff run
signoff/jacksmelt_cfu_eco.toml --only lock,frozen,goals,placement,routing,slack,electrical -j 2``. The ECO stage was
developed on the frozen layout of run route-6, in four runs, and then run unchanged on route-7, the frozen layout
of this commit's flow (runs/route-7.rst), with ``make kit-update eco eco-ir eco-gds THREADS=8``. A run takes about six
minutes, most of it in detailed routing and the two extractions. The route-7 ECO database is the release candidate.
An earlier run on an intermediate build of route-7, made before its scan-enable slew repair, is superseded by this
one and not reported.

The updated kit
---------------

``scripts/kit_update.py`` barred 57 cells in each of the four Vts (697 Liberty cells in 49 files) and raised the wire
capacitance of the layer RC settings and of 2,005 rows of the extraction rules. Its check reads the copy back:

.. code-block:: text

   ok    LVT: 57 of 57 fractional-drive cells barred in every corner
   ok    layer RC M4: capacitance x1.0800 (x1.08 expected), resistance unchanged
   ok    wire estimate signal: capacitance x1.0932 (x1.0932 expected)
   ok    extraction rules Metal 3: capacitance x1.11999 to x1.12000 (x1.12 expected)
   ok    other files: 0 differ, 0 added
   kit update check: pass, 0 failed

``make kit-update-selftest`` drops NAND2xp5's dont_use from the SLVT FF Liberty of a copy and raises M4 by 12% in
its extraction rules, and the check refuses it on exactly those lines (``FAIL  SLVT: 56 of 57 ...``, ``FAIL
extraction rules Metal 4: capacitance x1.08000 to x1.12001``).

Banned instances
----------------

The project's count (``make check-eco``, reference line) finds none in either frozen layout, since the frozen flow
already keeps every ``*xp*`` cell out of synthesis and repair:

.. code-block:: text

   reference build/route/jacksmelt_cfu.def: 121346 standard cells, 0 of them banned     (route-6)
   reference build/route/jacksmelt_cfu.def: 100952 standard cells, 0 of them banned     (route-7)

The swap was therefore exercised on a scratch copy of route-6 with 60 planted cells. Each went to the smallest legal
cell of the same function in its own Vt, for example 8 INVxp67_ASAP7_75t_L to INVx1, 10 XOR2xp5_ASAP7_75t_SL to
XOR2x2 (smaller than XOR2x1) and 8 NOR2xp33_ASAP7_75t_L to NOR2x1. The planted ``eco_banned_cell`` fault makes the
count fail as it should (``FAIL  banned instances in the ECO: 1 _076557_``).

What the capacitance did
------------------------

Re-extracted with the updated rules, route-6's wire capacitance rose 9.4% in all (245.0 to 268.1 pF over its
125,413 nets). In both layouts the two paths that the specification names lost the most: the leader offset's
fan-out from the eight leader copies into the 32 lane comparators of stage T lost about 25 ps, and the line-to-lane
crossbar into the collection registers lost 16 ps. On route-7 the crossbar, which has the least margin, ends 6.8 ps
above the limit, and no end fails. Figures from the flow's own timing after each step (``build/eco/eco.log``,
route-7):

.. code-block:: text

   frozen, SS: setup WNS 22.3 ps, TNS 0.0 ps, hold WNS 19.7 ps; leader fan-out setup 65.6 ps, crossbar setup 22.9 ps
   start, SS: setup WNS 7.1 ps, TNS 0.0 ps, hold WNS 20.7 ps; leader fan-out setup 40.1 ps, crossbar setup 7.1 ps
   banned instances: 0 swapped
   repaired, SS: setup WNS 7.1 ps, TNS 0.0 ps, hold WNS 20.7 ps; leader fan-out setup 40.1 ps, crossbar setup 7.1 ps
   legalized: 16 changed or added cells, 100940 held, 37 nets to route again
   router violations: 0
   ECO, SS: setup WNS 6.8 ps, TNS 0.0 ps, hold WNS 20.6 ps; leader fan-out setup 40.2 ps, crossbar setup 6.8 ps
   ECO, FF: setup WNS 137.3 ps, TNS 0.0 ps, hold WNS 7.8 ps; leader fan-out setup 315.5 ps, crossbar setup 137.3 ps

Setup stayed met at the new capacitance, so the sizing and buffering passes changed nothing for timing. The changes
come from the slew repair of the scan-enable tree and from legalization.

Development on route-6
----------------------

The first run repaired hold with 6 ps in hand, to cover the 5 ps by which sign-off had read route-6's hold at FF
below the flow's. The repair found no failing end but padded 1,611 narrow ones with 702 BUFx2 and 95 resized cells,
1,466 changed instances (1.21%), most of them in the rows at the east end, where the worst VSS drop of the project's
own estimate read 3.20% against 3.09% without them. Since no failing end needed them, hold is now repaired only
where it fails.

The second run changed 14 instances. Sign-off's slack check passed in every mode and corner, but its electrical check
found 19 pins over the 320 ps slew limit at SS, in every mode, most of them scan-enable pins of the collection
registers of lanes 5 and 10:

.. code-block:: text

   FAIL  electrical   16 of 19 items passed, 3088 s
           fail slew/func/SS: 19 pins over; worst load_slew48118/A 0.3295 ns (at most 0.32), u_pipe.p_mask[14]$_DFF_P_/SE 0.3286 ns (at most 0.32)
   PASS  slack        66 of 66 items passed, 3093 s

The third run repaired slew and capacitance with 10% in hand (73 changed instances), and sign-off found the same 19
pins. The flow had never seen them: its constraints hold ``scan_en`` at 0, and the timer gives a held net no slew, so
repair_design passed over the whole scan-enable tree. With the case analysis lifted, the flow's timer read 35 pins
over the limit, worst ``load_slew48118/A`` at 339.9 ps, on the net of ``rebuffer139``, a BUFx2 with 30 scan-enable
loads and 50 fF. Sign-off checks slew in the shift mode too, where ``scan_en`` switches. The frozen layout had just met
the limit there at the old capacitance.

The fourth run, the stage as it stands, lifts the case analysis for repair_design alone, with 5% in hand. On route-6 it
resized 12 cells and added 15 buffers, and ``rebuffer139`` drives 182.9 ps. On route-7 it found two nets.

Results
-------

.. list-table:: Before and after the ECO on route-7; flow figures unless marked
   :header-rows: 1

   * - Figure
     - route-7, installed kit
     - route-7, updated kit, before repair
     - ECO, updated kit
   * - Setup SS, ``func`` and ``mbist`` (ps)
     - +22.3
     - +7.1
     - +6.8
   * - Setup FF (ps)
     - +151.8
     - +137.3
     - +137.3
   * - Hold SS, FF (ps)
     - +19.7, +7.7
     - +20.7, +7.8
     - +20.6, +7.8
   * - ``shift`` setup SS (ps)
     - +525.1
     - n/a
     - +524.1
   * - Leader fan-out, setup SS (ps)
     - +65.6
     - +40.1
     - +40.2
   * - Crossbar, setup SS (ps)
     - +22.9
     - +7.1
     - +6.8
   * - Changed instances (``make check-eco``)
     - n/a
     - n/a
     - 16 of 100,952 (0.02%): 4 cells, 1 place, 7 connections, 4 added
   * - Banned instances
     - 0
     - 0
     - 0
   * - SLVT share
     - 17.7% of 100,952 cells
     - n/a
     - 17.7% of 100,956 cells
   * - Static drop at TT, VDD and VSS (own estimate)
     - 2.61%, 2.42%
     - n/a
     - 2.74%, 2.44%
   * - Router violations
     - 0
     - n/a
     - 0

The one moved instance is ``hold40423``, a BUFx4 that the ECO did not change, moved by one site (54 nm) in the rows
beside a resized cell, although the stage holds every unchanged cell while it legalizes. Sign-off's frozen placement
check will refuse it, as it refused ``hold61193`` on route-6's fourth run. The configuration lists no ``except`` for
it, since sign-off's ECO notes give exceptions only for removed cells and added flops, so this stays a miss of the
stage to be mended (the cell should not move).

On route-6 the same stage changed 65 of 121,346 instances (0.05%) and read +7.2 ps of setup at SS, +9.0 ps of hold
at FF, 15.7% SLVT, and a drop of 2.79% on VDD and 3.09% on VSS against route-6's own 2.64% and 3.06%. Sign-off's
checks on route-6's second run: slack passed at +17.0 ps setup at SS and +4.2 ps hold at FF (+22.6 and +4.4 on the
frozen route-6, signoff-3), routing passed with no violation, open or short, and the changed-share goal read 0.0074%
(4 cells added, 5 resized).

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 419 s
   PASS  routing      6 of 6 items passed, 1256 s
   pass eco_changed_pct: 0.0074166 (at most 8)

Sign-off's checks on route-6's fourth run (the stage as it stands) pass where they ran, frozen placement aside:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 4020 s
   PASS  slack        66 of 66 items passed, 4026 s
   PASS  routing      6 of 6 items passed, 3827 s
   FAIL  frozen       6 of 7 items passed, 568 s
           fail placement: 1 changes: hold61193 (was 73.278 34.29 MX, is 73.332 34.29 MX)

Setup at SS reads +17.0 ps and hold at FF +4.2 ps there, and the changed-share goal 0.023% (15 added, 12 resized,
1 moved).

Failed or unchecked
-------------------

* No sign-off check was run on the route-7 ECO database, so its figures above are the flow's own and
  ``make check-eco``'s. The same stage passed sign-off's slack, electrical and routing checks on route-6, and failed
  there on frozen placement by one moved cell; the same miss is expected on route-7 (``hold40423``).
* The project's own drop estimate fails on route-6's VSS, 3.09% against 3%, as it does on the frozen route-6 (3.06%).
  It passes on route-7. That estimate is harsher than the specification: it gives the macros 7, 7 and 5 mW and the
  cells the router's default activity, where sign-off counts 3, 3 and 1 mW and its own workload (137.8 mW on route-5).
  Sign-off's power and drop checks were not run on either ECO database.
* The goals on the testbench's figures can't be judged without the bench, and no whole sign-off run was made. No
  sign-off figure counts cells by name, so the banned count rests on ``make check-eco`` alone.
* The scan shift simulation, equivalence and the clock report were not run on the ECO netlists. Sign-off's frozen
  check found no logic or clock-tree change on route-6's second run.
