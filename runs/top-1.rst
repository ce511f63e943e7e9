top-1: one-instance top on the release abstract
===============================================

``make handoff-frozen handoff-eco handoff-top handoff-top-picture THREADS=4`` at commit ``b963b4e``, then
``make check-handoff check-handoff-selftest handoff-top-selftest``, on the frozen and ECO databases of ``make gds
eco`` (router violations 0 on both). The top is a demonstration for chip integration and has no part in either
sign-off configuration.

Until this run, the abstract blocked M9 over the whole outline, the VDD and VSS straps included, so a chip router that
honours the obstruction had nowhere to land the GPU's bumps. The router's abstract writer has no option that leaves
the supply pins out, so ``scripts/abstract_supply_pins.py`` now rewrites the M9 obstruction as the outline less the
124 strap shapes (373 rectangles). M1 to M8 and the threshold-voltage layers stay blocked over the whole outline,
and so does the rest of M9. The router's own file is kept in ``build/handoff/DATABASE/abstract/``.

The top
-------

``flow/handoff_top.tcl`` builds a top of its own around the ECO database's abstract:

* The block is placed once in N at (17.28, 17.28) um in a 348.192 by 160.92 um outline. The margin is twice 8.64 um,
  the least common multiple of the track pitches and the row height, so the block's pins lie on the top's tracks.
* Pad is the only layer above M9 in the kit. A grid for the instance lays Pad straps 8 um wide across the block, VDD
  and VSS in turn, one of each every 25 um, and joins them to every M9 strap of their net where they cross. This
  stands for the GPU's bumps and is denser than their 50 um pitch.
* The technology LEF's rule from M9 to Pad makes 32 nm cuts, where the deck takes V9 cuts of exactly 40 or 120 nm,
  so the vias are arrays of a 120 nm cut defined in ``flow/handoff_top_via.lef``.
* The signal sample is every AHB-Lite pin (88, ``hclk`` and ``hresetn`` included), every squash pin (15), and the
  lowest, middle and highest bit of each other south port (61), 164 in all. Each is joined by a net to a top port on
  the nearest edge of the top, straight across from its pin, on the pin's layer.

Results
-------

=====================================  ===========================================================================
Item                                   Result
=====================================  ===========================================================================
VDD supply                             310 vias (61,380 cuts) from Pad to M9, on 62 of 62 M9 straps
VSS supply                             310 vias (61,380 cuts) from Pad to M9, on 62 of 62 M9 straps
Supply vias over an M9 obstruction     0
Global route                           164 nets, 2,904 um, no overflow
Detailed route                         2,837 um on M3, M5 and M7, 88 vias, 0 violations
Signal nets reaching both ends         164 of 164
Pins that could not be reached         none
Run time                               about 3 s for the top, 5 s with both abstracts
=====================================  ===========================================================================

The top's log ends with::

   VDD: 310 vias of 61380 cuts from Pad to M9, on 62 of 62 M9 straps
   VSS: 310 vias of 61380 cuts from Pad to M9, on 62 of 62 M9 straps
   supply vias over an M9 obstruction of the block: 0
   router violations: 0
   signal nets routed from top port to block pin: 164 of 164

The picture is ``doc/handoff_top.png``. The detailed router does not check supply vias against the block's
obstruction, so the top counts the vias whose M9 shape overlaps an M9 obstruction itself. On the router's own
abstract the same grid put every via on the obstruction, and the router still gave no violation:

========================================  =====================  =======================
Figure                                    Router's abstract      Abstract with open pins
========================================  =====================  =======================
Supply pin shapes under an obstruction    124 of 124             0 of 124
Supply vias over an M9 obstruction        620 of 620             0 of 620
Router violations                         0                      0
========================================  =====================  =======================

Checks
------

``make check-handoff`` passed with 46 ``ok`` lines for each database, three more than before:

.. code-block:: text

   ok LEF obstructions: 0 of 124 supply pin shapes under an obstruction
   ok LEF M9: obstructions and supply pins cover the outline
   ok LEF M1 to M8: each obstructed over the whole outline

``make check-handoff-selftest`` refused the router's own abstract (``FAIL LEF obstructions: 124 of 124 supply pin
shapes under an obstruction``) and copies of the new one without the M5 obstruction (39,630.5 um2 open) or without
the M9 one (17,450.2 um2 open), besides its earlier cases. ``make handoff-top-selftest`` showed the top failing on the
router's own abstract (620 vias over the obstruction) and on a copy with ``squash_valid`` moved 5 um inside the
outline, where the global route overflowed and the detailed router left one short::

   not reached: squash_valid: Short on M7 at (169.0240, 17.2800) - (169.0560, 22.6800) with net:squash_valid, inst:u_cfu

What it showed and what it did not
----------------------------------

The abstract can be placed and fed from above, and the sampled pins on both edges are reached from outside the
outline, although the M5 and M7 obstructions cover them too. Left unchecked:

* Timing: the top reads no timing model and no constraints.
* Antennas, the static drop of the top's grid, and the Pad density rules (20% to 80% in 100 um windows).
* DRC and LVS: the top has no GDS. The platform's KLayout layer map has no Pad layer, so a merge would drop the Pad
  straps.
* The other 2,876 south pins, the scan ports, ``clk`` and ``rst_n``.
* The real GPU's neighbours: the compute unit against the south edge, the other copies and the channels between them.
