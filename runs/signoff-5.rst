signoff-5: sign-off's slack and electrical checks on route-7
===========================================================

``signoff run signoff/jacksmelt_cfu.toml --only slack,electrical -j 6``, in every mode at SS, TT and FF, on the layout
of run route-7 (flow of commit ``a21033b``; the run was made in a build of the same inputs whose DEF equals the
committed flow's byte for byte). Both checks pass:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 1166 s
           note: neither Liberty nor the SDC limits fanout
   PASS  slack        66 of 66 items passed, 1170 s
           note: paths that touch fakeram7_64x256, fakeram7_64x28, fakeram_256x64 are estimates: the timing views are typical only
   figures: period_ns=0.714 setup_slack_ns=0.025858 hold_slack_ns=0.006574
   SIGNOFF PARTIAL jacksmelt_cfu (not signed off): 2 passed

Setup is +25.9 ps at SS and hold +6.6 ps at FF, against +22.6 ps and +4.4 ps on route-6 (signoff-4). The first
build of route-7 had passed slack (+21.9 ps, +7.0 ps) and failed electrical on 30 pins of the scan enable's tree
(runs/route-7.rst).

Not run here: every other check, the timing audit among them. A whole run on route-7 is still to be made.
