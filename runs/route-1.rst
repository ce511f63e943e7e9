route-1: clock trees, routing and GDS
=====================================

The layout now goes on from placement through ``make cts``, ``make route`` and ``make gds``: clock trees for ``clk``
and ``hclk``, repair at SS and FF, a global route that must end without overflow, filler cells, detailed routing,
netlists, SPEF, the merged GDS, and the own reports ``make clock-report`` and ``make ir``. The flow is at commit
``ac3d495``, the clock report at ``6336dba``. The last full run, whose figures stand in the table below, took the RTL of the working tree while the
engine and the uniform pipeline were being reworked (74,588 synthesized cells with 20,839 registers, against 66,582
cells at place-2), so its netlist belongs to no commit. The trial runs before it took the RTL of ``d17c018`` and, later,
the same reworked RTL.

Macro clocks
------------

In the first trial every macro clock pin was moved, after the tree was built, onto the nearest register leaf. The
fakeram clock pin lies at the top of its pin edge, at the far end of a channel where no cell may stand, so the leaf
drove 40 to 60 um of wire into 25 fF, and the tag macro's clock came 106 ps after its leaf buffer at FF. Hold into the
macros' data inputs then failed by 60 ps at FF:

.. code-block:: text

   105.68  220.14 ^ u_tags.u_tag_ram.u_macro/clk (fakeram7_64x256)
    50.00  272.98   library hold time
           -59.87   slack (VIOLATED)

We now give each macro clock pin a buffer of its own at its channel's mouth, fed from the root net before the tree is
built. The tree builder takes the buffer for a sink of the register tree and balances the buffer and the channel wire
with the rest. A version that chose the feeding net after the tree, by the arrival it measured, still left the macros
between 13 ps before and 29 ps after the registers' mean. Built into the tree, the macros came out within the
registers' own spread (276 to 296 ps at SS against 271 to 296 ps), and 43 to 48 ps of clock slew at TT after routing.

Hold buffers and scan order
---------------------------

The first tree ended with 19,000 hold buffers and hold repair stopped at its default limit of 20% of the instances,
with hold still 40 ps short. A third of the buffers sat on scan inputs: the chains had been stitched by location
before the tree, so one shift in two crossed between leaves. The tree stage now puts every chain in the order of the
leaves it passes (each chain keeps its flops and ports) and writes the new chain list. At FF the scan inputs under the
5 ps hold margin fell from 4,023 to 480. What is left is mostly the 2,900 input ports, whose least delay is 0 ps from the
registers' mean arrival, and the macros' 50 ps data hold. The last run added 13,675 hold buffers.

Router violations
-----------------

The first detailed route ended with 163 violations. 161 were M8 and M9 spacing between VDD and VSS straps: the mesh
put 2 um straps of the two nets 2.5 um apart centre to centre, and the technology LEF asks 1 um of space beside wires
of 1 um or wider. The straps are now 1.44 um wide, on the same centres, so the feed points stay where they were. The
other two were M4 spacing at ``rd_out[0]`` of the upper offset macros, which sits at the bottom edge, right on the
lower macro of the stack. The macros of a stack now stand two M4 pitches apart. Every run since ended with 0.

Skew
----

Neither the plan nor the specification gives a skew limit, so we use one of our own: at each corner the latencies of
a clock's registers and macro clock pins, taken midway between early and late arrival, may spread over at most 5% of
its period (35.7 ps on ``clk``, 125 ps on ``hclk``). That keeps each of them within 5% of the period of the mean, the
window that sign-off allows registers on port paths. ``make clock-report-selftest`` runs the report with a limit of
1 ps and passes only if the report refuses it.

With ``-max_skew 25`` the tree read 25.0 ps at SS on placement wires, with 15 ps 15.5 ps, for 11 ps more latency.
Routing adds about 30 ps, mostly on upper tree nets whose routed wires are slower than the M5 estimate. The router's
own tree repair, tried on a routed trial, undid its only round and left the skew as it was.

.. code-block:: text

   Clock tree at SS (route): latency and slew in ps at the sinks
   clock  sinks         count      min      max     mean   max slew
   clk    registers     20791    278.0    313.5    292.9       45.3
   clk    clock gates     344    121.0    265.8    245.4       63.7
   clk    macro pins       17    267.4    296.6    280.5       47.9
   clk    skew 46.1 ps over 20808 sinks, limit 35.7 ps: FAIL

Timing
------

Every path that still fails after routing lies in the divergent engine's walk or next to it. The worst ends at the walk's
line clock gates:

.. code-block:: text

   Startpoint: u_engine.u_walk.not_walked[16]$_SDFF_PP0_
   Endpoint: u_engine.u_walk.g_line[9].u_line_gate.u_icg (rising clock gating-check end-point clocked by clk)
             321.83 ^ u_engine.u_walk.not_walked[16]$_SDFF_PP0_/CLK (SDFHx4_ASAP7_75t_L)
             908.24   data arrival time
             918.67 ^ u_engine.u_walk.g_line[9].u_line_gate.u_icg/CLK (ICGx2p67DC_ASAP7_75t_L)
     -85.77  822.94   library setup time
             -85.29   slack (VIOLATED)

The gate's clock comes 117 ps before the launching flop's, since the gate stands one level above its 27 flops, and the
gate asks 86 ps of setup on its enable at SS, against 40 ps for a flop. Ideal clocks at placement count neither, so a
path that met there can miss by 100 ps after the tree. The other failing groups are the walk's ``not_walked``
(-55 ps) and ``line_bits`` (-43 ps), the engine's ``oldest_left`` and context counters (-34 to -41 ps) and stage A's
``a_leader_offset`` (-43 ps). Each global route read 60 to 90 ps worse than the placement before it, and repair on the
global routes won back about half.

.. list-table:: Before and after, last run (SS unless stated)
   :header-rows: 1

   * - Figure
     - Placement (ideal clocks)
     - After the tree
     - Global route, repaired
     - Routed, extracted
   * - func setup WNS / TNS
     - +16.0 ps / 0
     - -61.5 ps / -2.38 ns
     - -86.9 ps / -10.0 ns
     - -85.3 ps / -5.70 ns, 198 ends
   * - mbist setup WNS / TNS
     - not timed
     - not timed
     - not timed
     - -85.3 ps / -5.70 ns, 198 ends
   * - hold WNS SS / FF
     - +2.7 ps / not timed
     - +12.3 / +1.5 ps
     - +15.1 / +4.5 ps
     - +11.0 / -1.1 ps
   * - global route overflow
     - 0 (trial)
     - n/a
     - 0
     - n/a
   * - router violations
     - n/a
     - n/a
     - n/a
     - 0
   * - clock skew SS / TT / FF
     - n/a
     - n/a
     - n/a
     - 46.1 / 33.3 / 28.4 ps
   * - static drop VDD / VSS at TT
     - n/a
     - n/a
     - n/a
     - 2.30% / 2.15% at 179 mW
   * - standard-cell area
     - 13,934 um2
     - 15,265 um2
     - n/a
     - 15,585 um2 (74.6%)

The routed run also passed the scan shift simulation through all 33 chains (the leaf-ordered list), the SLVT share
(16.9%) and the floorplan check's chain tracing. The merged GDS is 182 MB, and the macros are empty cells in it, since
the kit has no layout for the fakerams.

Not done or not passed
----------------------

* Setup at SS misses by 85 ps in ``func`` and ``mbist``, and hold at FF by 1.1 ps after extraction. The walk's clock
  gate enables need about 90 ps from the RTL: the layout can't move the gates below their flops' leaves.
* The clock report fails at SS (46.1 ps against 35.7 ps).
* The standard cells fill 74.6% of the area beside the macros, against the planned 56%. The synthesized netlist
  already filled 67% at placement; the tree, repair and hold buffers added 12% to the cell area.
* The static drop uses the router's default switching activity, not the workload's, so it is an estimate; so is every
  figure that rests on the fakerams' typical-only timing.
* Equivalence of the routed netlist with the RTL was not run, since the RTL in the tree had moved on from the netlist.
* Sign-off's own timing, DRC and LVS were not run on this database.
