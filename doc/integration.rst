Jacksmelt-CFU integration notes
===============================

Jacksmelt-CFU is one hard block, placed 96 times in the GPU, once beside each compute unit's issue stage. It is a flat
ASAP7 block of 313.632 by 126.36 um (core 311.472 by 124.2 um) with 17 macros inside. Signals use M1 to M7, and M8
and M9 carry only power. The port behaviour is in the Jacksmelt-CFU interface document and the design in its
specification.

Placement in the GPU
--------------------

Every copy is placed as the abstract stands (orientation N), with its south edge against the compute unit. A copy
mirrored about its vertical axis would reverse the south pin order, and one flipped about its horizontal axis would
turn the wide buses away from the compute unit, so neither is allowed. The abstract blocks M1 to M8 over the whole
outline, and M9 everywhere but on the VDD and VSS straps, which are the supply pins. No GPU signal wire crosses a
copy, and the GPU's own routing runs in the channels between copies. The GPU's bumps
may stand anywhere over a copy, because the M9 straps of each rail repeat every 5 um.

Pins and sides
--------------

The long south edge faces the compute unit. It carries every wide bus and the squash, 2,952 signals on M5 and M7, in
the compute unit's pin order with each lane's offset and vector-result bits side by side. The span is about 190 um in the
middle of the edge, off the stretches under the end macro stacks. The flow writes the exact pin positions to the pin
order file, and the compute unit's pins must follow the same order so that no lane crosses another.

The north edge carries the other signals: ``clk``, ``hclk``, ``rst_n``, ``hresetn``, the AHB-Lite port and the scan
ports, 157 signals.

Clocks and resets
-----------------

=========  =====================  =================  ==========================================
Clock      Modes                  Period             Notes
=========  =====================  =================  ==========================================
``clk``    ``func``, ``mbist``    714 ps (1.4 GHz)   shared with the compute unit's issue stage
``hclk``   ``func``, ``mbist``    2.5 ns (400 MHz)   asynchronous to ``clk``
both       ``shift``              10 ns (100 MHz)    scan shift
=========  =====================  =================  ==========================================

``rst_n`` resets the core domain. It may be asserted asynchronously; the block releases it through its own two-flop
synchronizer. It must be low for at least 4 ``clk`` cycles (2.86 ns) with ``clk`` running. The compute unit's issue stage
and the fabric port facing the miss interface must be reset by the same ``rst_n``; the fabric port drops every
outstanding miss and sends no fill while it is low.

``hresetn`` resets the register port. It is used directly, so the AHB system must release it synchronously to ``hclk``,
and it is timed like any AHB input (1.1 ns). It must be low for at least 2 ``hclk`` cycles (5.0 ns) with ``hclk``
running.

Port budgets
------------

The block assumes the neighbours use these parts of the period, with a ``BUFx4_ASAP7_75t_R`` driving each input and 5 fF
on each output:

=======================================================  ===========  ============
Ports                                                    Input        Output
=======================================================  ===========  ============
``req_*`` (``req_ready`` is an output)                   285 ps       360 ps
``fill_*``, ``miss_ready``                               360 ps
``sres_*``, ``vres_*``                                                320 ps
``miss_*``, ``squash_*``                                              360 ps
AHB-Lite, on ``hclk``                                    1.1 ns       1.1 ns
``scan_*``, and every port in ``shift``                  20%          20%
=======================================================  ===========  ============

Every south-edge port is registered inside the block, except that ``req_ready`` and ``miss_valid`` pass through an AND
with ``rst_n`` after their flops.

Memory test
-----------

The memory test runs from the register port: write CTRL.RUN = 1, poll STATUS.DONE, read FAIL (one bit per macro, 0 for a
pass), then write CTRL.RUN = 0. STATUS.DONE is set six or seven ``hclk`` cycles after the test ends. During a test the
unit takes no loads for about 19 us, and the fabric must keep returning fills for misses already sent. The test clears the cache, so it is run at boot or between kernels. The register
map is in the interface document.

Power
-----

The block is fed from the GPU's bumps over it, one per rail every 50 um in each direction, onto its M9 straps. Its own
static IR-drop share is 3% of the TT supply per rail (21 mV); the GPU's grid above the bumps needs its own share,
since the drops of the levels add. On the testbench's workload at 1.4 GHz, sign-off measured the release (ECO)
database of release 1.2 at 130.6 mW per block, 21.304 mW of it in standard cells and the rest in the
macros, with a static drop at TT of 2.83% (19.8 mV) on VSS and 2.43% on VDD, in its whole run signoff-16. The frozen design read 130.6 mW
(20.957 mW in standard cells) and 2.83% (19.8 mV) on VSS, 2.43% on VDD (signoff-15). Release 1.1 read 137.2 mW and
2.83% on both databases (signoff-11, signoff-12); release 1.2 gates the registers that held their value, and the 96
blocks of a GPU draw about 0.6 W less. The first estimate was 80 mW, so the GPU's grid should be sized for the
measured figure. The macros' Liberty is typical only, so the macros' 109.7 mW is an estimate.

Reaching the supply pins
~~~~~~~~~~~~~~~~~~~~~~~~

The VDD and VSS pins are the block's M9 straps, 62 of each, 1.44 um wide and running the height of the core, each
rail's straps 5 um apart and VDD and VSS in turn. The abstract leaves each strap shape free of obstruction, and
obstructs the rest of M9 and every layer below over the whole outline. The GPU joins the straps from above: its bumps
or its own straps on the Pad layer, with vias from Pad to M9 wherever they cross a strap of their rail. The technology
LEF's generated via from M9 to Pad has 32 nm cuts, and the kit's DRC deck, as written, takes V9 cuts of 40 or 120 nm
only, so the GPU needs a via of its own; ``flow/handoff_top_via.lef`` holds the one that the one-instance top used, an
array of 120 nm cuts, which has not been run through the deck. The router writes the abstract with M9 obstructed over
the whole outline, straps included, and ``scripts/abstract_supply_pins.py`` opens the straps; ``make check-handoff``
fails if any obstruction covers a supply pin or if a lower layer is not blocked over the whole outline.

One-instance top
~~~~~~~~~~~~~~~~

``make handoff-top`` builds a top of its own around the release abstract (run top-1). Nothing of it enters the block's
sign-off. The block stands once, in N, in an outline 2 x 17.28 um larger. Pad straps 8 um wide, VDD and VSS in turn,
one of each every 25 um, cross the block and are joined to the M9 straps, and 164 signal pins are routed to top ports
on the nearest edge: every AHB-Lite pin, every squash pin, and the lowest, middle and highest bit of each other south
port.

The top showed that the abstract's supply pins can be reached from above: 310 vias on each of VDD and VSS, on all 62
straps of each rail, none over an obstruction; and that the sampled signal pins can be reached from outside the
outline: 164 of 164 nets routed, 0 router violations, no pin left unreached. On the router's own abstract the same
grid put all 620 vias on the M9 obstruction and the router reported no violation, so the top counts such vias
itself.

The top did not show: the DRC of the top's Pad layer and its via (the platform's layer map has no Pad layer, so no
GDS was written), the GPU's real bump pitch (its straps are denser), the drop of a GPU grid, timing or antennas at
the top, the crowding of all 2,952 south pins against a real compute unit, and the scan, clock and reset pins.

Hand-off views
--------------

``make handoff`` writes the views of both databases: those of the frozen design on the stock kit into
``build/handoff/frozen/``, and those of the kit-update ECO database, which is the release, into ``build/handoff/eco/``.
It first builds whatever the views need (``make gds``, ``make eco`` and the ECO's GDS), and once both databases exist
it takes about six and a half minutes with ``make -j3`` (run handoff-2). Each folder holds the same files:

=================================  ===================================================================================
File                               Contents
=================================  ===================================================================================
``jacksmelt_cfu.gds``              merged layout of the routed database
``jacksmelt_cfu.lef``              abstract: the outline, the 3,129 signal pins, the VDD and VSS pins on the M9
                                   straps, an obstruction over the whole outline on M1 to M8 and the
                                   threshold-voltage layers, and one on M9 everywhere but on the supply pins
``jacksmelt_cfu_func_SS.lib``      timing model of the ``func`` mode at SS, and likewise at TT and FF
                                   (``_func_TT.lib``, ``_func_FF.lib``) and for the ``mbist`` and ``shift`` modes
                                   (``_mbist_SS.lib`` to ``_shift_FF.lib``), nine in all
``jacksmelt_cfu_logic.v``          netlist of the logic, scan chains stitched, without filler cells, taps or supplies
``jacksmelt_cfu_pg.v``             netlist of every instance, filler cells and taps included, with the supply pins
``jacksmelt_cfu_SS.spef``          parasitics for SS, and likewise ``_TT.spef`` and ``_FF.spef``
``jacksmelt_cfu_func.sdc``         constraints of the ``func`` mode, and likewise ``_mbist.sdc`` and ``_shift.sdc``,
                                   each a file of its own with every port delay as a number for SS, TT and FF
``scan_chains.txt``                every scan flop by chain, clock and position from ``scan_in``
=================================  ===================================================================================

``build/handoff/`` also holds the compute unit's pin order (``pin_order.txt``) and the kit-update script
(``kit_update.py``). The GPU's compute unit must be built from the same pin order. The two abstracts are the same
file, since the ECO moves no pin.

The ECO views must be used with the updated kit: they contain no fractional-drive cell, and their SPEF carries the
raised wire capacitance. The kit has one set of extraction rules, so each database is extracted once and its three
SPEF files are the same. The ECO's comes from the updated rules and carries 9.3% more wire capacitance than the
frozen design's (234.6 pF against 214.6 pF on about 103,000 nets, signoff-15 and signoff-16).

Constraints
~~~~~~~~~~~

The signed-off constraints count each port delay from the mean clock arrival at the block's registers, which the
installed sign-off command works out when they are read, so they can't be read where that command is missing. The
hand-off SDC files stand alone: each mode's file holds every port delay as a number, the budget plus (for an input)
or less (for an output) the clock's arrival at the register nearest the mean, late for ``-max`` and early for
``-min``, with that register and its arrivals named in a comment. The arrivals differ by corner, so each file holds
the delays of SS, TT and FF, and a session sets ``corner`` to one of them before reading it; the file stops with an
error otherwise. Clocks are propagated, and every exception and case analysis of the signed-off constraints stands
with its comment. The bound on ``rst_n`` ignores clock latency, so where it reaches an output it gets a second,
shorter bound at each corner, less the arrival that the output delay now holds. The files name the database and the
kit they were written from, and are read with the logic netlist (``_logic.v``): ``set_load`` on every port would
also reach the supply ports of ``_pg.v``. Sign-off's own sessions also set on-chip-variation analysis and the
recovery, removal and gated-clock checks, which are session settings and not part of any SDC file.

``flow/handoff_sdc.tcl`` measures the arrivals in OpenSTA (``sta``) on the views' netlist and SPEF, one session a
mode and corner, and ``scripts/handoff_sdc.py`` writes the files from the signed-off ones. ``make check-handoff-sdc``,
which ``make check-handoff`` runs, times each database and mode at SS and FF twice in ``sta``, once with the
signed-off constraints and once with the hand-off file, and compares the worst setup and hold slack of each endpoint
on the paths from every input and to every output; a difference over 0.5 ps fails. The figures are in the run record
handoff-2.

``make check-handoff`` holds each database's views to its routed DEF and proves each logic netlist equal to the RTL
(see the run record handoff-1 for its output). It reads the views as they stand, so a missing view fails.

Timing models
~~~~~~~~~~~~~

Each model is written from the routed database with its own extracted parasitics, one mode and one corner to a
session, with the uncertainty, the 5% derates and the case analysis of sign-off in that mode, but without the ports'
driving cell. The corners are the kit's: SS at 0.63 V and 100 C, TT at 0.70 V and 25 C, FF at 0.77 V and 0 C, from
the installed kit for the frozen design and from the updated one for the ECO database. The ``shift`` models read the
sequential Liberty with the clock gates' arcs unconditioned, as the flow's shift-mode timing does.

The model includes the block's own clock tree, so its arcs count from the ``clk`` and ``hclk`` pins. The block's
port budgets count from the mean clock arrival at its registers, so the GPU's tree must deliver ``clk`` to the
block's pin earlier than to the compute unit's registers by the block's insertion delay. This is also why the input
hold times are long. These are some figures of the release (ECO) models, at the smallest slew and load of each
table. The insertion is that of a rising ``clk``, and the other figures take the worse of a rising and a falling
signal:

======  ======================  ===================  ==========================  =====================
Corner  ``clk`` insertion (ps)  ``clk`` to           ``req_valid`` setup and     Shortest ``clk``
                                ``sres_valid`` (ps)  hold at the pin (ps)        period (ps)
======  ======================  ===================  ==========================  =====================
SS      246.1 to 280.7          415.6 to 434.0       53.2 and 195.6              707.3
TT      186.1 to 214.2          302.9 to 314.9       30.3 and 153.4              622.5
FF      151.1 to 177.2          238.8 to 247.6       18.8 and 129.1              576.7
======  ======================  ===================  ==========================  =====================

The table was read from the models of the ECO database of handoff-1, which differs from the release by one held
cell's site. The release models give the same shortest periods to 0.01 ps; the other figures were not read again.

The inputs' hold was signed off with a ``BUFx4_ASAP7_75t_R`` driving each input. With no driver it reads 1.9 ps short
at FF, so an output of the compute unit must not reach the block faster than through such a buffer. The model's area
is that of the cells and macros (29,204 um2), and the outline is the abstract's.

Every port of the block is registered at its edge, and the memory-test select changes only paths inside it, so the
``mbist`` models have the same arcs and values as the ``func`` ones and differ only in their library name. The
``shift`` models time every port against the 10 ns shift clock and add a hold arc on ``rst_n``, which the other
modes exclude by a false path. The scan inputs and outputs have arcs in every mode. ``scan_en`` has arcs in the
``shift`` models only, a setup and a hold arc to ``clk`` and to ``hclk``, because it reaches the scan flops and clock
gates of both clocks. The ``func`` and ``mbist`` modes hold it at 0. In ``shift`` its change between shift and
capture is timed against the shift clock with the budget of the other scan ports (2 ns), so the GPU's test control
must drive ``scan_en`` from that clock. At the smallest slews, the ECO database's ``shift`` models of run scan-en-1
ask at the ``scan_en`` pin for 1,304 ps of setup and 223 ps of hold against ``clk`` at SS, and 807 and 134 ps at FF.

Kit-update ECO
--------------

The release database is the frozen routed layout with the foundry's kit update absorbed by an ECO. The update is a
script, so the updated kit is rebuilt from the installed one wherever the views are used, and the ECO is a script on
the frozen database, so the frozen RTL, constraints and flow stay as they are. These make targets build it:

====================  ===============================================================================================
Target                Result
====================  ===============================================================================================
``kit-update``        ``build/kit_update/asap7``: a copy of the installed ASAP7 platform with the update applied by
                      ``scripts/kit_update.py``, then read back against the installed kit by
                      ``scripts/kit_update_check.py`` (``make kit-update-selftest`` shows the check refusing a damaged
                      copy)
``eco``               ``build/eco/``: ``flow/eco.tcl`` run on the frozen ``build/route/jacksmelt_cfu.odb``, and its
                      timing in every mode at SS and FF on the updated kit
``eco-ir``            static drop of the ECO database at TT, as ``make ir`` does it for the frozen one
``eco-gds``           merged GDS of the ECO database
``check-eco``         changed, banned and moved instances against the frozen layout (``scripts/eco_changes.py``)
``check-eco-all``     ``check-eco``, the SLVT share, the scan shift through the ECO netlist and the layout gate on the
                      updated kit
``signoff-eco``       all of the above and the ECO database's whole sign-off run
``eco-source``        a copy of the RTL and testbench with the patches in ``eco/`` applied (the kit update has none)
====================  ===============================================================================================

The ECO takes whatever frozen database ``build/route`` holds, and builds it only when it is missing. It first reads
the frozen layout with its own parasitics, then extracts it again with the updated rules. Banned instances are swapped
to the smallest legal cell of the same function and Vt. Setup is repaired by sizing and Vt first and by buffers only
where that falls short. Slew and capacitance limits follow, on the scan-enable tree too, whose constant value would
otherwise hide it from the repair, and hold is repaired only where it fails. Sizing shifts a wider cell's neighbours
in its row, so each cell that kept its master goes back to its frozen site first. Every such cell is then locked while
the new and resized ones are legalized, every net of a changed cell loses its wires, and the global and detailed
routers route those nets again before the fill is renewed. Macros, pins and unchanged cells never move.

Sign-off of the ECO database is ``signoff run signoff/jacksmelt_cfu_eco.toml``. It reads the updated kit's Liberty and
extraction rules, holds the same locked limits, and freezes ports, pins, outline, placement, clock tree and logic
against the frozen DEF, with the changed share as a goal. The changed share, the banned count and the timing of the
release database are in the run record eco-2, and its whole sign-off run is signoff-7. No sign-off figure counts
cells by name, so the banned count rests on ``make check-eco``, whose planted fault shows it failing.

Scan
----

The scan ports carry one chain each, with no chain mixing ``clk`` and ``hclk`` flops: chains of about 500 flops need
42 core chains and one fabric chain, 43 in all. ``scan_en`` high opens every clock gate. The chain order is set by the
flow after the clock tree, in the order of the clock leaves, and is recorded with the netlist (``scan_chains.txt``,
which the hand-off views carry). Position 0 is the flop behind ``scan_in``. Each scan flop passes its inverted output
(``QN``) to the next, so a bit is inverted once at every position along a chain.
