route-4: a buffer on every port
===============================

Sign-off's electrical check on the route-2 layout passed slew, capacitance and fanout, and failed one item:

.. code-block:: text

   fail port_buffers: 43 ports meet logic with no buffer or pad between: fill_id[0], fill_id[1], fill_valid, haddr[10],
   haddr[11] and 38 more

We traced where the flow gives a port its buffer and tried fixes in scratch routes of the frozen RTL on four threads
(``make route`` with a build folder of its own). The best trial kept a buffer on every port to the end of routing and
gained 14 ps of setup, and read less hold at FF than route-3 (+3.9 against +5.7 ps). Hold is still met with margin
at every corner, and the change mends a sign-off failure, so trial C is the flow from now on.

Cause
-----

The placement stage never buffers the ports. It goes from scan stitching straight to ``repair_design``, so whatever
stands at a port came from some other step. Hold repair put a buffer behind most inputs (about 1,600 of them carry a
``hold*`` buffer on the route-3 layout), setup repair put buffers or inverters on about 70 more, and synthesis left an
inverter or a buffer in front of most outputs. A port that needs no hold padding and no rebuffering keeps whatever
synthesis gave it. On the route-3 layout these 42 ports meet logic directly:

.. list-table:: Ports of the route-3 layout without a buffer or inverter between them and logic
   :header-rows: 1

   * - Ports
     - Direction
     - First cells
   * - ``haddr[4]`` to ``haddr[11]``
     - input
     - two OR4 gates of the address decode
   * - ``haddr[2]``, ``haddr[3]``
     - input
     - an AO21 gate beside a hold buffer
   * - ``hready``, ``hsel``, ``htrans[1]``
     - input
     - AND4 and AND5 gates
   * - ``hsize[0]``, ``hsize[2]``
     - input
     - an OR5 gate
   * - ``hwdata[0]``, ``req_valid``
     - input
     - an AND2 gate
   * - ``fill_id[0]``, ``fill_id[1]``, ``fill_valid``
     - input
     - AND3 gates and inverters
   * - ``miss_ready``
     - input
     - an OR2 and an OAI21 gate
   * - ``hrdata[0]`` to ``hrdata[16]``, ``miss_valid``, ``req_ready``
     - output
     - a NOR2 gate
   * - ``hresp``
     - output
     - a NAND2 gate
   * - ``hreadyout``
     - output
     - the QN pin of ``u_regs.error_first``, which also feeds two gates and a scan input

That is one port fewer than sign-off counted on route-2, whose netlist came from the RTL before the freeze. The
route-3 layout has no 43rd port of this kind, so the difference can't be traced on it. The flow's own check, below,
is stricter: it accepts only a buffer (an inverter doesn't count) and wants an output's buffer to drive the port
alone. On the route-3 layout it fails 1,415 ports, 92 inputs and 1,323 outputs, most of those outputs being driven
by inverters.

Two more steps would drop a port buffer even if placement had put one in. The tree stage's scan restitching
connects the first flop of each chain straight to its ``scan_in`` port and removes any buffer that was left on a scan
connection alone, which includes a buffer behind the port. And ``buffer_ports`` leaves out inputs under case analysis,
which is ``scan_en`` in every mode's constraints.

Fix tried
---------

* Placement, after its own repair: the clock inputs are marked as clock nets, since the tree's root buffer will stand
  on them. ``buffer_ports -inputs -outputs`` with ``BUFx2_ASAP7_75t_L`` then puts 1,703 buffers on inputs and 1,371
  on outputs, and ``insert_buffer`` puts one on ``scan_en``. The 3,093 nets between ports and their buffers are set
  dont_touch.
* The tree stage restitches each chain behind its ``scan_in`` buffer.
* A port check after the repair of each stage (placement, tree, and global route, before filler cells) stops the
  make and lists every input that drives anything but exactly one buffer and every output that is not driven by a
  buffer of its own. Inputs that drive nothing pass.
* Repair on global routes keeps 20 ps of hold in hand, 15 before. With 15 ps it left +13.0 ps at FF on global-route
  wires, and the extracted wires read +0.9 ps on a scan input of ``u_engine.buffer_offset``.

The dont_touch setting is needed. Without it, setup repair replaced the buffer on ``req_pc_hash[7]`` with an inverter,
and the check stopped the stage:

.. code-block:: text

   port without buffer: req_pc_hash[7] (input) on rebuffer12256/A (INVx2_ASAP7_75t_SL)

With dont_touch, the restitching needed its change too: it stopped on connecting a scan input to the net of the
``scan_in[0]`` port (``ODB-0373``). In every trial that ran through, the check passed at all three stages.

Results
-------

Trial A puts the buffers in before the placement's own repair, B after it, and C is B with 20 ps of hold margin on
global routes.

.. list-table:: Route-3 against the trials (SS unless stated)
   :header-rows: 1

   * - Figure
     - route-3
     - A
     - B
     - C
   * - ports failing the flow's port check
     - 1,415
     - 0
     - 0
     - 0
   * - placed setup WNS / TNS (ideal clocks)
     - -70.7 ps / -7.48 ns
     - -85.2 ps / -2.39 ns
     - -67.4 ps / -7.73 ns
     - -67.4 ps / -7.73 ns
   * - after the tree: setup WNS / TNS
     - -39.9 ps / -27.3 ns
     - -35.7 ps / -20.4 ns
     - -34.9 ps / -16.3 ns
     - -34.9 ps / -16.3 ns
   * - after the tree: hold SS / FF
     - +13.5 / +0.1 ps
     - +10.1 / -1.0 ps
     - +10.1 / +1.5 ps
     - +10.1 / +1.5 ps
   * - global route, repaired: setup WNS, hold FF
     - -56.0 ps, +2.8 ps
     - -89.3 ps, +3.0 ps
     - -33.3 ps, +13.0 ps
     - -34.4 ps, +12.1 ps
   * - global route overflow, router violations
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0
   * - routed func setup WNS / TNS
     - -47.8 ps / -21.1 ns
     - -53.7 ps / -27.1 ns
     - -36.0 ps / -17.0 ns
     - -33.8 ps / -17.2 ns
   * - routed func failing ends
     - 1,013
     - 1,029
     - 955
     - 969
   * - routed func hold SS / FF
     - +22.8 / +5.7 ps
     - +9.0 / +1.8 ps
     - +22.5 / +0.9 ps
     - +28.7 / +3.9 ps
   * - routed shift setup WNS, hold SS / FF
     - +442.8 ps, +22.8 / +5.7 ps
     - +469.2 ps, +9.0 / -0.1 ps
     - +493.6 ps, +22.2 / +0.9 ps
     - +496.5 ps, +19.0 / +3.1 ps

In A the setup repair worked on the buffered netlist and placed the design differently, and its repair on global
routes was taken back because it cost hold slack. None of the worst paths in any trial's timing reports runs through
a port buffer. The worst hold ends are scan inputs whose launch and capture flops hang on different leaves of the
tree (``p_predictor_select`` into the predictor entries in A, ``u_engine.buffer_offset`` in B and C). Raising the
margin on global routes from 15 to 20 ps took hold at FF from +0.9 to +3.9 ps, although the repair itself read
+12.1 ps at FF, under either margin.

Not passed or not checked
-------------------------

* Trial C, now the flow, keeps less hold in hand than route-3: +3.9 against +5.7 ps at FF in func, +3.1 against
  +5.7 ps in shift, and +19.0 against +22.8 ps in shift at SS. The whole sign-off run was made on route-3, so its
  ``port_buffers`` failure stands until the next whole run on this flow.
* Sign-off was not run on any trial layout. Neither were equivalence of their routed netlists, the scan shift
  simulation, the clock report, the drop estimate or the GDS merge.
* Whether sign-off counts an inverter as a port's buffer is read only from which ports it listed. The flow's check
  does not count one.
