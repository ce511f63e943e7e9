handoff-2: the hand-off views of release 1.0.1
==============================================

``make -j3 handoff THREADS=8``, then ``make check-handoff check-handoff-selftest check-handoff-sdc-selftest
handoff-top handoff-top-selftest THREADS=8``, at commit ``fa55b7c``, in the clean checkout of signoff-10 after its
``make signoff`` had ended: the databases are those that signoff-10 rebuilt and signed off (route-7 and eco-2). The
views that ``make signoff`` had written at ``6683f17`` were moved aside first, so every view was built afresh. The
views took 6 minutes 28 seconds and the checks 15 minutes 41 seconds. Every check passed.

Views
-----

Each database's folder holds the GDS, the abstract, nine timing models (``func``, ``mbist`` and ``shift`` at SS, TT
and FF), the logic netlist and the one with supplies, SPEF for SS, TT and FF (one extraction), one SDC file a mode
and the scan chain list:

=========================  ====================================  ====================================
View                       Frozen                                ECO (release)
=========================  ====================================  ====================================
GDS                        166.9 MB                              166.9 MB
LEF                        0.50 MB, M9 open over the 124 supply  the same file
                           pin shapes
Liberty, per mode          8.5, 8.5, 8.4 MB at SS, TT, FF        8.5, 8.5, 8.4 MB at SS, TT, FF
SDC                        14.1, 14.1, 9.1 KB (func, mbist,      14.1, 14.1, 9.1 KB
                           shift)
SPEF                       184.3 MB                              189.6 MB
=========================  ====================================  ====================================

The model sessions printed these slacks (setup, hold between registers, hold from the inputs, in ps). Hold from the
inputs reads lower than at sign-off, since the models' constraints give the ports no driver. The ``mbist`` figures
equal the ``func`` ones, since every port is registered at the block's edge:

======  ======  ===========================  ===========================
Corner  Mode    Frozen                       ECO (release)
======  ======  ===========================  ===========================
SS      func    +22.3, +23.7, +2.7           +6.8, +23.3, +2.8
SS      shift   +528.5, +23.7, +2.7          +524.1, +23.3, +2.8
TT      func    +107.6, +14.9, -0.7          +91.5, +15.2, -0.5
TT      shift   +575.3, +14.9, -0.7          +571.6, +15.2, -0.5
FF      func    +151.8, +7.7, -2.1           +137.3, +7.8, -1.9
FF      shift   +603.0, +7.7, -2.1           +599.6, +7.8, -1.9
======  ======  ===========================  ===========================

Checks
------

``make check-handoff`` ended ``check-handoff: pass``. The view check gave ``handoff check, build/handoff/frozen: 0
failed`` and the same for ``eco``, with 110 ``ok`` lines each (43 at handoff-1): the abstract's pins, its open
supply pins and blocked layers, each model's pins and arcs against the DEF and its mode's constraints, the netlists,
the SPEF, the constraints' exceptions and comments, and the scan chain list. Both logic netlists were proved equal to
the RTL (``EQUIVALENT``). The stand-alone constraints against the signed-off ones, each database, mode and corner
timed twice in OpenSTA on the views' netlist and SPEF, compared endpoint by endpoint on the paths from every input
and to every output:

.. code-block:: text

   ok frozen func SS: 4937 setup and 4933 hold endpoints, largest difference 0.0003 ps
   ok frozen func FF: 4937 setup and 4933 hold endpoints, largest difference 0.0005 ps
   ok frozen mbist SS: 4937 setup and 4933 hold endpoints, largest difference 0.0003 ps
   ok frozen mbist FF: 4937 setup and 4933 hold endpoints, largest difference 0.0005 ps
   ok frozen shift SS: 4937 setup and 4937 hold endpoints, largest difference 0.0009 ps
   ok frozen shift FF: 4937 setup and 4937 hold endpoints, largest difference 0.0009 ps
   ok eco func SS: 4937 setup and 4933 hold endpoints, largest difference 0.0004 ps
   ok eco func FF: 4937 setup and 4933 hold endpoints, largest difference 0.0007 ps
   ok eco mbist SS: 4937 setup and 4933 hold endpoints, largest difference 0.0004 ps
   ok eco mbist FF: 4937 setup and 4933 hold endpoints, largest difference 0.0007 ps
   ok eco shift SS: 4937 setup and 4937 hold endpoints, largest difference 0.0009 ps
   ok eco shift FF: 4937 setup and 4937 hold endpoints, largest difference 0.0018 ps

The largest difference is 0.0018 ps, against the 0.5 ps that the check allows; the rest is the rounding of the
written delays to 0.001 ps. While the files were first written, the bound on ``rst_n``, which ignores clock latency,
gave slacks to ``req_ready`` and ``miss_valid`` 323.9 ps better than the signed-off constraints, since the output
delay now held the clock arrival that the bound must not count; each corner's block of the file now shortens that
bound by the arrival where it reaches an output, and the slacks agree. TT is not part of the check; it was compared
once on both databases while the files were first written (at most 0.0009 ps), not in this run.

Each check was seen to fail on a planted fault: ``check-handoff-selftest`` refused a LEF without ``squash_valid``,
an empty view folder, a ``func`` SDC without the core reset's hold exception, the router's own abstract (``124 of
124 supply pin shapes under an obstruction``), LEFs without the M5 or M9 obstruction, a folder without the ``shift``
model at SS and a ``shift`` model at FF without ``scan_in[5]``'s arcs; ``check-handoff-sdc-selftest`` refused an
input delay 2 ps late (``largest difference 1.9998 ps``); ``handoff-top-selftest`` refused the router's abstract (620
supply vias over the obstruction) and an abstract with ``squash_valid`` moved under the obstruction.

The one-instance top gave top-1's figures again: 310 vias on each of VDD and VSS on all 62 straps of each, none over
an obstruction, 164 of 164 signal nets routed, 0 router violations.

What stays open
---------------

``scan_en`` has an arc in no model, since every mode holds it by case analysis. The constraints hold numbers for this
database and its three corners only, and a session must set ``corner`` first. The netlist with supplies is not
compared with the GDS by LVS. The top left out what top-1 lists.
