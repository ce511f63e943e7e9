hold-1: hold repair cost, cell growth and utilization
=====================================================

Route-6 has 124,109 standard cells after routing against 74,939 synthesized, and 17,496 um2 of them against 14,343 um2
placed. We broke the added cells down on the route-6 databases, measured how far the wire estimates of the tree stage
and of the global routes stand from the extracted wires, and sized the hold margins from that. Run hold-1 is the flow
of commit ``a8af645`` (``make cts route`` on four threads) from route-6's placement, which it reproduces byte for byte.

Where the cells come from
-------------------------

``make hold-correlation`` times every hold endpoint of the routed layout at SS and at FF on three views of the same
netlist: the placement estimate, the global-route estimate and the extracted SPEF. ``make cell-breakdown`` reads the
DEF of the placement, tree and routing stages, sorts every instance by kind, and follows each hold buffer back to its
first driver and forward to its endpoints. An input-port buffer as first driver makes an input-port buffer, a macro pin
among the endpoints a macro buffer, then a scan input, else register to register. The corner is the one with the
least extracted hold slack over the buffer's endpoints. On route-6:

.. code-block:: text

   kind                            place cells      um2    cts cells      um2  route cells      um2
   ------------------------------------------------------------------------------------------------
   synthesized                           72287    13035        69783    12771        69757    12803
   setup and electrical repair           10723     1004        14340     1418        14634     1486
   port buffers                           3070      224         3070      225         3070      229
   clock tree                                0        0          972      257          972      257
   hold buffers                              0        0        13453     1128        32913     2641
   taps                                   2763       81         2763       81         2763       81
   standard cells                        88843    14343       104381    15880       124109    17496
   fill (aside)                              0        0            0        0        65165     5315
   synthesized cells removed              2652                  5156                  5182

   endpoint class          buffers     um2 from place   from cts from route       FF
   ---------------------------------------------------------------------------------
   input ports                8784     750          0       5700       3084     8784
   macro data pins            5900     510          0       5285        615     5900
   scan inputs               15319    1154          0       1880      13439    15319
   register to register       2825     222          0        470       2355     2825
   output ports                 85       6          0          0         85       85
   all                       32913    2641          0      13335      19578    32913

Hold buffers are 2,641 of the 3,153 um2 that the layout adds after placement, and FF decides every one of them: the
extracted hold slack at SS is 31.3 ps at worst. The tree stage adds 13,335, mostly on input ports and macro data
pins. The repair on the global routes adds 19,578 more, 13,439 of them on scan inputs. Before that repair the global
routes read hold at FF of -10.9 ps at worst, and 17,494 endpoints stood under the 20 ps margin. So the routing
stage's margin, not a real miss, paid for most of the buffers.

Estimated and extracted wires
-----------------------------

Hold slack at FF on route-6, extracted minus estimated, per endpoint (ps):

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Estimate
     - 0.1%
     - 1%
     - 5%
     - median
     - worst
   * - all 45,408
     - global routes
     - -15.8
     - -8.0
     - -4.4
     - +0.5
     - -70.1
   * - 3,548 at the routing margin (20 to 23 ps on the global routes)
     - global routes
     - -10.7
     - -7.2
     - -4.3
     - +0.2
     - -12.7
   * - 32,041 under 40 ps on the placement estimate
     - placement
     - -7.5
     - -4.8
     - -2.3
     - +0.8
     - -17.9

The worst differences sit on ends with wide slack (macro pins and long register paths with 40 ps or more on the global
routes), where no repair was needed. What sizes the margin is the spread over the ends that the repair brings to it.
Sign-off read hold at FF 5.3 ps below the flow on route-6 (signoff-3: +4.4 against +9.7 ps), so we keep about 5 ps
for that, plus the 1% point of the spread (7.2 ps): 12 ps on the global routes. The 0.1% point (10.7 ps) then still
leaves hold met in the flow. The tree stage keeps its 10 ps, since the ends that it leaves at its margin read up to
8.8 ps lower on the global routes. A trial at 6 ps (with the port chains below) ended with 523 cells fewer than the
same trial at 10 ps, 0.5%, and hold at FF of +6.4 against +6.7 ps, too little to tell from another draw.

Delay cells
-----------

``scripts/delay_cells.py`` gives each buffer's delay at FF driving its own kind through 1 fF of wire, from a 15 ps
slew:

.. list-table::
   :header-rows: 1

   * - Cell
     - Area (um2)
     - Delay (ps)
     - ps per um2
   * - HB4xp67 LVT (barred, fractional)
     - 0.102
     - 40.7
     - 399
   * - INVx1 LVT, as a pair
     - 0.087
     - 17.1
     - 196
   * - BUFx2 LVT
     - 0.073
     - 13.7
     - 187
   * - BUFx4 LVT
     - 0.102
     - 18.3
     - 180
   * - BUFx2 SLVT
     - 0.073
     - 12.0
     - 164
   * - BUFx3 LVT
     - 0.087
     - 12.7
     - 145

The repair already took BUFx2 and BUFx4 in LVT for all but 34 hold buffers. Those two are now the only buffers that
hold repair may take. The RVT BUFx2 would give 225 ps per um2, but the flow has no RVT cell views, and an inverter pair
is two cells where the repair inserts one buffer. The kit's hold cells give twice the delay per area, so the coming
kit update will raise this cost for any design of the kit.

Delay chains on the input ports
-------------------------------

A trial put a chain of BUFx2 on each input port buffer's output before hold repair, one at a time while the port's
hold slack stayed more than one buffer (15 ps) under the margin. It added 3,314 chain buffers, and the tree stage inserted 10,449 hold
buffers against 13,746, and after routing had 863 more cells than the same margins without chains. The reason is
in route-6's netlist: 1,235 of the 1,699 input ports reach a single register, and where a port fans out, the repair
had already shared 7,358 of the 8,784 port buffers in a common chain ahead of the branches. The chains were left out
of the flow.

Results
-------

Hold-1 is the flow of commit ``a8af645``: 12 ps on the global routes, 10 ps at the tree stage, and BUFx2 and BUFx4 (LVT)
alone while hold is repaired. The repair on the global routes inserted 4,163 hold buffers where route-6's inserted
19,412. The flow's figures on the extracted wires, functional mode:

.. code-block:: text

   func   setup WNS     15.4 ps  TNS        0.0 ps  failing endpoints      0  hold WNS SS   13.3 ps FF    5.3 ps
   shift  setup WNS    499.0 ps  TNS        0.0 ps  failing endpoints      0  hold WNS SS   13.3 ps FF    5.3 ps

.. list-table:: Route-6 and hold-1
   :header-rows: 1

   * - Figure
     - route-6
     - hold-1
   * - Hold buffers
     - 32,913 (2,641 um2)
     - 17,661 (1,469 um2)
   * - Standard cells after routing
     - 124,109
     - 108,836
   * - Standard-cell area after routing
     - 17,496 um2
     - 16,323 um2
   * - Utilization, placed (the floorplan figure)
     - 57.5%
     - 57.5%
   * - Utilization, routed
     - 70.2%
     - 65.5%
   * - Setup at SS
     - +14.7 ps
     - +15.4 ps
   * - Hold at FF, SS
     - +9.7, +31.3 ps
     - +5.3, +13.3 ps
   * - Overflow, router violations
     - 0, 0
     - 0, 0

By kind, hold-1 keeps route-6's placement, tree and port buffers. Its hold buffers are 7,614 on input ports, 5,373 on
macro data pins, 2,797 on scan inputs, 1,845 register to register and 32 on output ports, and the scan inputs, which
took 15,319 on route-6, gain the most. The worst hold ends at FF are input ports (``scan_in[18]`` into
``u_mbist.fail_map[12]``, +5.3 ps, and ``fill_data[426]``, +5.5 ps), whose port delays count from the mean clock
arrival that the constraints take from the wires at hand.

Trials on four threads, each from route-6's placement, routed and extracted:

.. list-table::
   :header-rows: 1

   * - Trial
     - Tree, routes margin (ps)
     - Port chains
     - Cells after routing
     - Setup SS (ps)
     - Hold FF (ps)
   * - g12 (route-6's tree)
     - 10, 12
     - no
     - 108,873
     - +15.8
     - +7.5
   * - g15 (route-6's tree)
     - 10, 15
     - no
     - 111,205
     - +13.8
     - +6.6
   * - c1
     - 10, 12
     - yes
     - 109,736
     - +20.0
     - +6.7
   * - c2
     - 6, 12
     - yes
     - 109,213
     - +19.7
     - +6.4
   * - g14 (hold-1's tree)
     - 10, 14
     - no
     - 109,457
     - +12.9
     - +8.2
   * - hold-1
     - 10, 12
     - no
     - 108,836
     - +15.4
     - +5.3

A margin of 15 ps did not raise the worst hold over that of 12 ps, so the worst end is set by the spread more than by
the margin. A margin of 14 ps (``make cts route`` in a build folder of its own, which reproduced trial g14 byte for
byte) reads +8.2 ps of hold at FF and +12.9 ps of setup with 109,457 cells and 16,371 um2, 621 cells more than
hold-1. It stays the step to take if sign-off's hold at FF comes close to 0 on a later layout.

Utilization
-----------

The specification now defines utilization as the floorplan figure: standard-cell area of the placed netlist (scan
flops, port buffers, placement repair and taps) over the core less the macros. ``make check-utilization`` reads the
placement's DEF and refuses a later one. It passes route-6's placement at 57.5%, refuses the routed DEF (33,868 tree
and hold cells, 65,165 fillers), and fails the upsized-inverter fault at 60.2%.

The outline was sized from 13,962 um2 at RTL freeze. The placement now holds 14,343 um2, 381 um2 more: 224 um2 are
the 3,070 port buffers (BUFx2, the smallest legal buffer) that sign-off's port check asks for, and the rest follows
the two RTL changes after the freeze (DR-20 and the head buffer's per-entry registers) and their repair. Both mend
sign-off failures, so the placed figure stays at 57.5%, within the check's 2 points. Before the placement's own
repair the cells fill 53.2%.

Not done or not checked
-----------------------

* Only sign-off's slack check ran on hold-1, and it passed (``signoff run signoff/jacksmelt_cfu.toml --only slack
  -j 2``, 2,734 s). Every other check of the command, the project's own checks other than utilization and SLVT
  share (17.8%, pass), the scan shift and the equivalence proof of the routed netlist were not run on hold-1.

  .. code-block:: text

     PASS  slack        66 of 66 items passed, 2734 s
     figures: period_ns=0.714 setup_slack_ns=0.021466 hold_slack_ns=0.005029

  Sign-off read hold at FF 0.3 ps below the flow here, against 5.3 ps on route-6.
* 5,350 buffers stay on macro data pins, most placed by the tree stage: each macro's clock arrives through a buffer
  of its own at the channel's mouth, later than the flops that feed it. That is the clock tree's design, not touched
  here.
* The estimates go by the platform's layer RC. The router can make them follow the kit's extraction rules, which
  would narrow the spread and allow a smaller margin, but that takes a command of its own outside OpenROAD's set and
  was not tried.
* The extraction spread was measured on route-6's netlist only, and hold-1 was routed once with no second draw.
* ``make hold-correlation`` reads the constraints once, before the wires, so an input port's delay keeps one mean
  clock arrival in all three views. Its spread for port ends leaves out how that arrival moves, and hold-1's worst
  port end reads +7.6 ps there against +5.3 ps in the timing report of the functional mode.
* 55 SLVT BUFx2 remain among the hold buffers: setup repair pads hold on its own as it goes, outside the bar.
