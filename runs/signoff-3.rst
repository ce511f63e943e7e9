signoff-3: slack, electrical and RTL on route-6
===============================================

``signoff run signoff/jacksmelt_cfu.toml --only slack,electrical,rtl,clocks -j 3`` on the layout of run route-6:
the flow of ``98e9b40`` on the RTL with the walk block's two line banks (DR-20) and the head buffer's per-entry
registers. That layout was built in a scratch build folder from the RTL and flow of this commit, with the
configuration and pending rows of ``ccc5564``, and the main build of this commit reproduces its DEF and netlist byte for byte. The run was stopped after three of its four checks had reported,
since the ``clocks`` check waits for the timing audit, which takes over an hour a mode. It is no sign-off.

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 654 s
           note: not a full proof: 1 of 65930 compare points rest on 20000 random cycles (u_engine.send_mask[31])
   FAIL  electrical   19 of 21 items passed, 1754 s
           fail pending/slew/*/SS: nothing fails under the pending row jacksmelt_cfu:electrical:slew/*/SS: remove the row
           fail pending/port_buffers: nothing fails under the pending row jacksmelt_cfu:electrical:port_buffers: remove the row
   FAIL  slack        66 of 68 items passed, 1760 s
           fail pending/setup/func/SS: nothing fails under the pending row jacksmelt_cfu:slack:setup/func/SS: remove the row
           fail pending/setup/mbist/SS: nothing fails under the pending row jacksmelt_cfu:slack:setup/mbist/SS: remove the row

Every slack and electrical item passes, and the only failures are pending rows that no longer fail. Those rows are
removed, together with the RTL check's row. The worst slacks in the command's path reports:

.. list-table:: Worst slack per mode and corner on route-6 (ps)
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - ``func``, ``mbist``
     - +22.6
     - +116.9
     - +161.1
     - +25.5
     - +11.0
     - +4.4
   * - ``shift``
     - +507.5
     - +565.7
     - +598.0
     - +25.5
     - +11.0
     - +4.4

Not judged on route-6: every other check, and ``clocks``, ``sdc``, ``constrained`` and ``exceptions`` on any layout so
far. The flow's own figures on the same layout are setup +14.7 ps at SS and hold +9.7 ps at FF, with 0 overflow and
0 router violations. The project's own checks pass the SLVT share (15.7%), the scan shift (43 chains), the four-state
reset and the layout gate, and fail the routed utilization (70.2%, 57.5% after placement) and the clock skew at SS
(37.7 ps against 35.7 ps). The proof of the routed netlist against this RTL found the two equivalent.
