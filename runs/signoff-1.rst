signoff-1: the first whole sign-off run
=======================================

``signoff run signoff/jacksmelt_cfu.toml --record -j 4``, in every mode (``func``, ``mbist``, ``shift``) at SS, TT and
FF, with the configuration of commit ``0c4c75b`` on the layout of run route-3 (flow ``ed5398b``, frozen RTL
``96e8c79``): the routed, filled DEF and the merged GDS at full size. The block is one flat level, so the timing below
is flat timing. It was stopped after 2 hours 35 minutes, while the timing audit of the shift mode at SS was still
running, so that the work could land; the checks after it had not reported, and ``runs/signoff.csv`` was not written.

Report lines
------------

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 89 s
   PASS  size         2 of 2 items passed, 89 s
   FAIL  structure    4 of 6 items passed, 107 s
           fail constant_output: 15 constant outputs not listed under [[allow]] what = "constant_output": hrdata[17], hrdata[18], hrdata[19], hrdata[2...
           fail unread_input: 34 unread inputs not listed under [[allow]] what = "unread_input": haddr[0], haddr[1], htrans[0], hwdata[10], hwdata[11]...
   PASS  design       14 of 14 items passed, 118 s
   PASS  grid         7 of 7 items passed, 129 s
   ERROR rtl          0 of 1 items passed, 320 s
           error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2; read_verilog: yosys exited with 1: rtl/sram_64x256.sv:...
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 38 more
   PASS  crossings    8 of 8 items passed, 350 s
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  lvs          7 of 7 items passed, 595 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_64x256, fakeram7_64x28, fakeram_256x64
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  equiv        6 of 6 items passed, 1096 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 38 more
   PASS  power        4 of 4 items passed, 2313 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: the power of fakeram_256x64, fakeram7_64x28, fakeram7_64x256 is only what Liberty and power.macro_mw state, if anything, so power and...
   PASS  coverage     3 of 3 items passed, 2488 s
           note: 3 points in constant functions, or in code that constants switch off, are not counted
   PASS  macros       15 of 15 items passed, 2683 s
   PASS  bench        16 of 16 items passed, 2708 s
   PASS  ir           2 of 2 items passed, 2709 s
           note: static, with ideal supplies: VDD at the 126 points of power.sources; VSS at the 168 points of power.sources
   PASS  parasitics   3 of 3 items passed, 2755 s
   FAIL  electrical   15 of 19 items passed, 2756 s
           fail slew/func/SS: 1 pins over; worst load_slew56216/A 0.3221 ns (at most 0.32)
           fail slew/mbist/SS: 1 pins over; worst load_slew56216/A 0.3221 ns (at most 0.32)
           fail slew/shift/SS: 1 pins over; worst load_slew56216/A 0.3221 ns (at most 0.32)
           fail port_buffers: 42 ports meet logic with no buffer or pad between: fill_id[0], fill_id[1], fill_valid, haddr[10], haddr[11] and 37 more
           note: neither Liberty nor the SDC limits fanout
   FAIL  slack        64 of 66 items passed, 2766 s
           fail setup/func/SS: -0.039126 ns (at least 0), u_engine.u_walk.not_walked[20]$_SDFF_PP0_/QN to u_engine.u_walk.g_line[11].line_bits[11]$_DF...
           fail setup/mbist/SS: -0.039126 ns (at least 0), u_engine.u_walk.not_walked[20]$_SDFF_PP0_/QN to u_engine.u_walk.g_line[11].line_bits[11]$_D...
           note: paths that touch fakeram7_64x256, fakeram7_64x28, fakeram_256x64 are estimates: the timing views are typical only
           note: the worst paths are in /var/cache/jacksmelt/build/so_full/timing/MODE/CORNER/setup.rpt and hold.rpt
   PASS  corners      14 of 14 items passed, 2766 s
           note: one set of RC rules serves the slow and the fast corner
   PASS  routing      6 of 6 items passed, 2803 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  gatesim      24 of 24 items passed, 6035 s
   PASS  drc          3 of 3 items passed, 6396 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_64x256, fakeram7_64x28, fakeram_256x64
           note: the deck ran on 84 of the die's 416 windows; --seed draws others
           note: 68647 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 6569 s

What failed, and what follows
-----------------------------

* ``slack``: setup at SS misses by 39.1 ps in ``func`` and ``mbist`` (922 of 43,913 endpoints, -14.3 ns in all). The
  worst path runs from the walk block's ``not_walked`` into a line register through its data enable. Hold passes at
  SS, TT and FF in every mode, and shift and ``hclk`` paths have over 450 ps to spare. The flow's own figure on the
  same layout was -47.8 ps, and route-4's flow reads -33.8 ps. Next: shorten the walk's load decision, or move the
  line registers' load to the clock after the pick, in the RTL with this report as its reason.
* ``electrical``: one pin over the slew limit at SS in every mode (``load_slew56216/A``, 0.3221 ns against 0.32), and
  42 ports that meet logic with no buffer. Route-4 mends the second in the flow; the first needs a slew margin in the
  repair after global routing.
* ``structure``: 15 constant outputs (``hrdata`` 31:17) and 34 unread inputs (``haddr`` 1:0, ``htrans[0]``, ``hwdata``
  31:1) that the register map leaves unused. They are now listed under ``[[allow]]`` with that reason, and
  ``--only structure`` passes on the same netlist.
* ``rtl``: the command's reader leaves the engine's head buffer, whose four entries are written on four gated clocks,
  as an unmapped memory cell, and its second reader stops on a package import in a module header. Listed with a
  ``tool:`` reason. The equivalence proof of the routed netlist against the RTL passed on this layout and stands in.
  The mutants check notes the same memory cell: its proofs of survivors did not run.
* Not judged, since the run was stopped: ``clocks``, ``sdc``, ``constrained``, ``exceptions``, ``goals``, ``faults``,
  ``levels`` and ``record``. The bench figures that the goals read are those of the ``bench`` check above
  (uniform loads per clock 1.000, divergent clocks per line 1.000, uniform hit 5 clocks, verdict 5 clocks).

The own checks on the same layout: the scan shift simulation passed through all 43 chains (``SCAN PASS 43 chains,
longest 495, 355811 checks``), the proof of the routed netlist against the RTL passed (``Verdict: EQUIVALENT``), the
layout gate passed with the two setup rows open, SLVT is 15.7%, and the clock report and the routed utilization fail
against their limits (37.5 ps of skew at SS, 64.9%), as route-3 records.
