clock-1: the clk tree balanced on the wires that the router builds
===================================================================

On route-6 the clk tree spread over 37.7 ps at SS against the project's limit of 5% of the period (35.7 ps), and
``make clock-report`` failed. The tree stage's own estimate read 16.1 ps, so routing added 21.6 ps. We looked for
the nets where the tree builder's estimate and the extracted delay part, fixed the wire model and the rules of those
nets, and rebuilt the tree and the routes from route-6's placement (``make cts route -o build/place/jacksmelt_cfu.odb``
on four threads, in build folders of their own). On clock-1 the tree spreads over 19.9 ps at SS, and setup and hold
stay met.

Method
------

``scripts/clock_tree_levels.tcl`` walks the clk tree from the port and writes, for every net, its level, its driver,
the driver's cell delay and the wire delay to its loads at SS, from one of three views: the tree stage's estimate,
a global route of the tree stage, or the routed design with its SPEF. ``scripts/clock_tree_levels.py`` compares
two such tables level by level, splits each level's routed wire by layer from the DEF, and adds up along each
sink net's path from the root how much each kind of net changed its arrival. For example::

  CLOCK_LEVELS_STAGE=route CLOCK_LEVELS_OUT=$PWD/route.csv $PNR scripts/clock_tree_levels.tcl
  python3 scripts/clock_tree_levels.py cts.csv route.csv --labels cts,route --def build/route/jacksmelt_cfu.def

(with the router's command ``PNR`` and the environment of ``flow/flow.mk``). A level's mean wire and cell delay hardly
moved between the estimate and extraction on route-6. The skew comes from a few kinds of net whose delay moved one way
on some branches and the other way on others:

.. code-block:: text

   route-6, change from the tree stage's estimate to extraction at the sink nets (ps)
     trunks with a rule        -9.4 to    -3.2
     trunks without a rule     -1.5 to    13.9
     leaf nets                 -3.5 to     5.2
     macro pin nets           -17.1 to     0.0
     all                      -23.3 to    14.6

   cts: leaf nets 949, sinks arrive 310.9 to 327.0 ps (spread 16.1 ps)
   route: leaf nets 949, sinks arrive 297.0 to 334.7 ps (spread 37.7 ps)

Cause
-----

Two mismatches between the layer values that the estimate used and the routed wires make up the 21.6 ps.

The tree builder gives the non-default rule (twice the spacing, ``CTS_NDR_0``) only to the upper half of the tree
by default. The estimate prices every trunk the same, with or without the rule, but extraction reads 0.18 fF/um on
the trunks without it against 0.15 fF/um on those with it, both mostly on M6. The trunks below the ruled levels,
and the subtrees behind the clock gates, came out up to 13.9 ps late. The subtree behind ``_022746_`` (1,382 flops)
gave the latest register at 334.7 ps. Its first net, ``clknet_0__022746_``, was estimated at 22.6 fF and extracted at
33.2 fF.

The macro pin nets of the data banks and the tag macro run about 43 um from their buffers at the channel mouths to the
clock pins at the far ends of the channels. The estimate prices them with the platform's layer values at about 32
ohm/um, while the router takes them up to M7 (12.5 ohm/um). On a data bank their wire was estimated at 34 ps and
extracted at 16 ps, so the tree delayed the macros by 18 ps that routing then took away, and
``u_tags.u_tag_ram.u_macro/clk`` arrived first, at 297.0 ps.

We also found that ``set_wire_rc -clock`` has no effect on the estimates: the tree stage's estimated SPEF was the
same, net for net, with the clock wire values of M2, M5 or M7. The clock wire layer in the settings had never
changed the model.

Fix
---

The tree is now built with the kit's extraction rules (``set_extraction_rules_file`` with ``rcx_patterns.rules``,
which extraction uses too), and the rules are dropped again after ``report_cts``, so that the repair in the tree
stage keeps its estimate. On the route-6 tree the rules alone estimated the macro pin nets within 0.8 ps of
extraction. The tree builder sized a new tree on them, with 1,244 buffers against 955 and a largest estimated slew
at a register of 63 ps against 114 ps, and on that tree the trunks without the rule stay within 6.1 ps of extraction.
The rule on every trunk level (``-apply_ndr full``) was tried with both models and gave no less skew on the rules
(trials C and E below), so the rule stays on the upper half of the levels.

.. code-block:: text

   clock-1, change from the tree stage's estimate to extraction at the sink nets (ps)
     trunks with a rule        -0.6 to     7.0
     trunks without a rule     -1.6 to     6.1
     leaf nets                 -3.0 to     3.8
     macro pin nets            -0.8 to     0.0
     all                       -2.6 to    10.8

   cts: leaf nets 1083, sinks arrive 291.4 to 309.3 ps (spread 17.9 ps)
   route: leaf nets 1083, sinks arrive 292.0 to 311.9 ps (spread 19.9 ps)

Per level
---------

Mean cell and wire delay of a level's nets and the mean arrival at their drivers at SS, in ps, estimated by the tree
stage against extracted. The two trees have different levels, since the tree builder sized a different tree on the
rules.

.. code-block:: text

   route-6 (estimate on the layer values)
   level  nets  cell   cell   wire   wire  arrive  arrive   main routed layers
                 cts  route    cts  route     cts   route
       0     1   0.0    0.0   38.8   36.4     0.0     0.0   M7
       1     1  40.7   39.5   17.0   15.4    79.4    76.0   M6
       2     3  30.4   30.1    7.2    7.3   119.7   115.0   M6, M7
       3     8  25.7   25.8    2.6    2.6   152.2   147.7   M6, M7
       4    20  24.5   24.6    2.0    1.9   183.6   179.1   M6
       5    32  23.8   23.4    5.2    5.1   208.4   203.4   M6
       6    50  26.3   26.8    5.0    5.5   242.6   237.9   M6, M7
       7   128  28.4   29.4    4.1    4.4   282.2   279.4   M6, M7
       8   490  28.3   28.9    3.0    2.8   311.0   309.1   M3, M4
       9   249  28.3   29.1    2.8    2.8   311.6   312.6   M3, M4
      10   292  28.1   28.1    1.1    1.1   317.7   310.7   M3, M4
      11     7  26.8   27.3    5.8    3.8   310.4   304.1   M3, M4

   clock-1 (estimate on the extraction rules)
   level  nets  cell   cell   wire   wire  arrive  arrive   main routed layers
                 cts  route    cts  route     cts   route
       0     1   0.0    0.0   37.8   36.6     0.0     0.0   M7
       1     1  41.5   41.2   11.1   12.1    79.3    77.8   M6, M7
       2     6  28.6   28.7    3.7    4.0   117.4   116.2   M6
       3    14  24.7   24.8    2.2    2.3   146.9   145.4   M6, M7
       4    31  22.3   22.3    1.6    1.8   173.1   171.7   M6
       5    41  23.5   23.5    4.6    4.8   199.8   198.7   M6
       6    77  26.1   26.3    4.3    4.6   234.2   233.8   M6, M7
       7   214  27.5   27.9    3.0    3.0   271.9   272.3   M6, M7
       8   754  26.9   27.0    2.0    1.8   293.9   294.7   M3, M4
       9   397  25.0   25.2    1.2    1.1   299.3   299.7   M3, M4
      10    35  24.0   24.1    2.9    2.7   298.8   297.8   M3, M4

Trials
------

Each trial rebuilt the tree and the routes from route-6's placement. Skew is that of ``make clock-report``, setup
and hold those of the routed timing reports (functional mode).

.. list-table::
   :header-rows: 1

   * - Trial
     - Tree model
     - Rule on
     - Clock trunk layers
     - clk skew SS / TT / FF (ps)
     - Setup SS (ps)
     - Hold FF (ps)
   * - route-6
     - layer values
     - upper half
     - M4 to M7
     - 37.7 / 27.7 / 23.5
     - +14.7
     - +9.7
   * - A
     - layer values
     - every level
     - M4 to M7
     - 32.7 / 25.8 / 23.2
     - +16.4
     - -2.0
   * - B
     - layer values
     - every level
     - M6 to M7
     - 30.4 / 24.0 / 21.7
     - +10.6
     - +12.5
   * - C
     - extraction rules
     - every level
     - M4 to M7
     - 20.0 / 17.5 / 16.7
     - +21.0
     - +6.4
   * - D
     - extraction rules
     - every level
     - M6 to M7
     - 27.2 / 25.2 / 25.0
     - +8.7
     - +7.0
   * - E (clock-1)
     - extraction rules
     - upper half
     - M4 to M7
     - 19.9 / 17.9 / 18.2
     - +16.5
     - +7.0

Trial A met the skew but failed hold at FF by 2.0 ps, on a scan path from ``u_engine.g_buffer[0]`` to
``u_engine.g_buffer[2]``. The repair on the global routes sees a clock that differs from the extracted one (see
below), and with more trunks under the rule that view moved further off. Trials B and D kept the trunks off M4 in
global routing, where global routing had put much of the trunk wire that detailed routing then laid on M6. That
helped the hold view in B, but on the rules the tree came out worse (D), so the layer range stays M4 to M7. Trial C
took 2,900 more routed cells than E for the same skew.

Result
------

.. code-block:: text

   Clock tree at SS (route): latency and slew in ps at the sinks
   clock  sinks         count      min      max     mean   max slew
   clk    registers     20791    292.0    311.9    300.9       40.1
   clk    clock gates     313    120.0    281.4    264.2       52.6
   clk    macro pins       17    294.3    307.5    302.2       45.7
   clk    skew 19.9 ps over 20808 sinks, limit 35.7 ps: pass

   func   setup WNS     16.5 ps  TNS        0.0 ps  failing endpoints      0  hold WNS SS   16.7 ps FF    7.0 ps
   router violations: 0

.. list-table:: route-6 against clock-1
   :header-rows: 1

   * - Figure
     - route-6
     - clock-1
   * - clk skew at SS, TT, FF (ps)
     - 37.7, 27.7, 23.5
     - 19.9, 17.9, 18.2
   * - Mean register clock latency at SS, TT, FF (ps)
     - 317.3, 231.8, 185.3
     - 300.9, 220.7, 177.0
   * - Tree buffers (clk and hclk)
     - 955
     - 1,244
   * - Largest slew at a register, tree estimate (ps)
     - 113.8
     - 63.0
   * - Setup at SS, hold at FF, hold at SS (ps)
     - +14.7, +9.7, +31.3
     - +16.5, +7.0, +16.7
   * - Standard cells after routing
     - 124,109 cells, 17,496 um2 (70.2%)
     - 121,168 cells, 17,358 um2 (69.6%)
   * - Global-route overflow, router violations
     - 0, 0
     - 0, 0

The planted slow clock leaf now turns the report into a fail. ``signoff run signoff/jacksmelt_cfu.toml --only
faults`` on clock-1 passed 8 of 9 items, and its one failure asked for the pending row of this fault to go:

.. code-block:: text

   slow_clock_leaf: the command exited with 2 and printed 'ps: FAIL'
   fail pending/slow_clock_leaf: nothing fails under the pending row jacksmelt_cfu:faults:slow_clock_leaf: remove the row

With the fault applied by hand to a copy of clock-1's SPEF (``clknet_leaf_169_clk``, 33 flops), the report reads:

.. code-block:: text

   clk    skew 122.0 ps over 20808 sinks, limit 35.7 ps: FAIL

Open
----

The repair on the global routes still works on a clock that the estimate from the global routes reads 13 to 56 ps
later than extraction, branch by branch (a spread of 44.9 ps against 19.9 ps extracted), mostly on the ruled trunks.
Hold at FF came out 2.7 ps lower than on route-6 and hold at SS 14.6 ps lower, both still met. That view belongs to
the repair settings and was not changed here, and neither was moving the tree stage's repair onto the rules. Sign-off
was not run on clock-1 beyond its faults check. The stamps of the layout stages hash the whole settings file, so
after this change ``make`` rebuilds from the floorplan. Clock-1 was routed from route-6's placement with ``-o``, and a
fresh placement from the same inputs was not checked to give the same figures.
