signoff-13: release 1.1's release run from a clean clone
=======================================================

Signoff-11 and signoff-12 wrote release 1.1's record, so they compared nothing. Run signoff-13 checks the release
against that record. A new clone of the release commit ``d8eec97`` (release 1.1 is built by the flow of ``b925cd5``;
the later commits change documents and the record only) got an empty ``build/`` under ``/var/cache``, and these ran one
after the other at eight threads and eight sign-off jobs:

#. ``make signoff-frozen``: the flow from synthesis to the GDS (3 minutes 45 seconds), then the whole frozen sign-off
   run, compared with ``runs/signoff.csv``, and ``make check``;
#. ``make signoff-eco SIGNOFF_ARGS=--release``: the updated kit, the ECO and its GDS and drop, then the whole ECO run
   with the release bars, compared with the record, and ``make check-eco-all``;
#. ``make check-handoff``, which failed at once since no view had been built in the clone, then ``make handoff
   check-handoff``.

Frozen design
-------------

The run took 86 minutes (15:11 to 16:37) and ended with ``SIGNOFF PASS jacksmelt_cfu: 30 passed; not applicable:
frozen, antenna, rebuilt, levels``. The record check compared 27 figures and passed every one, and each figure equals
signoff-11's, since the flow repeats exactly at a fixed thread count:

.. code-block:: text

   PASS  record       27 of 27 items passed, 0 s
   setup_slack_ns 0.020525, recorded as 0.020525 (within 0.0143)
   hold_slack_ns 0.004924, recorded as 0.004924 (within 0.0143)
   power_mw 137.22, recorded as 137.22 (within 2.74)

``make check`` passed every own check with signoff-11's lines (utilization open at 57.05%, SLVT 17.7%, 43 scan chains,
clock skews within their limits, layout gate).

ECO database with the release bars
----------------------------------

The kit update and the ECO rebuilt the same 20 changed instances (0.02% by ``make check-eco``, no banned instance, no
macro or pin moved). The release run took 83 minutes (16:40 to 18:03) and ended with ``SIGNOFF PASS
jacksmelt_cfu_eco: 31 passed; not applicable: antenna, rebuilt, levels``:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 442 s
   PASS  slack        66 of 66 items passed, 858 s
   PASS  power        4 of 4 items passed, 1388 s
   PASS  mutants      2 of 2 items passed, 2245 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       1 of 1 items passed, 28 s
   PASS  record       28 of 28 items passed, 0 s

Setup +6.8 ps at SS, hold +3.6 ps at FF and 137.24 mW are signoff-12's figures. The four surviving mutants are release
1.1's. ``make check-eco-all`` passed.

Hand-off views
--------------

``make handoff check-handoff`` built both databases' views at four threads and checked them in 57 minutes (18:05
to 19:02) with no failed item: both hand-off netlists were proved equivalent to the RTL, the abstracts and models
passed their checks, and the stand-alone constraints gave every signed-off port slack within 0.0018 ps, as in
handoff-3:

.. code-block:: text

   handoff check, build/handoff/eco: 0 failed
   ok eco shift SS: 4937 setup and 4937 hold endpoints, largest difference 0.0018 ps
   hand-off constraints: 12 of 12 within 0.5 ps
   check-handoff: pass

What this run does not show
---------------------------

The clone was made from the project's own repository on this machine, not from the hosted one, and ran on the
machine that made the record. The hand-off check does not build the views it checks, so in a clean clone it must
follow ``make handoff``, as ``make signoff`` does.
