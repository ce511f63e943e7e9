route-4: a buffer on every port (trial, not taken into the flow)
=================================================================

Sign-off's electrical check on the route-2 layout passed slew, capacitance and fanout, and failed one item:

.. code-block:: text

   fail port_buffers: 43 ports meet logic with no buffer or pad between: fill_id[0], fill_id[1], fill_valid, haddr[10],
   haddr[11] and 38 more

We traced where the flow gives a port its buffer and tried a fix in a scratch route of the frozen RTL on four threads
(``make route`` with a build folder of its own). The fix put a buffer on every port and held it through every repair,
but the routed timing came out worse than route-3's, so the flow stays as it was.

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

* Placement, after scan stitching: the clock inputs are marked as clock nets, since the tree's root buffer will stand
  on them. ``buffer_ports -inputs -outputs`` with ``BUFx2_ASAP7_75t_L`` then put 1,703 buffers on inputs and 1,371 on
  outputs, and ``insert_buffer`` put one on ``scan_en``. The 3,093 nets between ports and their buffers are set
  dont_touch.
* The tree stage restitches each chain behind its ``scan_in`` buffer.
* A port check after the repair of each stage (placement, tree, and global route, before filler cells) stops the
  make and lists every input that drives anything but exactly one buffer and every output that is not driven by a
  buffer of its own. Inputs that drive nothing pass.

The dont_touch setting is needed. Without it, the placement's setup repair replaced the buffer on ``req_pc_hash[7]``
with an inverter, and the check stopped the stage:

.. code-block:: text

   port without buffer: req_pc_hash[7] (input) on rebuffer12256/A (INVx2_ASAP7_75t_SL)

With it, every port kept its buffer to the end. In the first trial, the dont_touch port nets also showed that the
restitching needed the change above, since it stopped on connecting a scan input to the ``scan_in[0]`` port's net
(``ODB-0373``).

Results
-------

.. list-table:: Route-3 against the trial with port buffers (SS unless stated)
   :header-rows: 1

   * - Figure
     - route-3
     - trial
   * - ports failing the flow's port check
     - 1,415
     - 0
   * - placed setup WNS / TNS (ideal clocks)
     - -70.7 ps / -7.48 ns
     - -85.2 ps / -2.39 ns
   * - after the tree: setup WNS / TNS, hold SS / FF
     - -39.9 ps / -27.3 ns, +13.5 / +0.1 ps
     - -35.7 ps / -20.4 ns, +10.1 / -1.0 ps
   * - global route, repaired: setup WNS / TNS, hold FF
     - -56.0 ps / -39.8 ns, +2.8 ps
     - -89.3 ps / -45.6 ns, +3.0 ps
   * - global route overflow, router violations
     - 0, 0
     - 0, 0
   * - routed func setup WNS / TNS / failing ends
     - -47.8 ps / -21.1 ns / 1,013
     - -53.7 ps / -27.1 ns / 1,029
   * - routed hold WNS SS / FF (func)
     - +22.8 / +5.7 ps
     - +9.0 / +1.8 ps
   * - routed shift setup WNS, hold FF
     - +442.8 ps, +5.7 ps
     - +469.2 ps, -0.1 ps

None of the worst paths in the trial's timing reports runs through a port buffer. The worst setup end moved from the walk block's line
bits to ``u_pipe.a_leader_offset[15]`` (-53.7 ps), and the walk's ends improved to -44.0 ps. The setup repair on
global routes was taken back since it cost hold slack, and the hold repair there reported rows packed where 1,660
fixes wanted cells. The worst hold ends are scan inputs in the predictor entries (``p_predictor_select`` into
``g_entry[*]``), whose launch and capture flops hang on different leaves of the tree. We found no single cause.
The 3,075 port buffers change what every later repair does, and the trial ended 6 ps worse in setup and 4 to 14 ps
worse in hold than route-3.

Not passed or not checked
-------------------------

* The trial's routed timing is worse than route-3's in setup (-53.7 against -47.8 ps) and in hold (+1.8 against
  +5.7 ps at FF, and -0.1 ps at FF in shift mode), so the change is not in the flow and sign-off's ``port_buffers``
  item still fails on the current layout.
* Sign-off was not run on the trial layout. Neither were equivalence of its routed netlist, the scan shift
  simulation, the clock report, the drop estimate or the GDS merge.
* Whether sign-off counts an inverter as a port's buffer is read only from which ports it listed. The flow's check
  does not count one.
