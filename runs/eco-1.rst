eco-1: kit-update ECO on route-6
================================

``make kit-update eco eco-ir eco-gds THREADS=4`` and ``make check-eco`` on the frozen layout of run route-6, with the
ECO stage of ``d689e65``, then ``signoff run signoff/jacksmelt_cfu_eco.toml`` with ``--only
lock,frozen,goals,placement,routing,slack,electrical -j 2``. The ECO stage ran four times on the same frozen layout,
and the sign-off subsets that judged the earlier runs are quoted with them below. A run takes about six minutes, most
of it in detailed routing and the two extractions.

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

The project's count on the frozen layout (``make check-eco``, reference line) finds none, since the frozen flow already
keeps every ``*xp*`` cell out of synthesis and repair:

.. code-block:: text

   reference build/route/jacksmelt_cfu.def: 121346 standard cells, 0 of them banned

The swap was therefore exercised on a scratch copy of route-6 with 60 planted cells. Each went to the smallest legal
cell of the same function in its own Vt, for example 8 INVxp67_ASAP7_75t_L to INVx1, 10 XOR2xp5_ASAP7_75t_SL to
XOR2x2 (smaller than XOR2x1) and 8 NOR2xp33_ASAP7_75t_L to NOR2x1.

What the capacitance did
------------------------

Re-extracted with the updated rules, the layout's wire capacitance rose 9.4% in all (245.0 to 268.1 pF over the
125,413 nets of the SPEF). Setup at SS lost 7.5 ps and stayed met. The two paths that the specification names lost the
most: the leader offset's fan-out from the eight leader copies into the 32 lane comparators of stage T lost 25.1 ps,
and the line-to-lane crossbar into the collection registers lost 16.5 ps. The worst path stays in the walk block's
line bank (``u_engine.u_walk.g_bank[0].line_bits[658]``), at +14.7 ps before and +7.2 ps after. Hold at FF moved
from +9.7 to +9.0 ps. Every figure here is from the flow's own timing after each step (``build/eco/eco.log``):

.. code-block:: text

   frozen, SS: setup WNS 14.7 ps, TNS 0.0 ps, hold WNS 31.3 ps; leader fan-out setup 69.5 ps, crossbar setup 39.8 ps
   start, SS: setup WNS 7.2 ps, TNS 0.0 ps, hold WNS 32.2 ps; leader fan-out setup 44.4 ps, crossbar setup 23.3 ps
   start, FF: setup WNS 144.7 ps, TNS 0.0 ps, hold WNS 9.0 ps; leader fan-out setup 327.3 ps, crossbar setup 144.7 ps

So setup repair had nothing to do, and neither sizing nor buffering was needed for timing.

The four runs
-------------

The first run repaired hold with 6 ps in hand, to cover the 5 ps by which sign-off read the frozen layout's hold at
FF below the flow's. The repair found no failing end, but padded 1,611 narrow ones with 702 BUFx2 and 95 resized
cells, 1,466 changed instances (1.21%). Most of the buffers went into the rows at the east end, under the east offset
stack, where the worst VSS drop of the project's own estimate read 3.20%, against 3.09% without them. Hold gained nothing that a
failing end needed, so the second run repairs hold only where it fails.

The second run changed 14 instances: repair_design found 5 slew violations and resized 5 cells and added 4 buffers.
Sign-off's slack check passed in every mode and corner, but its electrical check found 19 pins over the 320 ps slew
limit at SS, most of them scan-enable pins of the collection registers of lanes 5 and 10:

.. code-block:: text

   FAIL  electrical   16 of 19 items passed, 3088 s
           fail slew/func/SS: 19 pins over; worst load_slew48118/A 0.3295 ns (at most 0.32), u_pipe.p_mask[14]$_DFF_P_/SE 0.3286 ns (at most 0.32)
   PASS  slack        66 of 66 items passed, 3093 s

The third run repaired slew and capacitance with 10% in hand (18 cells resized, 25 buffers added, 73 changed
instances), and sign-off's electrical check found the same 19 pins over. The flow had never seen them: its
constraints hold ``scan_en`` at 0, and the timer gives a held net no slew, so repair_design passed over the whole
scan-enable tree. With the case analysis lifted, the flow's timer read 35 pins over the limit, worst
``load_slew48118/A`` at 339.9 ps, on the net of ``rebuffer139`` (a BUFx2 with 30 scan-enable loads and 50 fF). Sign-off
checks slew in the shift mode too, where ``scan_en`` switches, and with its case analysis the frozen layout had just
met the limit.

The fourth run lifts the case analysis for repair_design alone, with 5% in hand. It found 15 nets, resized 12 cells and
added 15 buffers, and ``rebuffer139`` now drives 182.9 ps. It changed 65 instances, one of them moved by legalization.

Results
-------

.. list-table:: Before and after the ECO (third run); timing from sign-off, where it ran, else from the flow
   :header-rows: 1

   * - Figure
     - Frozen route-6, stock kit
     - Frozen route-6, updated kit
     - ECO, updated kit
   * - Setup SS, ``func`` and ``mbist`` (ps)
     - +22.6 (signoff-3)
     - +7.2 (flow)
     - +17.0 (sign-off, second run)
   * - Setup TT, FF (ps)
     - +116.9, +161.1
     - n/a, +144.7 (flow)
     - +112.9, +152.8 (sign-off, second run)
   * - Hold SS, TT, FF (ps)
     - +25.5, +11.0, +4.4
     - +32.2, n/a, +9.0 (flow)
     - +26.2, +11.1, +4.2 (sign-off, second run)
   * - ``shift`` setup SS (ps)
     - +500.8 (flow)
     - n/a
     - +494.3 (flow)
   * - Leader fan-out, setup SS (ps)
     - +69.5 (flow)
     - +44.4
     - +44.5
   * - Crossbar, setup SS (ps)
     - +39.8 (flow)
     - +23.3
     - +23.2
   * - Changed instances
     - n/a
     - n/a
     - 73 of 121,346 (0.06%): 18 cells, 30 connections, 25 added
   * - Banned instances
     - 0
     - 0
     - 0
   * - SLVT share
     - 15.7%
     - 15.7%
     - 15.7% of 121,350
   * - Static drop at TT, VDD and VSS (own estimate)
     - 2.64%, 3.06% (249 mW)
     - n/a
     - 2.79%, 3.09% (252 mW)
   * - Router violations, opens, shorts
     - 0
     - n/a
     - 0 (sign-off, second run)

Sign-off's changed-share goal reads 0.0074% on the second run (4 cells added, 5 resized, none moved or removed, 279
nets rerouted), and its frozen check found no change to ports, pins, pin order, outline, placement, clock tree or logic:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 419 s
   PASS  routing      6 of 6 items passed, 1256 s
   pass eco_changed_pct: 0.0074166 (at most 8)

Failed or unchecked
-------------------

* The project's own drop estimate (``make eco-ir``) fails on VSS, 3.09% against 3%. It fails the same way on the
  frozen route-6 (3.06%), so the ECO adds 0.03 points. That estimate is harsher than the specification: it gives the
  macros 7, 7 and 5 mW and the cells the router's default activity, 252 mW in all, where sign-off counts 3, 3 and
  1 mW and its own workload (137.8 mW on route-5). The figure of ``build/route/ir.rpt`` (2.41%) is older than route-6.
  Sign-off's power and drop checks were not run on the ECO database.
* Sign-off's electrical check on the third run had not reported when this record was written.
* The slack figures above are from the second run. The third run changed 59 more instances on 131 nets and read the
  same flow slack, but sign-off's slack check was not run on it.
* The goals on the testbench's figures could not be judged without the bench, and no whole sign-off run was made. No
  sign-off figure counts cells by name, so the banned count rests on ``make check-eco`` alone.
