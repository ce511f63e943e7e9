Jacksmelt-CFU interface
=======================

Jacksmelt-CFU takes one vector load per clock from the compute unit's issue stage. When every active lane of the load
reads the same dword, the unit returns it as one 128-bit scalar result five clocks later. Every other load returns once,
later, as a 1,024-bit vector result. This document gives what the compute unit, the memory fabric and the register bus
see at the ports, cycle by cycle, and is the reference for the testbench and the reference model.

We number clock edges from the edge that accepts a load: the load is accepted at edge 0, and cycle *n* is the time
between edge *n* and edge *n+1*. A transfer on a valid/ready port happens at a rising edge where both are high. Lane *i*
of a 1,024-bit bus occupies bits ``32*i+31:32*i``, and dword *d* of a line occupies ``fill_data[32*d+31:32*d]``.

Ports
-----

Budgets are the external delays the neighbouring block uses, before an input or after an output, out of the clock period.
Every port is driven by a ``BUFx4_ASAP7_75t_R`` and loaded with 5 fF. The south edge carries 2,952 signals and the
north edge 157.

.. list-table:: Core-domain ports (south edge, ``clk``)
   :header-rows: 1
   :widths: 18 6 7 9 60

   * - Port
     - Dir
     - Width
     - Budget
     - Meaning
   * - ``req_valid``
     - in
     - 1
     - 285 ps
     - A load is offered.
   * - ``req_ready``
     - out
     - 1
     - 360 ps
     - The unit accepts a load at the next edge. Registered, then gated by ``rst_n``.
   * - ``req_wave``
     - in
     - 6
     - 285 ps
     - Wave of the load (64 waves).
   * - ``req_dest``
     - in
     - 8
     - 285 ps
     - Destination register, returned with the result.
   * - ``req_pc_hash``
     - in
     - 8
     - 285 ps
     - Predictor index.
   * - ``req_base``
     - in
     - 48
     - 285 ps
     - Byte address common to all lanes.
   * - ``req_mask``
     - in
     - 32
     - 285 ps
     - Active lanes.
   * - ``req_offset``
     - in
     - 1,024
     - 285 ps
     - Unsigned 32-bit byte offset of each lane.
   * - ``sres_valid``
     - out
     - 1
     - 320 ps
     - A scalar result, one cycle per result.
   * - ``sres_wave``, ``sres_dest``
     - out
     - 6, 8
     - 320 ps
     - Wave and destination of the load.
   * - ``sres_lanes``
     - out
     - 32
     - 320 ps
     - Lanes that receive the dword (the load's ``req_mask``).
   * - ``sres_word``
     - out
     - 2
     - 320 ps
     - Which dword of ``sres_data`` the lanes take.
   * - ``sres_data``
     - out
     - 128
     - 320 ps
     - Aligned 16-byte block holding the load's dword.
   * - ``vres_valid``
     - out
     - 1
     - 320 ps
     - A vector result, one cycle per result.
   * - ``vres_wave``, ``vres_dest``
     - out
     - 6, 8
     - 320 ps
     - Wave and destination of the load.
   * - ``vres_lanes``
     - out
     - 32
     - 320 ps
     - Lane enables (the load's ``req_mask``).
   * - ``vres_data``
     - out
     - 1,024
     - 320 ps
     - One dword per lane, zero in inactive lanes.
   * - ``squash_valid``
     - out
     - 1
     - 360 ps
     - A load predicted uniform will not return on the scalar port.
   * - ``squash_wave``, ``squash_dest``
     - out
     - 6, 8
     - 360 ps
     - Wave and destination of the squashed load.
   * - ``miss_valid``
     - out
     - 1
     - 360 ps
     - A line request is offered. Registered, then gated by ``rst_n``.
   * - ``miss_ready``
     - in
     - 1
     - 360 ps
     - The fabric takes the request at the next edge.
   * - ``miss_id``
     - out
     - 2
     - 360 ps
     - Miss slot, returned with the fill.
   * - ``miss_addr``
     - out
     - 42
     - 360 ps
     - Line address (byte address bits 47:6).
   * - ``fill_valid``
     - in
     - 1
     - 360 ps
     - A line arrives. There is no ready; a fill is always taken.
   * - ``fill_id``
     - in
     - 2
     - 360 ps
     - Miss slot of the fill.
   * - ``fill_data``
     - in
     - 512
     - 360 ps
     - The line, dword 0 in the lowest bits.

.. list-table:: Fabric-domain, clock, reset and test ports (north edge)
   :header-rows: 1
   :widths: 18 6 7 14 55

   * - Port
     - Dir
     - Width
     - Clock, budget
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 714 ps (1.4 GHz) in ``func`` and ``mbist``, 10 ns in ``shift``.
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - Core reset, active low.
   * - ``hclk``
     - in
     - 1
     -
     - Fabric clock, 2.5 ns (400 MHz), asynchronous to ``clk``; 10 ns in ``shift``.
   * - ``hresetn``
     - in
     - 1
     - ``hclk``, 1.1 ns
     - Fabric reset, active low, released synchronously to ``hclk`` by the AHB system.
   * - ``hsel``, ``hready``
     - in
     - 1, 1
     - ``hclk``, 1.1 ns
     - AHB-Lite select and bus ready.
   * - ``haddr``
     - in
     - 12
     - ``hclk``, 1.1 ns
     - Byte address within the register block.
   * - ``htrans``, ``hwrite``, ``hsize``
     - in
     - 2, 1, 3
     - ``hclk``, 1.1 ns
     - Transfer type, direction and size.
   * - ``hwdata``
     - in
     - 32
     - ``hclk``, 1.1 ns
     - Write data, in the data phase.
   * - ``hreadyout``, ``hresp``
     - out
     - 1, 1
     - ``hclk``, 1.1 ns
     - Slave ready and response (0 OKAY, 1 ERROR).
   * - ``hrdata``
     - out
     - 32
     - ``hclk``, 1.1 ns
     - Read data, in the data phase.
   * - ``scan_en``
     - in
     - 1
     - 20% of period
     - Scan shift enable; also opens every clock gate.
   * - ``scan_in``, ``scan_out``
     - in, out
     - ``SCAN_CHAINS`` each
     - 20% of period
     - One bit per scan chain. The last chain holds the ``hclk`` flops and the others the ``clk`` flops.

Unused AHB-Lite signals (``hburst``, ``hprot``, ``hmastlock``) are not brought in. In the ``shift`` mode every port has
a 20% budget of the 10 ns period. ``SCAN_CHAINS`` is 43, set in the package for chains of about 500 flops: 42 core
chains and one fabric chain.

Addresses
---------

Each lane's byte address is the 48-bit sum ``(req_base + req_offset[i]) mod 2**48``, with the offset zero-extended. The
full sum is formed first and its bits 1:0 are then ignored, so loads are dword aligned. From the lane address *a*:

=========================  ==============  ===============================================
Field                      Bits            Use
=========================  ==============  ===============================================
line address               ``a[47:6]``     42 bits, sent as ``miss_addr``
tag                        ``a[47:12]``    36 bits
set index                  ``a[11:6]``     64 sets
dword in line              ``a[5:2]``      crossbar select, 0 to 15
quad in line               ``a[5:4]``      which 16-byte block goes to ``sres_data``
dword in quad              ``a[3:2]``      ``sres_word``
=========================  ==============  ===============================================

For example, ``req_base`` = 0x0000_1234_5600 and an offset of 0x48 give the address 0x1234_5648, line 0x48_D159, set
25, dword 2, quad 0 and ``sres_word`` = 2. An offset of 0xFFFF_FFFC on the same base gives 0x1_1234_55FC, because the
carry out of bit 31 goes into the base's upper bits.

Loads and results
-----------------

The active lanes are the set bits of ``req_mask``. The leader is the predicted lane when that lane is active, and
otherwise the lowest active lane. A load is uniform when its mask is not empty and every active lane's offset equals the
leader's offset, all 32 bits. A load with an empty mask is never uniform.

A load is delivered on the scalar port when all four of these hold in stage D:

1. the predictor said uniform,
2. the load is uniform,
3. the leader's line hit in the cache,
4. no older load of the same wave is in the reissue queue or the divergent engine.

Every other load is diverted. It enters the reissue queue and returns once on the vector port. A diverted load that was
predicted uniform is also squashed, and a load predicted divergent is diverted without a squash. The squash covers every
reason for a divert: a divergent verdict, an empty mask, a tag miss or a pending older load of the wave.

Uniform pipeline timing
~~~~~~~~~~~~~~~~~~~~~~~

The pipeline never stalls, so these timings are exact for every accepted load.

=====  ==============  ================================================================================
Cycle  Stage           What is seen at the ports
=====  ==============  ================================================================================
0      P               The load was taken at edge 0. The predictor entry is read.
1      A               The leader's cache slot is addressed.
2      T               Tag compare and per-lane offset compare.
3      D               Data, verdict and the deliver-or-divert decision. Predictor update.
4      out             ``sres_*`` for a delivered load, or ``squash_*`` for a squashed load.
5                      The compute unit samples the result or squash at edge 5.
=====  ==============  ================================================================================

A uniform hit therefore returns 5 clocks after its request (the specification's limit is 7), and every verdict that the
compute unit waits for, a scalar result or a squash, comes 5 clocks after the request (the limit is 5). The testbench
reports these as ``FIGURE uniform_hit_clocks`` and ``FIGURE verdict_clocks``. A delivered load gives exactly one cycle
of ``sres_valid``, a squashed load exactly one cycle of ``squash_valid``, and no load gives both.

Scalar result
~~~~~~~~~~~~~

For a delivered load with address *a*, ``sres_data[32*k+31:32*k]`` holds dword ``4*a[5:4] + k`` of the line, for *k*
from 0 to 3. ``sres_word`` is ``a[3:2]``, ``sres_lanes`` is the load's ``req_mask``, and ``sres_wave`` and ``sres_dest``
are the load's. The compute unit writes dword ``sres_word`` of the block to every lane in ``sres_lanes``.

These fields are defined only in a cycle in which ``sres_valid`` is high. In any other cycle they may change and carry
no meaning. After a load that missed, for example, ``sres_data`` shows a read of way 0 of the load's set while
``sres_valid`` stays low. The same holds for ``vres_*`` with ``vres_valid``, and for ``squash_wave`` and
``squash_dest`` with ``squash_valid``.

Vector result
~~~~~~~~~~~~~

For a diverted load, ``vres_lanes`` is the load's ``req_mask``. For an active lane *i*, ``vres_data`` lane *i* holds the
dword at lane *i*'s address, and for an inactive lane it is zero. A load with an empty mask returns with ``vres_lanes``
= 0 and all-zero data. The vector result of a squashed load comes at least one cycle after its squash. There is no
back-pressure on the result ports, and the compute unit takes every result.

The time from a divert to its vector result is not fixed in general. It depends on the queue ahead of it, on misses and
on how many distinct lines the load touches. A steady stream of divergent hits costs one clock per distinct line in each
group of ``VLANES`` lanes (``FIGURE divergent_clocks_per_line``, at most 1.0).

The latency from an idle engine is exact, and chip integration can rely on it. Take a diverted load that is accepted at
edge 0 while the divergent engine, its head buffer, the reissue queue and every miss slot are idle, whose active lanes
all read cached lines, and after which no other load is accepted and no fill arrives before its result. Its
``vres_valid`` is then sampled high at edge 9 + *L*, exactly once. *L* is the number of distinct lines in each group of
``VLANES`` lanes (lanes 0 to ``VLANES`` - 1, the next ``VLANES``, and so on), summed over the groups that hold an
active lane, so a group with no active lane costs nothing. With ``VLANES`` at 32 the lanes form one group and *L* runs
from 1 to 32. A load with an empty mask still counts as one line and returns at edge 10.
The figure holds for a load predicted divergent and for one predicted uniform and squashed by its verdict or its empty
mask. For example, a load whose lanes read four cached lines returns at edge 13, and one whose 32 lanes each read a
line of their own returns at edge 41. A load squashed for a miss or for a pending load of its wave is outside this case,
because a miss slot or the engine is then busy.

Order
~~~~~

Results of one wave, scalar and vector together, come in the order in which the loads were accepted. The order between
waves is free, so a younger load of another wave may pass a diverted load. A scalar and a vector result may come in the
same cycle only for different waves. A wave's pending count rises at edge 4 of each diverted load and falls when the
engine drives that load's vector result. A younger load of the wave can reach the scalar port one cycle after that
vector result at the earliest.

Predictor
---------

The predictor has 256 entries indexed by ``req_pc_hash``. Each entry holds a 2-bit saturating counter and a 5-bit leader
lane. After ``rst_n`` every counter is 2 (weakly uniform) and every leader is lane 0.

* Read: in stage P (cycle 0) the load reads its entry. It is predicted uniform when the counter is 2 or 3, and the
  predicted lane is the entry's leader.
* Update: in stage D (cycle 3) every load updates its entry, whether it was predicted uniform or not and whether or not
  it is delivered. A uniform load adds 1 to the counter (saturating at 3), and any other load subtracts 1 (saturating
  at 0). The leader becomes the load's lowest active lane, and an empty mask leaves the leader unchanged. The new value
  is written at edge 4 and is computed from the entry's value in cycle 3, so updates of one entry accumulate.
* Read against update: a read in stage P of the entry that stage D updates in the same cycle sees the old value.

So a load accepted at edge *e* sees the updates of every load accepted at or before edge *e*-4, and none of the loads
accepted at edges *e*-3, *e*-2 and *e*-1. For example, four loads with the same PC hash on four consecutive clocks, from
reset, all read counter 2, and the fifth reads the counter as left by the first.

Load port and credits
---------------------

``req_ready`` is a registered signal. It is high in cycle *c*, allowing a transfer at edge *c*\ +1, exactly when in
cycle *c*-1 all of these held:

* F ≥ N + 2, or F ≥ N + 3 if the load in stage D in cycle *c*-1 is diverted. F is the number of free reissue-queue
  entries in cycle *c*-1 and N the number of loads in stages P, A, T and D in cycle *c*-1. The diverted load takes its
  entry at edge *c*, and the two extra entries cover the transfer at edge *c* and the one that this ``req_ready``
  allows at edge *c*\ +1. An entry that a head read frees at edge *c* is not counted, so the rule can hold
  ``req_ready`` low one cycle earlier than an exact count would, but never lets the queue overflow. A diverted load
  that goes straight to the engine's head registers counts as diverted here.
* no cache-slot claim and no queue read claim was made (each claim takes one cycle of ``req_ready``),
* the engine was waiting on a missing line or a retry, or Q + H + B + 1 < 8. Q is the number of reissue-queue
  entries (64 - F), H the number of loads in the engine's head registers (head buffer, next head and address stage,
  0 to 6), and B the number of loads in stage P plus those in stages A, T and D that own no cache slot, that is, were
  predicted divergent or have an empty mask. The one covers the transfer at edge *c*.
* no wave drain holds the port (see below),
* the memory test does not hold the port,
* the core is out of reset.

A wave drain starts when a load that was predicted uniform, is uniform and hit is diverted only because an older load
of its wave is pending, and an earlier load of that wave was diverted for the same reason since the wave's pending
count was last zero. If that load was accepted at edge *e*, ``req_ready`` is low from cycle *e*\ +6 while the engine
is not waiting on a missing line or a retry, until the wave has nothing pending. The cycle in which the wave's last
pending vector result is on ``vres_valid`` is the last one that holds, so ``req_ready`` can be high again two cycles
later. The first divert of a wave for order starts no drain.

H, B and the engine's waiting are internal, so the testbench cannot predict these two holds cycle by cycle. Both only
lower ``req_ready``, and neither lasts beyond the work that the engine already holds. What the testbench checks is
their effect: a stream of divergent hits costs one clock per distinct line, and a wave that keeps issuing hits after
one of its loads missed is back on the scalar port at one load per clock once the line has returned and the wave has
drained.

``req_ready`` is also forced low, without waiting for a clock edge, while ``rst_n`` is low. The compute unit must treat
``req_ready`` as able to fall in any cycle. With no misses, no divergent loads and an empty queue, ``req_ready`` stays
high, and the unit takes one load per clock (``FIGURE uniform_loads_per_clock``, at least 1.0).

Misses and fills
----------------

A load predicted uniform with a non-empty mask looks up its leader's line. If it misses and no miss slot holds the line,
the miss unit allocates one of slots 0 to 2 and requests the line, whatever the load's verdict. If no slot is free, no
request is made, and the load is diverted either way. Slot 3 is reserved for the divergent engine, which requests the
lines its loads miss on.

* ``miss_valid``, ``miss_id`` and ``miss_addr`` are held stable from the cycle ``miss_valid`` rises until the edge at
  which ``miss_ready`` is high. ``miss_valid`` falls only after a transfer or when ``rst_n`` falls.
* ``miss_id`` is the slot number. At most four requests are outstanding, and an id is requested again only after its
  fill has arrived. Requests leave one at a time in the order in which their slots were allocated. Which free slot a
  miss of the uniform pipeline gets is free, and the engine's own requests use slot 3.
* No two outstanding requests, accepted or waiting, carry the same line address.
* The fabric returns exactly one fill for every accepted request, with ``fill_id`` equal to the request's ``miss_id``.
  The fill may come in any order and with any latency, at the earliest at the edge after the request's transfer. A
  fill is one cycle of ``fill_valid`` with the whole line. Only one fill arrives per cycle.
* The fill writer writes the fills into the cache one at a time, each over a read slot and then, unless the line is
  already valid, a write slot, each slot free or claimed (see Fills against lookups). This takes a variable time after
  the fill arrives, and until the write a lookup of the line may miss. The miss slot is freed only after that write,
  and after the hand-over of the line if the engine waits on it (see Same miss slot); until then it cannot take a new
  miss.
* A fill for an id that has no outstanding request is a fabric error. The unit's behaviour is then undefined, and the
  testbench asserts that it never happens.
* The fabric's memory is constant during a run. The cache is read-only.

Register port
-------------

The AHB-Lite slave runs on ``hclk`` with zero wait states for OKAY transfers. A transfer starts when ``hsel``,
``hready`` and ``htrans[1]`` are high at an ``hclk`` edge (the address phase). ``htrans`` IDLE or BUSY is no transfer.
The register is decoded from ``haddr[11:2]``, and ``haddr[1:0]`` is ignored.

======  ========  ======  =====  =======================================================================
Offset  Name      Access  Bits   Meaning
======  ========  ======  =====  =======================================================================
0x000   CTRL      RW      0      RUN: memory-test run request, a level held until DONE has been read
0x004   STATUS    RO      0      DONE: the fabric-side copy of the test's done flag
0x008   FAIL      RO      16:0   One fail flag per macro, fabric-side copy, in the order below
======  ========  ======  =====  =======================================================================

Unused bits read 0. Writes to STATUS and FAIL are ignored with an OKAY response.

Responses:

* OKAY: ``hreadyout`` stays high and ``hresp`` low. Read data is driven on ``hrdata`` in the data phase, the cycle after
  the address phase. A write takes ``hwdata`` at the end of its data phase, so a read that follows a write to the same
  register returns the written value.
* ERROR, for an offset above 0x00B or ``hsize`` other than 3'b010 (word): in the first data-phase cycle ``hreadyout`` is
  low and ``hresp`` high, and in the second ``hreadyout`` and ``hresp`` are both high. The write is ignored. No
  transfer is sampled during the first cycle, since ``hready`` is low, and one may be sampled at the end of the second.
* ``hrdata`` is zero in every cycle that is not the data phase of an OKAY read.
* ``hreadyout`` is high in reset and when idle, and ``hresp`` is low. A transfer never waits on the core domain.

Memory test
-----------

A test runs March C- with solid backgrounds on all 17 macros, one after another in fail-map order, at speed on
``clk``. Each word gets ten operations in six elements:

    up or down (w0); up (r0, w1); up (r1, w0); down (r0, w1); down (r1, w0); up or down (r0)

Each read is compared in the cycle after it. A mismatch in any bit sets that macro's fail flag, which stays set until
the next test starts or a core reset. The operations take 26,240 clocks (2,560 per 256-word data bank and 640 per
64-word macro), 18.7 us at 714 ps, and the whole test, from taking the macros to done, ends within 26,240 + 64 clocks.
On an idle core that accepts no load at the edge at which ``req_ready`` falls (see step 2), ``req_ready`` is low for
26,247 cycles, 26,240 of them for the operations and the rest for the hold, the last compare and the valid-bit clear.
Done rises one cycle before ``req_ready``.

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - Fail-map bit
     - Macro
     - Fault-injection token
   * - 0
     - tag macro
     - ``u_tag_ram``
   * - 1 to 8
     - data bank 0 to 7 (bank *b* holds dwords 2b and 2b+1 of every line)
     - ``g_bank[0]`` to ``g_bank[7]``
   * - 9 to 12
     - offset macro 0 to 3 (macro *k* holds lanes 8k to 8k+7)
     - ``g_offset[0]`` to ``g_offset[3]``
   * - 13 to 16
     - entry macro 0 to 3 (wave, destination, PC hash, base, mask, predicted-uniform flag)
     - ``g_entry[0]`` to ``g_entry[3]``

A run goes like this:

1. Software writes CTRL.RUN = 1. A write that takes RUN from 0 to 1 also clears STATUS.DONE and FAIL in the same edge.
2. RUN crosses to ``clk`` through a two-flop synchronizer with no reset. RUN changes at the ``hclk`` edge that ends
   the write. The synchronizer's flops take it at the first and second ``clk`` edges after that, the sequencer raises
   its hold at the third, and the registered ``req_ready`` falls at the fourth, each one edge later if the first
   synchronizer flop resolves late. A load can still be accepted at that fourth edge, and it completes before the test
   starts. The sequencer clears its fail flags. It waits at least four clocks, and then until it sees stages P to D, the
   reissue queue, the divergent engine, every miss slot and the fill writer empty. Loads already accepted complete and
   return normally, and misses already requested wait for their fills, so the fabric must go on returning fills.
3. The sequencer takes the macros and runs the test. ``req_ready`` stays low. From here the test always runs to the
   end, whatever RUN does; only a core reset stops it.
4. At the end it clears every cache valid bit, since the test overwrote the cache, raises done and releases the load
   port. The predictor and the reissue queue keep their state (the queue is empty).
5. Done crosses to ``hclk`` through a two-flop synchronizer with no reset. The fail flags stay unchanged while done is
   high. One ``hclk`` edge after the synchronized done rises, the register port samples the fail flags. If CTRL.RUN is 1
   at that edge, it sets STATUS.DONE and loads FAIL from the sample three edges later, but only if the synchronized done
   stayed high throughout. RUN counts only at the sample: if it falls afterwards, the commit still happens on the same
   condition, and a write that takes RUN from 0 to 1 at or before the commit's edge cancels it. With a commit,
   STATUS.DONE is set at the sixth or seventh ``hclk`` edge after the core's done rises, and a read whose address phase
   is sampled at that edge or later returns it. Until then STATUS and FAIL read 0. A done that falls during the
   crossing, because of a core reset, either leaves the copy unloaded or lets it load the finished test's own map. It
   never loads a map that the reset cleared.
6. Software reads STATUS and FAIL, then writes RUN = 0. The core sees RUN low, clears done and returns to idle. The
   copy keeps its value until the next 0-to-1 write of RUN or ``hresetn``.

A RUN that falls during a test does not abort it; that test's result is not recorded unless RUN is 1 again when the
test's done is sampled. A RUN that rises again before such a test ends is served by it.

The macro behavioural models used by the testbench inject a fault through a package with the variables ``fault_on``,
``fault_instance``, ``fault_addr``, ``fault_bit`` and ``fault_value``. A model whose instance path, with backslashes and
spaces removed, contains ``fault_instance`` returns ``fault_value`` on that bit of that word on every read while
``fault_on`` is set. Each token in the table above matches exactly one macro, in the RTL and in the netlists. With solid
backgrounds every stuck bit at an address the macro has is caught. The models hold the last read value on ``rd_out``
while ``ce_in`` is low, where the PDK's model gives an undefined value; the design must rely on neither. Each model
also leaves its ``ce_in``, ``we_in`` and ``addr_in`` of the last clock edge in the same package, under its fail-map bit,
so that the testbench can hold the tag macro and the banks to the slot owners that the specification gives.

Resets
------

``rst_n`` resets the core domain: the pipeline, predictor, cache valid bits and replacement state, miss slots,
reissue queue, pending counts, divergent engine and memory-test sequencer with its fail flags. ``hresetn`` resets the
fabric domain: the register port, CTRL and the fabric-side copy of done and the fail map. The two synchronizers, RUN's
into ``clk`` (``u_mbist.u_run_sync``) and done's into ``hclk`` (``u_regs.u_done_sync``), have no reset. They keep
following their inputs through either reset and settle two edges of their own clock after the input does. Neither
reset touches the other domain's state. Both clocks must run while their reset is low. At other times either clock may
stop and the other domain goes on working: AHB-Lite transfers keep zero wait states while ``clk`` is stopped, loads are
served while ``hclk`` is stopped, and a crossing completes once the stopped clock runs again.

Core reset alone
~~~~~~~~~~~~~~~~

``rst_n`` is asserted asynchronously and released synchronously through ``reset_sync`` (two flops); the core flops use
the synchronized reset as a synchronous reset. Let *r* be the first ``clk`` edge that samples ``rst_n`` high.

* Load port: ``req_ready`` is forced low the moment ``rst_n`` falls, so no load is accepted at any edge while ``rst_n``
  is low. It stays low through edge *r*\ +1 and rises at edge *r*\ +2, so the first load can be accepted at edge
  *r*\ +3. If ``rst_n`` rises within the recovery window of an edge, each of these comes one edge later; the testbench
  releases ``rst_n`` at least 100 ps away from a ``clk`` edge.
* Loads in flight: every load accepted before ``rst_n`` falls is lost and returns no result and no squash. The issue
  stage is reset with the same ``rst_n``. ``sres_valid``, ``vres_valid`` and ``squash_valid`` are cleared at the second
  ``clk`` edge after ``rst_n`` falls at the latest; the compute unit ignores the result ports while ``rst_n`` is low.
* Miss interface: ``miss_valid`` is forced low the moment ``rst_n`` falls, so no request transfers after that. Every
  miss slot is freed. The fabric port facing the unit resets with ``rst_n``: it drops every outstanding request and
  drives no fill from the first edge at which ``rst_n`` is low until ``rst_n`` is high again. The unit ignores
  ``fill_valid`` while in reset.
* State after release: the cache is empty (every valid bit cleared), every predictor counter is 2 with leader 0, the
  reissue queue and the engine are empty, and every wave's pending count is zero.
* Register port: unaffected. AHB transfers go on with zero wait states, and STATUS and FAIL keep the fabric-side copy,
  so a core reset after a test has ended never changes a result that software reads.
* Memory test in progress: the test ends, and the core's done and fail flags are cleared at the same edge, the first
  or second ``clk`` edge after ``rst_n`` falls. A done that was crossing to ``hclk`` either commits the finished
  test's own map, when the fabric side sampled it before the reset, or is dropped, because the synchronized done
  falls before the commit (see Memory test, step 5). STATUS.DONE never shows with a map that the reset cleared.
* Restart: if CTRL.RUN is still 1 and has crossed to ``clk`` when the reset ends, the sequencer sees it at edge *r*\ +2
  and starts the test again from the beginning. ``req_ready`` is then high for the one cycle after edge *r*\ +2, so one
  load can be accepted at edge *r*\ +3; it completes before the test takes the macros. While the restarted test runs,
  STATUS and FAIL still show the copy from before (cleared, or the result committed before the reset), and the copy is
  loaded again when the restarted test's done rises.

Fabric reset alone
~~~~~~~~~~~~~~~~~~

``hresetn`` is used directly as a synchronous reset by every ``hclk`` flop. It is timed as an AHB input and released
synchronously by the AHB system.

* Register port: at the first ``hclk`` edge that samples ``hresetn`` low, ``hreadyout`` goes high, ``hresp`` low and
  ``hrdata`` zero, and a transfer in progress is abandoned. An address phase sampled while ``hresetn`` is low is
  ignored; masters drive IDLE in reset. The first edge that samples ``hresetn`` high also samples an address phase
  normally, so a write or read in the first cycle after the reset is served with zero wait states.
* CTRL.RUN, STATUS.DONE and FAIL read 0 after the reset.
* Core traffic: unaffected. The core sees RUN fall through its synchronizer.
* Memory test in progress: the test is not aborted. It runs to the end, clears the cache valid bits and raises done,
  sees RUN low and clears done, and the sequencer returns to idle; the load port is held until the test's end as usual.
  The result is not recorded, since RUN is 0: STATUS and FAIL stay 0. If software writes RUN = 1 while that test still
  runs, the test's done loads the copy, with the result of a complete March C- pass on every macro.
* A core done that was crossing when ``hresetn`` began is ignored for the same reason. The done synchronizer is not
  reset and may still show done after the reset, but RUN is 0 by then.

Both resets together leave the unit idle, with RUN = 0 and the copy cleared, when ``hresetn`` is first sampled low at
least one ``clk`` cycle before ``rst_n`` rises. Otherwise RUN's synchronizer may still show a RUN of 1 at edge *r*\ +2,
and the test restarts as under Core reset alone and holds ``req_ready`` low for a test's length, about 18.7 us; its
result is not recorded, since RUN is 0.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

Each reset must last long enough for every clock edge, pipeline and crossing that it clears.

.. list-table::
   :header-rows: 1
   :widths: 62 19 19

   * - Step
     - ``rst_n``
     - ``hresetn``
   * - The assertion is not a timed path (``rst_n`` through ``reset_sync`` and the reset tree, ``hresetn`` from the
       AHB system), so the first edge after it falls is not counted
     - 1 ``clk`` cycle
     - 1 ``hclk`` cycle
   * - Both ``reset_sync`` stages held low across two edges, so the release starts from a known state wherever it
       falls
     - 2 ``clk`` cycles
     -
   * - One edge of synchronous clear of the pipeline, the queue and engine control, the miss slots, the predictor, the
       valid bits and the sequencer with its fail flags (or, for ``hresetn``, the register port, CTRL and the copy).
       The synchronizers need no clear.
     - 1 ``clk`` cycle
     - 1 ``hclk`` cycle
   * - Minimum low time
     - 4 cycles, 2.86 ns
     - 2 cycles, 5.0 ns

``reset_sync`` keeps the core in reset for two more edges after ``rst_n`` rises, which is why ``req_ready`` rises only at
edge *r*\ +2. A 5 ns ``hresetn`` holds RUN low for seven ``clk`` cycles, more than the three that the core needs to see it
fall.

Where requests meet
-------------------

Several requests can meet on one line, set, wave or slot. The outcome in each case is fixed as below, or the order is
free where stated.

Same line, two loads on consecutive clocks
    Two loads of one cold line on consecutive clocks share one miss slot and one fill. At most one slot is allocated
    per clock, and each allocation compares its line with every slot in use, including the one allocated at the edge
    before, so there is one miss request for the line. Both loads are diverted and return with the line's data.

Same set, fill against hits
    A fill updates its set with a read-modify-write over two cache slots, because the tag macro has no write mask. The
    victim is the lowest invalid way, or else the pseudo-LRU way. Each set holds a three-bit pseudo-LRU tree: one bit
    picks ways 0 and 1 or ways 2 and 3, and one bit in each pair picks its way. Every lookup that hits the set, from the
    pipeline or the engine, and every fill write point the tree away from that way. ``rst_n`` clears it, which makes way
    0 the pseudo-LRU way, and the memory test leaves it unchanged. The victim's valid bit is cleared at the end of the
    read slot's tag cycle, before any bank is written, and the new line becomes valid when all eight banks are written.
    A lookup before the clear may hit the victim's old line and gets correct data; a lookup after it misses. A fill
    whose line is already valid in the set writes nothing. That is a refetch: a load that missed before the line's first
    fill was written asks for the line again once that slot is freed, and is served from the second fill's line buffer.
    Fills are written one at a time, so two fills to one set never overwrite each other's tag. At most one way hits any
    lookup.

Same wave
    Results of one wave come in request order (see Order). A scalar hit of a wave with an older load pending is
    diverted. The second such divert of a wave before its pending count returns to zero starts a wave drain (see Load
    port and credits), after which the wave's hits return on the scalar port again.

Same miss slot
    When the engine finds its line already held by a miss slot, it becomes that slot's waiter in the same clock. A slot
    with a waiter is freed only after both the cache write and the hand-over of the line to the engine. The reissue
    queue records no miss slot, because a slot may be freed and reused while an entry waits.

Fills against lookups
    Fills and the divergent engine take free cache slots, those whose stage A holds no load or a load predicted
    divergent. When a user has waited and finds no free slot, it claims one: ``req_ready`` drops for one cycle and the
    slot three clocks later reaches stage A empty. When fills and the engine both wait, they alternate.

Queue full
    The credit rule under Load port and credits keeps the reissue queue from overflowing whatever the divert pattern.
    For example, with six free entries and four loads in P to D, the credit rule keeps ``req_ready`` high (6 ≥ 4 + 2),
    unless the load in stage D is being diverted, when it needs seven. With five, it falls. While the engine streams,
    the divergent bound holds ``req_ready`` low long before the queue is this full, so the queue fills only while the
    engine waits on misses.

Memory test against traffic
    The test drains the core first and holds ``req_ready`` low until it ends. The core counts as drained only when the
    engine's head registers, its walk and every line it has in flight are empty, so a divergent load that is still
    walking when the hold begins completes from the cache before the test takes the macros. No load is lost or
    reordered.

Predictor read against update
    The read sees the old value, as given under Predictor.

Fill arrival against a miss request
    A fill for a slot and a new request from another slot may meet in one cycle; both are served. A fill is written to
    its slot's line buffer at the edge it arrives.
