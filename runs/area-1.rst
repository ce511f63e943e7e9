area-1: placed area by module and cause, and what recovered it
===============================================================

The specification sizes the outline for 56% placed utilization, and route-7's placement stood at 57.52% (14,343 um2
of standard cells against 13,964 um2 at 56.0%). Run area-1 is the flow of commit ``b925cd5``, which the whole sign-off
runs signoff-11 and signoff-12 rebuilt from an empty build. It places at 57.05% (14,225 um2), so it recovers 118 um2
of the 380 um2 the target needs. Three different attempts stayed above 56.0%, and the miss is listed in the pending
list as ``placed-utilization``. The utilization check now holds the placed design to at most 56.0% with no tolerance,
and it fails on route-7's placement:

.. code-block:: text

   utilization: FAIL, 57.52% (88843 cells, 14343 um2, beside 13750 um2 of macros in 38685 um2 of core), at most 56.0%
   utilization: open, 57.05% (85623 cells, 14225 um2, beside 13750 um2 of macros in 38685 um2 of core), at most 56.0%, listed at 57.05% by placed-utilization

Where the placed area is
------------------------

``make area-breakdown`` sorts every cell of the placed DEF by module and kind, and sets the synthesized netlist after
the scan swap (the grid stage's DEF, taps included) beside it. A cell without an RTL name belongs to the module that
holds most of the registers, macro pins and output ports its fan-out reaches. On route-7's placement (um2):

.. code-block:: text

   module               synth cells synth um2 placed cells placed um2 added um2 added %
   u_engine                   30432    5606.4        35278     6044.6     438.2     7.8
   u_engine.u_walk             8494    1425.2        10385     1597.2     172.0    12.1
   u_pipe                     12749    2453.8        14770     2647.9     194.1     7.9
   u_pipe.u_predictor          4885     963.5         5169      993.3      29.8     3.1
   u_miss                      3641     984.5         4420     1047.7      63.2     6.4
   u_queue                     4732     582.4         5014      603.2      20.8     3.6
   u_tags                      3349     507.7         3791      547.5      39.9     7.9
   (others, shared, taps)                                                      
   all                        77685   13334.0        88843    14343.1    1009.1     7.6

   kind     SDFHx1  SDFHx2  SDFHx3  SDFHx4   ICG    INV    BUF  mux>D  arith  logic  taps  INV@QN  QN>D   total
   placed   7052.0   456.4    26.8    97.6  86.7  937.0  634.6  460.6  402.0 4107.4  80.6   426.0 100.3 14343.1
   synth    7586.7     6.1     2.0     0.0  86.7  660.7   68.2  461.2  387.1 3993.5  80.6   398.4  98.9 13334.0

Scan flops are 53% of the placed area and are fixed by the function. ``INV@QN`` are inverters right behind a flop's
QN: the kit's scan flops have no Q output, and synthesis keeps every register's polarity for the equivalence check,
so 9,065 synthesized inverters only turn a register's QN back into its value. ``mux>D`` are cells that drive only flop
data pins, the enable and hold multiplexers; 162 um2 of them held the predictor's 1,280 leader flops.

What placement's repair buys, by path class, on route-7 (um2, cells added less cells removed, resizes included):

.. code-block:: text

   class                  added     um2 removed     um2 resized     um2  net um2
   port buffers            3070   223.8       0     0.0       0     0.0    223.8
   scan_en tree             416   108.2       0     0.0       0     0.0    108.2
   high-fanout trees       4542   374.2       0     0.0       0     0.0    374.2
   input-port paths         135     7.4       6    -0.4      21     0.4      7.4
   output-port paths         46     2.7       7    -0.3     196     1.3      3.7
   macro pins               830    60.6     239   -23.5    1348    26.5     63.6
   register to register    4754   450.6    2383  -290.5    3162    68.1    228.1
   all                    13793  1227.5    2635  -314.8    4727    96.3   1009.1

The port buffers are the BUFx2 on each port that sign-off asks for, already the smallest buffer allowed. The scan_en
tree drives 21,148 SE pins of 1.05 fF each with about 400 BUFx12f, some 50 pins a buffer, which its slew limit sets.
The high-fanout trees are the selects of the 1,118-bit head-buffer read, the address and context multiplexers and
the walk block's bank select, which synthesis leaves to layout. Most of the register-to-register figure is logic that
setup repair rebuilt: 2,838 cells of 327.6 um2 in place of 290.5 um2. Global placement's own repair adds 705 um2 of
this in all, and it is not spent on slack that the routed design leaves unused. With that repair kept off (trial A1
below) the later repair added 3,607 buffers in 1,712 nets, the placement ended at the same area, and setup missed by
36 ps. Placed at an 800 ps clock (J1), the design still took 655 um2 of it and placed at 56.67%.

Attempts
--------

Each trial places the netlist named with the flow of ``b925cd5`` or its parent, and times it at SS with ideal clocks
after the port buffers. The figures of the flow's trials repeat exactly at a fixed thread count.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Synthesized (um2, macros in)
     - Placed (um2)
     - Placed utilization
     - Setup at placement (ps)
   * - base
     - route-7's flow
     - 25,126.4
     - 14,343
     - 57.52%
     - +11.2
   * - A1
     - global placement keeps none of its repair (``-keep_resize_below_overflow 0``)
     - 25,126.4
     - 14,338
     - 57.50%
     - -36.2
   * - A2
     - global placement keeps only its second repair (0.2)
     - 25,126.4
     - 14,391
     - 57.71%
     - -85.9
   * - A3
     - the repair gives slack beyond its target for area
     - 25,126.4
     - 14,271
     - 57.23%
     - +0.3
   * - A4
     - scan_en buffered after setup repair, not by global placement
     - 25,126.4
     - 14,464
     - 58.00%
     - +5.2
   * - S1
     - synthesis at its highest effort
     - 25,126.4 (the same netlist)
     - n/a
     - n/a
     - n/a
   * - S2
     - synthesis without the two port paths it cannot shorten (``req_ready``, ``miss_valid``)
     - 24,970.1
     - 14,432
     - 57.88%
     - -13.0
   * - J1
     - base, placed at an 800 ps clock, to judge how much of the repair is for timing
     - 25,126.4
     - 14,130
     - 56.67%
     - -55.2 at 714 ps
   * - R1
     - RTL: complement registers and the predictor's leader gates
     - 24,919.8
     - 14,290
     - 57.31%
     - -12.5
   * - R2 (area-1)
     - R1, and synthesis also builds for area
     - 24,843.9
     - 14,225
     - 57.05%
     - -4.5; +13.3 after routing
   * - R2-A5
     - R2, with a lower price of area for speed in setup repair
     - 24,843.9
     - 14,150
     - 56.75%
     - -42.5
   * - R2-A6
     - R2, with setup repair rebuilding only small cones
     - 24,843.9
     - 14,198
     - 56.94%
     - -39.2
   * - R3
     - R2, and the D-stage offsets held as complements too
     - 24,799.8
     - 13,912
     - 55.79%
     - -107.2 (tag macro to bank address)
   * - R4
     - R2 without the A-stage complement
     - n/a
     - 14,435
     - 57.89%
     - n/a; routed 64.88%

The first attempt was the placement's repair (A1 to A4, A5 and A6 on R2's netlist). Each setting that took area out
lost the slack back, so the repair is bought by timing and by the wide selects, not by slack the routed design leaves
unused. The second attempt took area out of synthesis at its causes (R1). The scan flops' missing Q output cost an
inverter on every register read as its value, so the registers that only feed the next stage or a port (the A-stage
offsets, the scalar and squash results, the vector collection register) now hold their complement, and 3,239
inverters go. The predictor's leader flops each had a hold multiplexer for a load with no active lane; a second clock
gate in each entry now takes that condition, for 256 gates of 0.277 um2 against 1,280 multiplexers. Synthesis fell by
207 um2, but the placement gave back all but 53 of it as repair. The third attempt let synthesis build for area as
well (R2): 76 um2 less synthesized, 65 um2 less placed. Trial S2 shows why synthesis cannot give much more: it reads
the clock as missed on ``req_ready``, a register and one gate before the port, and takes that clock as the aim, but
the netlist built without those two paths placed larger and slower.

R3 placed at 55.79%, but setup missed by 107 ps on the path from the tag macro to the far data banks' address, which
the repair could not buffer back: that netlist placed the way-select logic at the other end of the macro row. R4 placed
R2's netlist less one change 0.84 points higher, although it differs by 1,951 inverters (85 um2), so one placement
differs from the next by about as much as the whole recovery. We keep R2, whose routed layout meets timing, and list
the miss.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - route-7, eco-2 (release 1.0.1)
     - area-1 and its ECO (release 1.1)
   * - Synthesized standard cells, after the scan swap
     - 74,922 cells, 13,253 um2
     - 69,755 cells, 12,971 um2
   * - Placed utilization
     - 57.52% (88,843 cells, 14,343 um2)
     - 57.05% (85,623 cells, 14,225 um2)
   * - Routed utilization, fill and decap aside
     - 63.74% (103,715 cells, 15,893 um2)
     - 64.19% (103,177 cells, 16,005 um2)
   * - Clock gates, clock tree cells
     - 313 (121 um2), 1,261 (335 um2)
     - 569 (159 um2), 1,318 (349 um2)
   * - Hold buffers after routing
     - 13,148 (1,097 um2)
     - 15,270 (1,325 um2)
   * - Setup at SS, hold at FF, sign-off, every mode
     - +25.9 and +6.6 ps (frozen), +13.1 and +6.0 ps (ECO)
     - see signoff-11 and signoff-12
   * - Kit-update ECO
     - 15 of 100,952 instances changed (0.01%)
     - 20 of 100,414 other standard cells changed (0.02%), no banned instance, no macro or pin moved

The routed layout is larger, by 112 um2. The A-stage offsets and the results lost an inverter on register-to-port
and register-to-register hops that had just enough hold, so hold repair added 2,122 buffers (228 um2), most on
``u_pipe.t_offset``, whose hold-buffered data pins rose from 567 to 1,023. The 256 new clock gates added 57 clock tree
cells. So the complement registers move area from placement to hold repair, and the routed layout gains nothing by
them. We keep them because the placed figure is the one the specification holds, and say so here and in the pending
row.
