signoff-2: a whole sign-off run to its end
==========================================

``signoff run signoff/jacksmelt_cfu.toml --record -j 6``, in every mode (``func``, ``mbist``, ``shift``) at SS, TT and
FF, with the configuration of commit ``ccc5564`` on the layout of run route-5 (flow ``98e9b40``, frozen RTL
``96e8c79``): the routed, filled DEF and the merged GDS at full size, with a buffer on every port. The run took
2 hours 40 minutes and ended with ``SIGNOFF FAIL``. The block is one flat level, so its timing is flat timing.
``runs/signoff.csv`` holds the 21 figures that it recorded.

Report lines
------------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    4 of 4 items passed, 101 s
   PASS  size         2 of 2 items passed, 106 s
   PASS  design       14 of 14 items passed, 106 s
   PASS  structure    7 of 7 items passed, 127 s
   PASS  grid         7 of 7 items passed, 138 s
   OPEN  rtl          0 of 1 items passed, 310 s
           error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2; read_verilog: ...
   PASS  coverage     3 of 3 items passed, 332 s
   PASS  crossings    8 of 8 items passed, 362 s
   PASS  equiv        6 of 6 items passed, 918 s
   PASS  lvs          7 of 7 items passed, 1042 s
   PASS  bench        16 of 16 items passed, 1646 s
   PASS  macros       15 of 15 items passed, 1659 s
   PASS  power        4 of 4 items passed, 2000 s
   PASS  ir           2 of 2 items passed, 2376 s
   PASS  parasitics   3 of 3 items passed, 2394 s
   FAIL  electrical   19 of 21 items passed, 2396 s
           fail pending/slew/*/SS: nothing fails under the pending row jacksmelt_cfu:electrical:slew/*/SS: remove the row
           fail pending/port_buffers: nothing fails under the pending row jacksmelt_cfu:electrical:port_buffers: remove the row
   OPEN  slack        64 of 66 items passed, 2409 s
           fail setup/func/SS: -0.026458 ns (at least 0), u_engine.u_walk.not_walked[0]$_SDFF_PP0_/QN to
                u_engine.u_walk.g_line[2].line_bits[6]$_DFFE_PP_/D; 900 of 43913 endpoints miss, by 10.27 ns in all
           fail setup/mbist/SS: -0.026458 ns (at least 0), the same path; 900 of 44034 endpoints miss
   PASS  corners      14 of 14 items passed, 2409 s
   PASS  routing      6 of 6 items passed, 3849 s
   PASS  gatesim      24 of 24 items passed, 4084 s
   PASS  drc          3 of 3 items passed, 4297 s
           note: the deck ran on 84 of the die's 416 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 4378 s
   ERROR sdc          0 of 1 items passed, 9639 s
           error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out)
   ERROR exceptions   0 of 1 items passed, 9639 s
   ERROR clocks       0 of 1 items passed, 9639 s
   ERROR constrained  0 of 1 items passed, 9639 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   FAIL  faults       6 of 8 items passed, 417 s
           fail reordered_scan_chain: the command exited with 0 and did not print 'SCAN FAIL'
           error slow_clock_leaf: the command fails without the fault [open]
   SIGNOFF FAIL jacksmelt_cfu (not signed off): 21 passed; failed: clocks, electrical, sdc, constrained, exceptions,
   faults; open: rtl, slack

What failed, and what follows
-----------------------------

* ``slack``: setup at SS misses by 26.5 ps in ``func`` and ``mbist`` (900 endpoints, -10.27 ns in all), 12.6 ps less
  than on route-3. The worst paths still run from the walk block's ``not_walked`` into its line registers. Hold is
  met at SS, TT and FF in every mode (worst +1.1 ps). The RTL change of DR-20 removes these paths (run signoff-3).
* ``electrical``: the slew pin and the 42 unbuffered ports of route-3 are gone, so the two pending rows fail as stale.
  They are removed.
* ``sdc``, ``exceptions``, ``clocks``, ``constrained``: the timing audit of ``func`` at SS ran for an hour and was
  stopped by the command's time-out, so these four checks were not judged. Its log shows nothing but warnings that
  ``clk`` (714 ps) and ``hclk`` (2.5 ns) have no common period. The configuration now sets ``patience = 6``, which
  allows two hours.
* ``faults``: the planted reordered scan chain was not caught. The project has grown past 3 GB with its build
  folder, so the command's copy lacked the routed database, and ``make scan-sim`` routed the design again and wrote
  a clean netlist over the planted one. The fault's command now holds the chain list as well as the netlist with
  ``-o``, and a copy with only those two files fails as it should (``SCAN FAIL``). The slow clock leaf stays open as
  listed, since the clean layout already fails the project's skew limit.
* ``rtl``: the command's reader could not map the head buffer's arrays. The RTL change that declares each entry's
  registers in its own scope lets the check pass (run signoff-3).

Not judged by this run: the four timing-audit checks above, and the reordered scan chain fault on this layout.
