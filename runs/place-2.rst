place-2: placement after the RTL timing fixes
==============================================

``make place`` at commit ``e54b002``, eight threads: synthesis at SS (LVT and SLVT logic, LVT flops), floorplan,
scan swap, pins, taps and grid, timing-driven placement, scan stitch, repair and legalization, then timing per mode
at SS with ideal clocks, a trial global route and the picture.

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - place-1
     - place-2
   * - func setup WNS / TNS
     - -90.6 ps / -11.3 ns
     - -6.4 ps / -0.16 ns
   * - mbist setup WNS
     - -73.5 ps
     - -6.4 ps
   * - shift setup WNS
     - +399.5 ps
     - +451.5 ps
   * - failing endpoints (func)
     - 442
     - 39
   * - hold WNS (ideal clocks)
     - +2.7 ps
     - +2.2 ps
   * - trial global route overflow
     - 0
     - 0

.. code-block:: text

   func   setup WNS     -6.4 ps  TNS     -156.7 ps  failing endpoints     39  hold WNS      2.2 ps
   u_engine.oldest_left[9]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)  664.94  671.36   -6.41 (VIOLATED)
   Startpoint: u_engine.u_walk.not_walked[2]$_SDFF_PP0_

All 39 failing endpoints are the engine's ``oldest_left`` register, fed from the walk's remaining-lane mask. This is
within the 5% of the period (36 ps) that placement may leave before the clock tree and detailed routing.

Synthesis gave 66,582 standard cells (15,929 flops, 339 clock gates) and 17 macros; after the scan swap, repair and
taps there are 73,993 standard cells in the layout. The floorplan check passed: core 294.3 by 117.72 um (2.5 to 1, long
side south), utilization 56.7% (11,848 um2 of cells beside 13,750 um2 of macros), 33 scan chains (32 core chains of 507
or 508 flops and one fabric chain of 47), all 16,277 scan flops on a chain, pin sides and layers as planned. SLVT is
18.7% of the placed cells against the 35% limit.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   M4              754311        403352           53.47%             0 /  0 /  0
   Total          5337180       1599636           29.97%             0 /  0 /  0
   Tightest area (163.0, 53.6) (165.3, 55.9) um: 114% of what detailed routing can fill; 4.9% of the die is above 100%.

Not run here: the clock tree, detailed routing, extraction and sign-off's timing. The hold figure is with ideal
clocks and says nothing yet about hold into the macros.
