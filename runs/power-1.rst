power-1: clock gates on the held registers, and closing the gated layout
========================================================================

Power-0 put 6.3 mW of release 1.1's 27.6 mW of standard-cell power in the 368 clock tree buffers that run at the full
rate, and 3.8 mW in the 2,156 flops on ``clk`` that no gate covered, although their values hold on 98.7% of edges. Run
power-1 is the RTL change that gates those registers and the flow changes that brought the gated design back to
release 1.1's sign-off margins. Its layout (trial G6, commit ``b6b354b``, and G8 at ``cd4471f`` with a slew repair added) measures 20.957 mW of standard-cell power at
TT on the workload, 24.1% below release 1.1's 27.604 mW and under the target of 24.84 mW. Sign-off's slack check reads
setup +30.2 ps at SS and hold +10.9 ps at FF in every mode. The kit-update ECO on it (``make eco``) changed 46
instances (0.05% by ``make check-eco``) with no banned instance and no macro or pin moved, and measures 21.304 mW,
23.8% below release 1.1's 27.959 mW and under 25.16 mW, with setup +15.1 ps and hold +11.0 ps and a static drop of
2.81% on VSS by the ECO stage's own analysis. These are sign-off's power and slack checks alone. Signoff-14 was
the first whole frozen run of G6; the whole runs of release 1.2 (G8's flow) are signoff-15 and signoff-16.

What was changed
----------------

The RTL gates 1,881 of the 2,156 ungated flops with 32 new clock gates, each enabled whenever any flop behind it may
change, a synchronous reset or clear included:

.. list-table::
   :header-rows: 1

   * - Registers
     - Flops
     - Gates
     - Enabled on the workload
   * - Reissue queue: pending counts and flags, eight groups of eight waves
     - 512
     - 8
     - 3.9% to 4.8%
   * - Tag array: valid bits, and replacement state in eight groups of eight sets
     - 448
     - 9
     - 4% to 6%
   * - Miss unit: slot lines (a gate a slot), last line, miss address and request registers
     - 262
     - 6
     - 0.3% to 6%
   * - Divergent engine: retry entries, the send, tag-cycle and data-cycle line registers, the miss register, the
       oldest load's lanes and the result fields
     - about 560
     - 6
     - 2% to 23%
   * - Uniform pipeline: the order-repeat flags and the verdict's lane matches
     - 102
     - 2
     - 0.8% and 13%
   * - Predictor: one table gate ahead of the 512 entry and leader gates
     - 
     - 1
     - 13%

The walk state and the tag array's T-cycle set and tag were gated in the first trials and are on the free clock again
(commit ``c497644``): behind their gates they launched 40 to 60 ps late into ungated registers on the tightest paths,
and the walk gate's enable ran through the walk decision. ``make bench``, ``make xcheck`` and ``make equiv`` pass on the
final RTL, and every bench figure is release 1.1's.

The flow gained two things (commits ``0c29318`` and ``b6b354b``):

* Setup repair after the tree and on the global routes keeps 10 ps in hand (``setup_margin``).
* After detailed routing the layout is extracted, and ends under 25 ps of setup at SS or 6 ps of hold are repaired
  once more as an ECO, by sizing, threshold swaps and buffers with every unchanged cell held in place, and the
  changed nets are routed again (``flow/route_repair.tcl``). The global routes had read some clock branches 18 ps
  off the extracted wires, so scan inputs that met 12 ps of hold there missed by 6 ps at FF once extracted.
* The flow's constraints time the reset synchronizer's removal from ``rst_n`` as the ``shift`` mode does. Nothing
  repaired it before, and the gated tree took it to -15.8 ps at FF in ``shift`` (G5).

Trials
------

Each trial ran the flow from synthesis to GDS at eight threads (G1 at four) and, where a figure is given, sign-off's
power and slack checks (``signoff run ... --only power,slack``) on its routed database. Areas are the routed standard
cells and taps, against release 1.1's 16,005.4 um2.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Standard-cell power
     - Setup SS / hold FF
     - Routed area
     - Verdict
   * - P1
     - release 1.1's RTL, hold repair with BUFx2 only (less internal energy per ps than BUFx4)
     - not run
     - +7.2 ps on the global routes
     - 16,122.5 um2, 3,951 more hold buffers
     - dropped: area
   * - G1
     - every group gated (34 gates), flow of release 1.1
     - 20.165 mW
     - +3.5 ps / -5.5 ps (scan input behind another gate's branch)
     - 15,967.3 um2
     - misses both margins
   * - G2
     - G1 with the replacement-state fix, and the repair on the extracted routes (22 ps, 6 ps)
     - not run
     - -3.1 ps on the flow's extraction (a gate's enable from the tag macro, the walk state)
     - not taken
     - misses setup
   * - G3
     - G2 with 20 ps of setup margin after the tree and on the global routes
     - not run
     - +20.2 ps on the flow's extraction
     - 16,432.6 um2
     - dropped: area
   * - G4
     - walk state and T-cycle set and tag ungated again, no setup margin
     - not run
     - +20.5 ps on the flow's extraction
     - 16,022.2 um2
     - dropped: area
   * - G5
     - G4 with 10 ps of setup margin
     - 21.301 mW
     - +19.1 ps (tag macro to bank address) / +11.5 ps; ``shift`` removal -15.8 ps
     - 15,972.8 um2
     - misses setup and removal
   * - G6
     - G5 with reset removal in the flow's constraints, post-route setup aim 25 ps
     - 20.957 mW
     - +30.2 ps / +10.9 ps; ``shift`` removal +29.4 ps
     - 15,919.6 um2
     - kept
   * - G8
     - G6 with slew repaired in the post-route repair (commit ``cd4471f``)
     - 20.957 mW; ECO 21.303 mW
     - +29.5 / +10.9 ps; ECO +16.5 / +11.0 ps; electrical check passes on both
     - 15,921.0 um2; ECO 11 instances changed
     - candidate
   * - G7
     - G6 with the replacement state back on the free clock (593 gates)
     - not run
     - +14.3 ps on the flow's extraction
     - 16,353.2 um2, placed at 58.10%
     - dropped: area and placed utilization

Signoff-14, the first whole frozen run of G6's flow, failed sign-off's electrical check on one flop data pin
(``u_pipe.a_offset_n[641]``, 327 ps against 320 ps) on a net that the post-route repair had changed and routed
again. G8 repairs slew and capacitance in that repair as well, with a fifth in hand and ``scan_en`` free, which
resized 22 cells. Its layout places exactly as G6 (56.81%), and sign-off's electrical, slack and power checks pass on
it and on its ECO. G6 places at 56.81% (84,246 cells, 14,165 um2), under the pending row's 57.05%. G7 shows how far one placement lies
from the next: taking 192 flops and eight gates out of the gated set moved placement's repair from +0.7% to +1.8% of
the cell area and the placed utilization from 56.81% to 58.10%. The repair on the extracted routes
changed 5,744 cells of G6 and routed 13,551 nets again, with no router violation.

Before and after
----------------

Sign-off's groups and the breakdown's classes (``make power-breakdown``) on release 1.1's frozen database
(signoff-11) and G6, in mW:

.. code-block:: text

   group or class                 release 1.1       G6
   clock (sign-off group)               8.000     3.930
   sequential (sign-off group)          8.922     6.049
   combinational (sign-off group)      10.683    10.978
   clock tree buffers                   7.646     3.698    (1,318 and 895 buffers)
     at full rate                       6.303     2.261    (368 and 114 buffers)
   clock gates                          0.354     0.232
   flops                                8.922     6.049
     ungated                            3.811     0.595    (2,204 and 323 flops, 48 on hclk)
   hold buffers                         2.394     2.622    (15,270 and 14,779)
     on input ports                     1.834     2.162
   setup repair                         3.535     3.425
   port buffers                         2.031     2.089
   logic                                2.607     2.738
   standard cells                      27.604    20.957

The full-rate tree fell from 368 buffers to 114, and its power by 4.0 mW, since the predictor's 512 gates and the
ungated flops left it. The flops gave 2.9 mW. Hold buffers on the input ports rose by 0.33 mW: the gated flops' clock
arrives later than the registers' mean, against which the input ports' hold budgets count, so the busy ``req_offset``
and ``fill_data`` paths carry longer chains.

Not run, and open
-----------------

* The whole sign-off runs of G8's frozen and ECO databases with ``--record`` followed as signoff-15 and signoff-16,
  with ``make check``, ``make check-eco-all``, ``make check-power`` and the hand-off views (handoff-4). The first ECO
  of signoff-16's clone moved one resized cell, which sign-off's frozen check failed; the ECO stage was mended first
  (signoff-15's record), so the ECO database of release 1.2 changes 12 instances, not G8's 11.
* Sign-off's coverage and mutant checks (``--only coverage,mutants``) pass on G6's RTL, but two more mutants survive
  than in release 1.1: 27 of 30 drawn over all modules are caught (28 in release 1.1) and 17 of 20 in control logic
  (18). Both new survivors sit in the replacement state of one group of eight sets, ``g_plru[4]``: a tree bit's write
  stuck at 0 (``rtl/tag_array.sv`` line 284) and the group's reset condition inverted (line 281). The grouped form gives each
  group its own copy of the update, so a drawn mutant changes the victim in 8 of the 64 sets, which the locked bench
  rarely reaches, where release 1.1's single update changed it in all of them. The bench is locked and takes no new
  test, so both stay open. G7 took the grouping back out and left release 1.1's four survivors, but it is not kept:
  the design is not changed to remove a mutant, and G7 failed area. Coverage is 99.1% of lines and 98.6% of branches
  (release 1.1: 99.1% and 98.8%), with one new uncovered branch, a fill's read slot that finds its line already
  present, which the bench never makes.
* The gated flops' data pins still follow busy buses: the miss unit's 2,048 line-buffer flops take 0.83 mW while
  clocked on under 2.4% of cycles.
