route-3: outline at 56%, grid for the end macros and M6
=======================================================

``make route`` and ``make gds`` on eight threads at commit ``ed5398b``, whose RTL is that of ``96e8c79`` (43 scan
chains, the walk block's line and base bits on data enables), followed by ``make ir``, ``make clock-report`` and the
own utilization and SLVT checks. The flow changed in four ways since route-2: the outline, the via stacks into M6, the
entry macros' grid with the drop estimate's macro power, and the hold margins.

Outline
-------

The placed cells of the frozen netlist, after placement repair and with the taps, take 13,962 um2 (the run at the old
outline). At 56% they need 24,932 um2 beside the 13,750 um2 of macros, so the core is 38,682 um2. With the top edge
on a multiple of 2.16 um (2.16 x 58 - 1.08 = 124.2 um) and the width on the site grid, the core is 311.472 x 124.2 um
(38,685 um2, 2.51 to 1) and the die 313.632 x 126.36 um (39,631 um2). The placement of this run reads 56.9%:

.. code-block:: text

   utilization: pass, 56.9% (86014 cells, 14197 um2, beside 13750 um2 of macros in 38685 um2 of core), target 56% within 2 points

The bumps stay on their 50 um lattice centred on the die, so the feed points moved with the outline:
``build/pdn/power_sources.toml`` now holds 126 VDD and 168 VSS points.

M6 width
--------

Sign-off's DRC found 619 M6 shapes taller than the deck's 0.64 um (M6.W.2). They were the M6 pads of the stacked vias
from the M5 straps to the M8 mesh: the grid generator sizes every level of a stack to the crossing, so each pad was as
tall as the 1.44 um M8 strap. The stacks now keep to five rows of cuts (``-max_rows``), which gives pads 0.51 um tall,
and the grid stage stops on any M6 supply shape over 0.64 um. A KLayout count of the merged GDS, which opens the M6
layer by 0.321 um from above and below, found none:

.. code-block:: text

   M6 polygons 61730, parts taller than 0.64 um: 0

Drop at the end macros
----------------------

Sign-off put 4.75% of drop on VDD at the west entry macro, while the flow's estimate read 2.95%. The layer
resistances of the two agree within 15%; the difference was the macros' power. Sign-off's power check gives each
64x256 and 256x64 macro about 6.9 mW and each 64x28 entry macro 4.9 mW at the workload, 110 of its 135 mW, against the
3 and 1 mW that the estimate used. An entry macro is 14.6 x 6.0 um and takes its supply through M4 stripes 0.096 um
wide, which met the macro grid's M5 straps only every 5.4 um. With the entry macros at 5 mW, the estimate on the placed
layout read 5.2%, with the worst point inside the west entry macro as in sign-off.

The entry macros now have a grid of their own, with M5 straps 0.216 um wide every 1.8 um. On the same placement
(the cells at the router's default activity, 68 mW, and the macros at 7 and 5 mW, 179 mW in all):

.. list-table:: Static drop at TT on the placed layout, worst pin
   :header-rows: 1

   * - Macro grid
     - VDD
     - VSS
   * - M5 0.12 um every 5.4 um (before)
     - 5.20%
     - 5.07%
   * - M5 every 2.7 um
     - 3.12%
     - 3.73%
   * - M5 0.216 um every 2.7 um, all macros
     - 2.44%
     - 2.65%
   * - M5 0.216 um every 1.8 um, entry macros only
     - 2.27%
     - 2.11%

Setting every layer to sign-off's sheet resistances moved the first row from 5.20% to 5.46%. ``make ir`` now counts
the macros at 7 and 5 mW, so its figure can be read against sign-off's.

Timing
------

The hold margins are 10 ps after the tree and 15 ps on global routes (5 and 10 before). With 10 ps on global routes,
repair left hold at FF at +1.3 ps there, and extraction read -6.8 ps on a scan input whose capture flop is clocked
46 ps after its launch. Setup moved by 3 ps. SLVT stays at 15.7%: repair is free to use it, but on these paths it
didn't need to.

Every setup miss lies in the divergent engine or next to it. The walk block's line bits, now loaded through a data
enable, hold 855 of the 1,013 failing ends:

.. code-block:: text

   worst    ends  endpoints
   -47.8     855  u_engine.u_walk.g_line[*].line_bits[*]/D
   -45.9      32  u_engine.u_walk.not_walked[*]/D
   -27.4       1  u_engine.oldest_empty/D
   -23.4      30  u_engine.oldest_left[*]/D
   -23.3       8  u_tags.t_tag[*]/D
   -22.7       3  u_engine.context_count[*]/D

The worst runs from ``not_walked[20]`` (clocked at 372 ps) to ``g_line[13].line_bits[15]`` (clocked at 320 ps)
through 680 ps of logic. The placement itself left 70.7 ps of setup miss with ideal clocks.

.. list-table:: Before and after (SS unless stated)
   :header-rows: 1

   * - Figure
     - route-2 (old outline)
     - route-3
   * - core, standard cells placed
     - 294.3 x 117.72 um, 67% (est.)
     - 311.472 x 124.2 um, 56.9%
   * - placed setup WNS / TNS (ideal clocks)
     - +8.2 ps / 0
     - -70.7 ps / -7.48 ns
   * - after the tree: setup WNS / TNS, hold SS / FF
     - -55.4 ps / -3.86 ns, +12.5 / +0.8 ps
     - -39.9 ps / -27.3 ns, +13.5 / +0.1 ps
   * - global route, repaired: setup WNS / TNS, hold FF
     - n/a
     - -56.0 ps / -39.8 ns, +2.8 ps
   * - global route overflow, router violations
     - 0, 0
     - 0, 0
   * - routed func setup WNS / TNS / failing ends
     - -72.2 ps / -6.37 ns / 216
     - -47.8 ps / -21.1 ns / 1,013
   * - routed mbist setup WNS / TNS
     - -72.2 ps / -6.37 ns
     - -47.8 ps / -21.1 ns
   * - routed shift setup WNS
     - not timed behind the gates
     - +442.8 ps
   * - routed hold WNS SS / FF
     - +24.7 / +4.2 ps
     - +22.8 / +5.7 ps
   * - clock skew SS / TT / FF (limit 35.7 ps)
     - 46.3 / 33.6 / 30.2 ps
     - 37.5 / 27.0 / 24.7 ps
   * - static drop VDD / VSS at TT (estimate)
     - 2.44% / 1.83% at 179 mW
     - 2.43% / 2.52% at 255 mW
   * - M6 supply shapes over 0.64 um
     - 8,301 in the grid
     - 0
   * - standard cells routed, area beside the macros
     - 15,639 um2, 74.8%
     - 105,789 cells, 16,188 um2, 64.9%
   * - SLVT share
     - 16.9%
     - 15.7%

Tried and left out
------------------

* Repair with ``-area_per_period 20`` and ``-close_reachable 1``. At the 311.472 um outline its placement met
  setup (+6.8 ps, no failing end) but took 58.3% of the area. At an outline sized for that area (314.172 x 126.36 um)
  the placement ended at -47.4 ps with 913 failing ends and the tree stage at -77.8 ps and -51.6 ns, so the run was
  stopped there. Timing-driven placement of this netlist swings by 50 ps with the outline alone.

* A skew bound of 10 ps for the tree builder in place of 15. The tree came out the same, 333 to 350 ps of latency
  and 17.4 ps of skew at SS on placement wires, so the bound is not what limits the skew. Routing adds 20 ps to it,
  mostly on the upper tree nets, as in route-1; no tree setting that we tried holds SS under 35.7 ps.

Not passed or not checked
-------------------------

* Setup at SS misses by 47.8 ps in ``func`` and ``mbist``, 21 ns in all, mostly at the walk's line bits.
* The clock report fails at SS (37.5 ps against 35.7 ps); TT and FF pass.
* The utilization check passes on the placement but not on the routed layout (64.9%), since the tree, repair and hold
  buffers add 14% to the cell area.
* The drop is still an estimate, with the cells at the router's default activity (which gives them 68 mW where the
  workload gives about 25) and the macros at sign-off's figures.
* Sign-off's DRC, LVS, timing and drop were not run on this layout; nor were equivalence of the routed netlist and the
  scan shift simulation.
