scan-en-1: scan_en timed in the shift mode
==========================================

Every mode held ``scan_en`` by case analysis: ``func`` and ``mbist`` at 0, ``shift`` at 1, and the flow's
constraints at 0. So the path from ``scan_en`` to the SE pins of the scan flops and clock gates was in no analysis,
and its change between shift and capture was timed nowhere. The hand-off models of release 1.1 (handoff-3) gave the
``scan_en`` pin a capacitance and no timing group in every mode.

The ``shift`` mode leaves ``scan_en`` free since commit ``a7abdba``. The port constraints already gave it the
budget of the other scan ports in that mode (input delay 0 ps minimum and 2,000 ps maximum on ``clk`` at 10 ns), so
nothing else was added. The ``func`` and ``mbist`` modes keep it at 0, which is how the tester holds it there. The
kit's scan flop (``SDFH*``) has a setup and hold check on D, SI and SE that holds for every value of the other two,
and so does the clock gate's ENA, so the shift mode timed the functional D paths and the gates' enables before, and
only the SE pins are new.

We judged it on copies of release 1.1's two databases (the frozen one of signoff-11 and the ECO one of signoff-12)
with ``signoff run signoff/jacksmelt_cfu.toml --only slack -j 4`` and the same for ``signoff/jacksmelt_cfu_eco.toml``,
each into its own output folder. Both passed, 66 of 66 items, in 1,141 and 1,080 s. Lines from sign-off's endpoint
list in the frozen run (``timing/shift/SS`` and ``FF``, slack in ns):

.. code-block:: text

   slack  max  setup  0  6.383581  u_engine.oldest_left[18]$_SDFF_PP0_/SE  scan_en
   slack  min  hold   0  0.024440  u_pipe.p_base[25]$_DFF_P_/SE            scan_en

Results
-------

Worst slack from ``scan_en`` in the shift mode, by sign-off, setup at SS and hold at FF (ps). Before the change
no endpoint of sign-off's list started at ``scan_en``:

=====================================  ==============  =========  =========  =========  =========
Endpoints                              Count           Frozen     Frozen     ECO        ECO
                                                       setup SS   hold FF    setup SS   hold FF
=====================================  ==============  =========  =========  =========  =========
scan flops' SE, before                 0               untimed    untimed    untimed    untimed
scan flops' SE, after                  20,835          +6,383.6   +24.4      +6,358.4   +25.8
clock gates' SE, before                0               untimed    untimed    untimed    untimed
clock gates' SE, after                 569             +6,389.1   +143.6     +6,361.8   +148.4
=====================================  ==============  =========  =========  =========  =========

The rest of the shift mode is as it was. Setup endpoints went from 45,685 to 67,089 and hold endpoints from 45,666
to 67,070, exactly the 21,404 SE pins more. The clock reaches the same 20,839 register clock pins (20,791 on ``clk``,
48 on ``hclk``), so the clock gates still pass the clock to every scan flop. Sign-off's worst shift slacks did not
move: setup +492.3 ps at SS and hold +4.9 ps at FF on the frozen database, +486.7 and +3.6 ps on the ECO one.
The worst hold from ``scan_en`` at SS is +45.2 ps (frozen) and +46.2 ps (ECO). Sign-off lists no separate
clock-gating item in any mode, since the gates' checks are the cells' own setup and hold checks, which the clock
gate rows above cover for SE.

The flow repairs hold with ``scan_en`` at 0, so it never saw this path, and it needs no repair: the worst hold is
+24.4 ps at FF after the 8 ps hold uncertainty and the 5% derates. In an OpenSTA session on the flow's own SPEF,
which read +25.0 ps there, its endpoint ``u_pipe.p_base[25]`` is clocked 37 ps after the mean arrival that the port
delay counts from and is reached 56 ps after the port. The flow's constraints are unchanged.

Timing models
-------------

``make handoff check-handoff THREADS=4`` on the same databases (with ``-o`` for the routed, ECO and kit-update
outputs, so that the layout was not rebuilt) wrote the shift models with a setup and a hold arc on ``scan_en``
against ``clk`` and against ``hclk``, since it also enables the fabric chain. The ``func`` and ``mbist`` models have
none. The hand-off check now asks for exactly these arcs. It refused the shift models of release 1.1 at SS, TT and
FF:

.. code-block:: text

   FAIL Liberty shift SS: 3078 ports with the arcs of their clock, the rest with none; 1 differ, such as scan_en
   (without clk hold_rising, clk setup_rising, hclk hold_rising, hclk setup_rising)

The new models' ``scan_en`` arcs at the smallest input and clock slew, the worse of rise and fall (ps):

======  ============================  ============================
Corner  Frozen, ``clk`` setup / hold  ECO, ``clk`` setup / hold
======  ============================  ============================
SS      1,284.3 / 217.3               1,304.0 / 223.1
TT      954.1 / 163.2                 968.3 / 167.3
FF      794.3 / 130.4                 807.0 / 133.7
======  ============================  ============================

The views and their check took 22 minutes at commit ``aab9291`` and ended with ``check-handoff: pass``: 0 failed
view items on either database, both logic netlists proved equal to the RTL, and the stand-alone constraints within
0.0018 ps of the signed-off ones. The shift mode's comparison now covers the SE pins too:

.. code-block:: text

   ok frozen shift SS: 26341 setup and 26341 hold endpoints, largest difference 0.0009 ps
   ok frozen shift FF: 26341 setup and 26341 hold endpoints, largest difference 0.0009 ps
   ok eco shift SS: 26341 setup and 26341 hold endpoints, largest difference 0.0018 ps
   ok eco shift FF: 26341 setup and 26341 hold endpoints, largest difference 0.0009 ps

``make check-handoff-selftest`` passed, and its model fault, the FF shift model without the arcs of ``scan_in[5]``
and ``scan_en``, was refused for both pins.

Not run
-------

The whole sign-off runs were not run. The checks other than ``slack`` (among them ``constrained``, ``sdc``,
``exceptions`` and ``record``) were not run on this change. The shift mode has one case analysis fewer, so sign-off
will count 12 exceptions where ``runs/signoff.csv`` records 13, and the next whole run should be made with
``--record``. Release 1.1 and its views (handoff-3) are unchanged; the views above were built in a scratch copy of
its build folder.
