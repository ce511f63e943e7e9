eco-2: the kit-update ECO with the held cells kept on their sites
=================================================================

``make kit-update eco eco-gds eco-ir check-eco-all THREADS=4`` with the flow of ``b450bcf`` on route-7, rebuilt on
a new machine from the committed files (``make gds THREADS=8`` gave route-7's figures again: setup +22.3 ps at SS,
hold +19.7 ps at SS and +7.7 ps at FF in every mode). Then sign-off's checks on the ECO database, each group in a run
of its own with its own output folder: ``signoff run signoff/jacksmelt_cfu_eco.toml --only frozen,goals,routing
-j 2`` and ``--only placement,slack,electrical,corners,parasitics,power,ir,goals -j 2``. The whole sign-off run of
this database is signoff-7. The ECO stage takes about 2 minutes 40 seconds at four threads, and ``make signoff-eco``
at eight threads rebuilt the same DEF, byte for byte.

The moved cell
--------------

On eco-1 the stage held every unchanged cell while it legalized, and one such cell still moved: ``hold40423``, a
BUFx4 beside a resized cell, one site (54 nm) to the east. The move happened before legalization. To make room for a
wider cell, the sizing step shifts its neighbours within the row, so by the time the stage compared each cell with
its frozen state, ``hold40423`` already differed in place and was counted as changed, left free, and not held. Sign-off's
frozen placement check refuses such a move (``hold61193`` on route-6, eco-1).

The stage now puts every cell that kept its frozen master back on its frozen site and orientation before it
legalizes, then holds every cell of its frozen master, whether its connections changed or not. Only added and
resized cells are free to move, and they find their rows around the held ones:

.. code-block:: text

   moved cells put back: 1
   legalized: 15 changed or added cells, 100948 held, 35 nets to route again
   router violations: 0
   antenna violations: 0

Results
-------

The new capacitance costs the leader offset's fan-out in stage T 25 ps and the line-to-lane crossbar 16 ps, as on
eco-1. Setup stays met at SS without a repair, so the sizing and buffering passes change nothing. The changes come from
the slew repair of the scan-enable tree, which adds four buffers and resizes four cells. Flow figures from
``build/eco/eco.log``:

.. code-block:: text

   frozen, SS: setup WNS 22.3 ps, TNS 0.0 ps, hold WNS 19.7 ps; leader fan-out setup 65.6 ps, crossbar setup 22.9 ps
   start, SS: setup WNS 7.1 ps, TNS 0.0 ps, hold WNS 20.7 ps; leader fan-out setup 40.1 ps, crossbar setup 7.1 ps
   ECO, SS: setup WNS 6.8 ps, TNS 0.0 ps, hold WNS 20.6 ps; leader fan-out setup 40.2 ps, crossbar setup 6.8 ps
   ECO, FF: setup WNS 137.3 ps, TNS 0.0 ps, hold WNS 7.8 ps; leader fan-out setup 315.6 ps, crossbar setup 137.3 ps

``make check-eco-all`` now also runs the scan shift through the ECO netlist and the layout gate on the updated kit's
Liberty with the ECO's timing reports:

.. code-block:: text

   ok    changed instances: 15 of 100952 other standard cells, 0.01% (limit 8%); cell 4, place 0, connections 7, added 4, removed 0
   ok    banned instances in the ECO: 0
   ok    macros moved: 0
   ok    pins moved: 0
   check_slvt: pass, SLVT 17.7% of 100956 standard cells (limit 35%); LVT 83083, RVT 0, SLVT 17873
   SCAN PASS 43 chains, longest 495, 355826 checks
   layout check: pass, 0 failed

Sign-off's checks on the ECO database all pass where they ran:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 235 s
   PASS  routing      6 of 6 items passed, 797 s
   PASS  placement    4 of 4 items passed, 28 s
   PASS  power        4 of 4 items passed, 1057 s
   PASS  ir           2 of 2 items passed, 1710 s
   PASS  parasitics   3 of 3 items passed, 1857 s
   PASS  electrical   19 of 19 items passed, 1858 s
   PASS  slack        66 of 66 items passed, 1862 s
   PASS  corners      20 of 20 items passed, 1863 s

Sign-off counts 4 cells added, 4 resized, none moved or removed, and 109 nets rerouted, so the changed-share goal
reads 0.0079% of its 100,956 placed cells. The goals check itself fails in these partial runs, because the bench's
figures and the die area are measured by checks that they leave out.

.. list-table:: Before and after the ECO on route-7
   :header-rows: 1

   * - Figure
     - route-7, installed kit
     - ECO, updated kit
   * - Setup SS, ``func`` and ``mbist`` (sign-off)
     - +25.9 ps (signoff-6)
     - +13.1 ps
   * - Hold FF (sign-off)
     - +6.6 ps (signoff-6)
     - +6.0 ps
   * - Setup SS, flow (leader fan-out, crossbar)
     - +22.3 ps (+65.6, +22.9)
     - +6.8 ps (+40.2, +6.8)
   * - Power on the workload, static drop at TT (sign-off)
     - 135.8 mW, 2.83% (19.8 mV) (signoff-6)
     - 135.7 mW, 2.83% (19.8 mV)
   * - Static drop, VDD and VSS (own estimate)
     - 2.61%, 2.42%
     - 2.74%, 2.44%
   * - Changed instances (``make check-eco``)
     - n/a
     - 15 of 100,952 (0.01%): 4 cells, 0 places, 7 connections, 4 added
   * - Banned instances (``make check-eco``)
     - 0 of 100,952
     - 0
   * - SLVT share
     - 17.7%
     - 17.7% of 100,956 cells

Failed or unchecked
-------------------

* These partial runs left out the other checks, which the whole run signoff-7 judged.
* The banned count rests on ``make check-eco`` alone, since no sign-off figure counts cells by name. The planted
  ``eco_banned_cell`` fault shows that count failing.
