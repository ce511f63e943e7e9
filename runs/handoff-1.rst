handoff-1: hand-off views of route-7 and its ECO database
=========================================================

``make handoff THREADS=4`` and ``make check-handoff`` at commit ``9f5076c``, on two databases:

* frozen: the route-7 layout, rebuilt from the flow of ``7c0bdfb``. The build was copied in whole, and the content
  stamp of every stage from synthesis to routing matched this branch's inputs, so nothing was rebuilt. ``make -n gds``
  can't show this, because every stamp depends on ``FORCE``, so the stamps were recomputed by hand.
* ECO: ``make eco`` on that layout with the updated kit, which gave eco-1's figures again (setup +6.8 ps at SS, hold
  +7.8 ps at FF, 16 instances changed, no banned instance, no router violation).

Both databases' views were built in 1 minute 36 seconds, one router session at a time. A rebuild with nothing changed
runs no session.

Views
-----

=========================  ====================================  ====================================
View                       Frozen                                ECO (release)
=========================  ====================================  ====================================
GDS                        166.9 MB                              166.9 MB
LEF                        0.48 MB, 3,131 pins                   the same file
Liberty SS, TT, FF         8.5, 8.4, 8.4 MB                      8.5, 8.5, 8.4 MB
logic netlist              12.8 MB, 100,969 instances            12.8 MB, 100,973 instances
netlist with supplies      21.5 MB, 186,880 instances            21.5 MB, 186,888 instances
SPEF (one for SS, TT, FF)  184.3 MB, 231.8 pF of wire            189.6 MB, 253.6 pF of wire (+9.4%)
SDC                        the four files of ``constraints/``    the same
scan chain list            20,835 flops in 43 chains             the same file
=========================  ====================================  ====================================

The model sessions printed these slacks. Hold from the inputs reads lower than at sign-off, because the model's
constraints give the ports no driver. Between registers the figures are those of route-7 and eco-1.

.. code-block:: text

   frozen SS: setup WNS 22.3 ps, hold WNS 23.7 ps between registers, 2.7 ps from the inputs
   frozen TT: setup WNS 107.6 ps, hold WNS 14.9 ps between registers, -0.7 ps from the inputs
   frozen FF: setup WNS 151.8 ps, hold WNS 7.7 ps between registers, -2.1 ps from the inputs
   eco SS: setup WNS 6.8 ps, hold WNS 23.3 ps between registers, 3.0 ps from the inputs
   eco TT: setup WNS 91.5 ps, hold WNS 15.2 ps between registers, -1.2 ps from the inputs
   eco FF: setup WNS 137.3 ps, hold WNS 7.8 ps between registers, -1.9 ps from the inputs

On the frozen database the worst input at FF is ``req_pc_hash[7]`` into ``u_pipe.p_pc_hash[7]``, 2.1 ps short
through two buffers. With the ``BUFx4_ASAP7_75t_R`` driver of the signed-off constraints it passes, and the
integration notes ask the compute unit for at least that driver.

Check
-----

``make check-handoff`` passed. Each database gave 43 ``ok`` lines and no ``FAIL``, among them:

.. code-block:: text

   ok LEF pins: 3131 with the DEF's direction, use, layers and shapes
   ok Liberty SS: 3129 pins with the DEF's direction
   ok SPEF SS: 3129 ports with the DEF's direction
   ok logic netlist: 3129 ports with the DEF's direction
   ok netlist with supplies: VDD joined on 186888 of the DEF's 186888 instances
   ok scan chains: 20835 flops in 43 chains for 43 scan inputs
   handoff check, build/handoff/eco: 0 failed
   check-handoff: pass

The first run of the check failed on every SPEF file (3,129 ports missing), because it took only name-map numbers
as ports, where the SPEF's port section lists the names themselves. The reader was mended before the check was
committed. The equivalence checker found no difference between either logic netlist and the RTL (exit 0, under a minute
each). ``make check-handoff-selftest`` passed: the check refused a copy of the LEF without ``squash_valid``
(``FAIL LEF pins: 1 missing, such as squash_valid``) and an empty view folder (15 views missing). By hand, it also
refused a Liberty copy with ``miss_ready`` turned into an output, a LEF copy with ``hsel`` moved from M5 to M6, a chain
list with one flop's name misspelt, and a netlist copy with one DECAP joined to VSS in place of VDD.

As a last look, OpenROAD read the ECO's LEF (3,131 pins, 313.632 by 126.36 um) and its SS model into a one-instance
top, and timed ``clk`` to ``sres_valid`` at 434.0 ps with propagated clocks, the model's late arc.

On eco-2's database
-------------------

The ECO database of eco-2, whose legalization keeps every held cell on its frozen site, differs from the one above
by one cell's place and the fill around it. ``make handoff check-handoff THREADS=4`` at commit ``c37ab58`` rebuilt the
views of both databases in 3 minutes and passed (``handoff check, build/handoff/eco: 0 failed``, 186,889 instances
with VDD and VSS joined, 100,973 in the logic netlist). The ECO models read as above at FF (hold +7.8 ps between
registers, -1.9 ps from the inputs), and at SS and TT the inputs' hold reads +2.8 and -0.5 ps.

Model sessions
--------------

Two settings of the model sessions were tried on the frozen database:

==================================  ======================================================================
Setting                             Result against one corner a session, without the driver
==================================  ======================================================================
SS and FF loaded in one session     the FF model took the SS minimum period: 691.8 ps on ``clk`` and
                                    463.3 ps on ``hclk``, against 562.2 and 254.7 ps, with every arc the same
``set_driving_cell`` kept           the same file at SS and at FF, line for line
==================================  ======================================================================

So each corner keeps a session of its own. The driving cell changes nothing with this router, and the models are
still written without it, since other model writers count the clock port's driver into every arc.

Not checked
-----------

* No GPU top exists, so neither the abstract nor the models were used in a real chip-level route or timing run, and
  no flat timing of a top was compared with the models.
* The netlist with supplies was not run through LVS against the GDS, and each GDS was checked only for its stream
  header here. The whole sign-off runs of both databases are signoff-6 and signoff-7.
* The memory test and scan shift modes have no timing model.
* ``make check-handoff`` is not part of ``make check`` or CI, since the views need both databases.
