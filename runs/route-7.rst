route-7: the clock tree of clock-1 and the hold repair of hold-1 together
========================================================================

Route-7 is the layout of the flow with both changes of runs clock-1 and hold-1: the clk tree is built on the kit's
extraction rules, and hold repair keeps 12 ps in hand on the global routes with BUFx2 and BUFx4 only. It was built
from the floorplan on at eight threads (``make gds``), with the RTL and synthesis of route-6. The placement DEF equals
route-6's byte for byte, since the settings change nothing before the tree.

First try: hold missed at FF
----------------------------

With the two changes merged as they stood, the routed design missed hold at FF by 1.2 ps (flow figure). The worst
end was the first flop of scan chain 21, which had no hold buffer at all:

.. code-block:: text

   Startpoint: scan_in[21] (input port clocked by clk)
   Endpoint: u_tags.kept_tag[1][0]$_DFF_P_
   Corner: FF
    163.42  163.42   clock network delay (propagated)
     25.71  198.03 v input20588/Y (BUFx4_ASAP7_75t_L)
    187.35  187.35   clock network delay (propagated)
             -1.20   slack (VIOLATED)

Run clock-1 had found that the repair on the global routes, which estimates every net on the platform's layer
values, reads the new tree's branches 13 to 56 ps later than extraction, branch by branch. With 12 ps of margin in
place of 20, that error is larger than the margin, so ends that the repair saw as met came out short. The repair
on the global routes now estimates on the extraction rules too, as the tree stage does (``flow/route.tcl``), so that
the clock it repairs against is the one that extraction reads. The global route then read setup at SS 36.7 ps short
before repair, against 77.2 ps on the layer values, which is much nearer what routing gives.

A second trial kept the layer values and raised the margin to 14 ps instead. It met hold with less room and more
cells, so it was not kept.

.. list-table:: Flow figures after routing (extracted, ``build/route/timing_*.rpt``)
   :header-rows: 1

   * - Run
     - Setup SS
     - Hold SS
     - Hold FF
     - Routed cells
     - Hold buffers
   * - route-6
     - +14.7 ps
     - +31.3 ps
     - +9.7 ps
     - 124,109
     - 32,913
   * - first try (layer values, 12 ps)
     - +19.8 ps
     - +7.1 ps
     - -1.2 ps
     - not counted
     - not counted
   * - trial (layer values, 14 ps)
     - +21.0 ps
     - +12.9 ps
     - +5.9 ps
     - not counted
     - not counted
   * - extraction rules, 12 ps
     - +19.6 ps
     - +22.9 ps
     - +7.2 ps
     - 103,700
     - 13,131
   * - route-7 (the same, slew repaired with a fifth in hand and on the scan enable)
     - +22.3 ps
     - +19.7 ps
     - +7.7 ps
     - 103,715
     - 13,148

Slew of the scan enable
-----------------------

Sign-off's slack check passed on that build (setup +21.9 ps at SS, hold +7.0 ps at FF), but its electrical check
found 30 pins over the 0.32 ns slew limit at SS in every mode, most of them scan enable pins of the clock gates and
flops on one net:

.. code-block:: text

   fail slew/func/SS: 30 pins over; worst u_engine.g_buffer[2].u_buffer_gate.u_icg/SE 0.3704 ns (at most 0.32)

The flow's constraints hold ``scan_en`` at 0, so the timer gives its tree no slew at all, and setup repair, which
sizes every cell for slack and area before detailed routing, had taken the driver of that net (``rebuffer372``, 25
loads, 48 fF) down to a BUFx2. Route-6 had passed with 0.6 ps to spare. The repair on the global routes now runs
repair_design once more after hold repair with ``scan_en`` free, and both slew repairs keep a fifth of the limit in
hand, since extraction also read one 100 um net (``_029328_``, an INVx4 with three loads) at 341 ps where the global
routes had kept it inside the limit. With only the scan enable's repair, that net stayed at 341 ps in the flow's own
report, and with both, the flow's worst slew is 293 ps.

Route-7
-------

Global route and detailed routing left no overflow and no router violations. The clk tree has 1,261 buffers
(972 on route-6). ``make check`` passes every own check on route-7:

.. code-block:: text

   check-utilization  pass  utilization: pass, 57.5% (88843 cells, 14343 um2, beside 13750 um2 of macros in 38685 um2 of core), target 56% within 2 points
   check-slvt         pass  check_slvt: pass, SLVT 17.7% of 100952 standard cells (limit 35%); LVT 83083, RVT 0, SLVT 17869
   check-floorplan    pass  floorplan check: 0 failed
   scan-sim           pass  SCAN PASS 43 chains, longest 495, 355826 checks
   xcheck             pass  XCHECK PASS
   clock-report       pass  6 of 6 clock skews (clock and corner) within their limits
   check-layout       pass  layout check: pass, 0 failed

The clk tree spreads over 20.2 ps at SS, 17.9 ps at TT and 18.0 ps at FF, against 35.7 ps. Standard cells fill
63.7% (15,893 um2) of the core beside the macros after routing, against 70.2% on route-6. The placed figure, which is the
specification's, stays at 57.5%.

The flow reads setup +22.3 ps at SS and hold +7.7 ps at FF (+19.7 ps at SS) after extraction, with 103,715 standard
cells routed, 13,148 of them hold buffers (32,913 on route-6). The proof of the routed netlist against the RTL is
EQUIVALENT (``make equiv EQ_NETLIST=build/route/jacksmelt_cfu_logic.v``). Sign-off's slack and electrical checks,
run alone, pass in every mode and corner: setup +25.9 ps at SS and hold +6.6 ps at FF (run signoff-5).

Not run on route-7: the whole sign-off run (the whole run of this session, signoff-4, was made on route-6), and the
kit-update ECO, which was built and run on route-6 (run eco-1) and is still to be run on route-7.
