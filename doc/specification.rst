Jacksmelt-CFU specification
===========================

Jacksmelt-CFU is the scalar constant-fetch unit of a GPU compute unit. It takes one vector load per clock from the issue
stage and guesses whether all active lanes read the same dword. When they do, it serves the load from a 16 KB scalar
cache as one 128-bit scalar result, five clocks after the request. A load whose lanes differ, or that cannot be served
on this fast path, is squashed into a reissue queue and served later by the divergent path. That path reads one
distinct line per clock and steers its dwords to the lanes. The GPU carries 96 copies, one per compute unit.

We implement the block as one flat level, ``jacksmelt_cfu``, on the ASAP7 PDK and sign it off at 1.4 GHz in the SS
corner (0.63 V, 100 C). What the ports and registers show, cycle by cycle, is in the Jacksmelt-CFU interface document;
this document covers how the block is built and why it fits.

The design
----------

The unit has two paths that share one cache. The uniform pipeline handles every request in five fixed stages and never
stalls. The divergent path takes what the pipeline diverts, one load at a time, in request order.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Unit
     - Module
     - Job
   * - uniform pipeline
     - ``uniform_pipe``
     - Predictor lookup, leader select, address, tag and data access, the deliver-or-divert decision
   * - predictor
     - ``uniform_predictor``
     - 256 entries of a 2-bit counter and a 5-bit leader lane, in flops
   * - verdict tree
     - ``verdict_tree``
     - Compares every active offset with the leader's, with the leader offset replicated to cut fan-out
   * - cache arrays
     - ``tag_array``, ``data_array``
     - Tag macro with valid bits and pseudo-LRU state in flops, eight data banks
   * - slot arbiter
     - ``slot_arbiter``
     - Grants free cache slots to fills and the engine, and makes claims
   * - miss unit
     - ``miss_unit``
     - Four miss slots with line buffers, miss requests, fills and the tag read-modify-write
   * - reissue queue
     - ``reissue_queue``
     - 64-entry FIFO in eight macros, and a pending-load count per wave
   * - divergent engine
     - ``divergent_engine``, ``walk_block``
     - Reads the queue head, forms lane addresses, walks distinct lines, collects the vector result
   * - line crossbar
     - ``line_crossbar``
     - Steers the 16 dwords of a line to ``VLANES`` lanes
   * - memory test
     - ``mbist_sequencer``
     - March C- on all 17 macros at speed, one fail flag per macro
   * - register port
     - ``ahb_regs``
     - AHB-Lite slave on ``hclk``: control, status and the fail map
   * - wrappers
     - ``sram_64x256``, ``sram_256x64``, ``sram_64x28``, ``clock_gate``, ``sync_2ff``, ``reset_sync``
     - Macros with their test multiplexer, clock gates, synchronizers

The 17 macros are one ``fakeram7_64x256`` for tags, eight ``fakeram_256x64`` data banks, four ``fakeram7_64x256`` for
reissue offsets and four ``fakeram7_64x28`` for the rest of each reissue entry. None has a bit-write mask. Each sits
behind a wrapper with the memory-test multiplexer and compare, and the macro instance inside every wrapper is named
``u_macro``.

``VLANES``, the number of lanes the divergent path resolves per clock, is 32. The requirements accept 4 to 32, and 16 is
our fallback if the walk loop does not close timing (DR-11).

Uniform pipeline
----------------

Edge 0 is the ``clk`` edge at which a load is accepted. Every stage advances on every clock.

.. list-table::
   :header-rows: 1
   :widths: 8 14 78

   * - Stage
     - Between edges
     - Work
   * - P
     - 0 and 1
     - Request in the input flops, with ``req_pc_hash`` also decoded into a one-hot select of 256 flops as it is
       registered. Predictor read through that select. Leader pick: the predicted lane if active, else the lowest
       active lane. 32:1 gather of the leader's offset into the leader offset register.
   * - A
     - 1 and 2
     - 48-bit address from the base and the leader offset. Tag macro address from bits 11:6 of that sum. The leader
       offset is registered again in four copies, each feeding eight lane comparators.
   * - T
     - 2 and 3
     - Tag read, four-way compare, miss-slot match. The two banks of the quad are enabled from the registered slot
       owner and addressed with ``{set, way}``, the way bits from the one-hot hit. Each lane's 32-bit offset compare
       against the leader copy, registered.
   * - D
     - 3 and 4
     - Bank read and quad select into the result flops. Verdict from the 32 lane matches. Decision, divert into the
       reissue queue, predictor update, miss request.
   * - out
     - 4 and 5
     - ``sres_*`` or ``squash_*`` on the ports, sampled by the compute unit at edge 5.

A uniform hit returns after 5 clocks, against the limit of 7, and its verdict after 5, against the limit of 5. The
verdict therefore has no spare clock, and paths on it are fixed in logic rather than by moving work into another stage.
The leader pick and the gather of its offset sit in stage P, so stage A starts from one registered offset (DR-12).
The predictor read is one AND-OR level over the registered select, with no index decode in the cycle. The predicted
lane's one-hot is masked by the active lanes before the gather, and the lowest active lane's offset is gathered beside
it, so the late predictor read ends in a final OR. In stage A the set index is bits 11:6 of the full sum, which depend
only on its low 12 bits, so the tag macro address waits for a 12-bit carry and not for the whole add. No per-lane set
index is formed, and the cycle behaviour at the ports is the same as with the leader chosen in stage A.

In stage D a load is delivered only if it was predicted uniform, every active offset equals the leader's, the tag hit,
and its wave has no load in the reissue queue or the divergent engine. Otherwise it is diverted: it is written into the
queue tail at edge 4 and its wave's pending count rises. A diverted load that was predicted uniform raises
``squash_valid`` in the out cycle, so the compute unit stops waiting for the fast return. A load predicted divergent is
diverted without a squash and makes no cache access. All decisions are made in stage D in request order, so a younger
load of a wave can never pass an older one. The pending count falls when the engine drives the load's vector result,
one clock before any younger load of the wave can reach the scalar port.

The predictor is read in stage P and written in stage D for every load. A read in stage P that meets an update of the
same entry in the same clock sees the old value, because the write lands at the closing edge. The exact update rule is in
the interface document, so that the reference model matches the predictor cycle for cycle.

``req_ready`` is registered. It is low in a cycle when the reissue queue is short of credit (DR-1), when a slot or
queue read claim was made in the cycle before, while the divergent path holds a stream back or a wave drains (DR-19,
DR-16, both under Divergent path), while the memory test holds the port, and in reset. Its flop is followed by an AND
with the raw ``rst_n``, so no transfer completes once a reset has begun (DR-8).

The credit check takes the queue's registered free count *F* and the number *N* of loads in stages P to D, and asks for
*F* ≥ *N* + 2, or *F* > *N* + 2 when the load in stage D is being diverted, since its write at the coming edge takes an
entry. The two extra entries cover the load on the port now and the one that the new ``req_ready`` lets in. A head read
at the coming edge would free an entry, but the check leaves it out so that it needs only the early free count and the
late divert picks between two finished compares. The rule is therefore at times one entry stricter than an exact count,
and never looser.

Cache slots and claims
----------------------

The tag macro and the data banks are single-ported and have four users: the uniform pipeline, the divergent engine, the
fill writer and, in memory test, the sequencer. A slot is one tag access, sampled at the end of the slot's stage A
cycle, and one bank access one edge later, so consecutive slots never collide. We name a slot by its A cycle *s*: the
tag address is driven in cycle *s*, tag data and the bank address in cycle *s*\ +1, and bank data in cycle *s*\ +2.

The path from the tag read to the bank address is the tightest of stage T, so the banks do not wait for the hit. They
are enabled from the registered slot owner alone: a lookup of the uniform pipeline reads the two banks of its quad, and
an engine lookup all eight, whether it hits or not. A slot that no user takes enables neither the tag macro nor any
bank. Only the two way bits of the bank address come from the compare. They are an OR of the one-hot hit and the fill's
registered victim, which never meet in one cycle, so a lookup that misses reads way 0. The scalar result flops take that
quad with ``sres_valid`` low, and the engine ignores it. The bank address and the valid-bit read each have their own
copy of the set flops, so neither waits for the other's load.

A slot whose stage A holds no load, or a load predicted divergent, is free, and the engine or a fill takes it. This is
known from flops at the start of the cycle, so the grant is an early signal. Otherwise the uniform pipeline owns the
slot. A user that has waited and finds no free slot claims one in cycle *c*: ``req_ready`` is low from edge *c*\ +1, no
load is accepted at edge *c*\ +2, and slot *c*\ +3 reaches stage A empty (DR-2). When fills and the engine both wait,
they alternate, so neither starves. The memory test does not use slots; it takes the macros through their wrappers'
test multiplexers once the core is empty.

Misses and fills
----------------

A miss in stage T diverts the load. If no miss slot holds the line and one of slots 0 to 2 is free, the miss unit
allocates the lowest free one in stage D. At most one slot is allocated per clock, and the pipeline goes first when the
engine asks in the same clock. Each allocation compares its line with every slot in use and with the slot allocated at
the edge before, which the stage T match could not yet see. Two loads of one line on consecutive clocks therefore share
one slot (DR-3). Slot 3 is reserved for the engine, so the queue head always makes progress.

Requests leave in allocation order. A four-entry FIFO of slot numbers feeds the request register, which holds
``miss_valid``, ``miss_id`` and ``miss_addr`` until ``miss_ready``.

The fabric returns each fill with its ``miss_id``, and the fill goes into that slot's line buffer on arrival, so fills
need no ready. The fill writer then updates the cache with a read-modify-write over two claimed slots, because the tag
macro has no write mask. In the read slot it reads the set, picks the victim (the lowest invalid way, else the pseudo-LRU
way) and clears the victim's valid bit at the end of the slot's T cycle, before any bank is written. In the write slot it
writes the tag word with the new tag and all eight banks, and sets the valid bit at the end of that slot's T cycle. If
the read slot finds the line already valid in the set, the fill writes nothing and only hands over, which keeps one copy
of a line per set. This happens on a refetch: a load that missed before the first fill of the line was written asks
for it again after that slot was freed. Fills are written one at a time, so two fills to one set cannot overwrite each
other's tags.

When the engine finds its line in a miss slot, it registers as the slot's waiter in the same clock. A slot with a waiter
is freed only after both the cache write and the hand-over of the line buffer to the engine. This keeps a load from
losing its line to a later eviction, which would otherwise allow livelock. A reissue entry records no miss slot, because
a slot may be freed and reused while the entry waits (DR-4).

Divergent path
--------------

The reissue queue is a FIFO of 64 entries. Offset macro *k* holds lanes 8\ *k* to 8\ *k*\ +7 (256 bits). The four 28-bit
macros hold the other 103 bits: wave (6), destination (8), PC hash (8), base (48), active mask (32) and a
predicted-uniform flag (1), which leaves 9 bits spare. A diverted load goes straight into the engine's head registers
when the queue is empty and they have room, and into the queue otherwise (DR-6, DR-13). A write at the tail has
priority over a read of the head. The engine reads the head in a cycle whose stage D holds no load, or claims
such a cycle through the load port: the claim drops ``req_ready`` for one cycle, so stage D is empty five clocks later.
Claims come at most every other clock.

Head reads are issued from flops only, because the macros stand at the ends of the block. An entry that arrives is taken
if it is still the head and the head registers have room, and is dropped otherwise. While the head registers have
room, the next entry is read right behind the one on its way. While they are full but the engine streams, with no miss
or retry holding its walk back, the head is read again in every free cycle and read cycles are claimed ahead, so the
next head lands as soon as the engine takes a load. With fewer than eight free entries a read is claimed as soon as one
is wanted, without waiting for a load in stage D, because the credit rule then lets loads in as bursts.

The queue's port limits what it can carry. A load that passes through the queue is written once and read once, 2,048
bits on a port that moves 1,024 bits per clock, so the queue alone delivers at most one load every two clocks. That is
enough for loads of two or more lines, but a stream of mostly one-line loads needs a load nearly every clock (DR-19).
Such a stream must therefore pass beside the queue, through registers, and the load port must let loads in only as
fast as the engine takes them. Two things do this.

* The head registers hold up to six loads: a head buffer of four loads in arrival order, the next head, and the address
  stage. A load arriving at the head goes into the next head when that is free and the buffer is empty, and into the
  buffer otherwise. The next head refills from the oldest buffered load, a choice made from flops, so the queue's read
  data meets only one more select. Each buffered load is 1,118 bits (offsets, base, mask, wave and destination).
* While the engine streams, with no missing line or retry holding its walk back, ``req_ready`` falls when the loads
  that may reach the engine number eight or more. These are the loads in stage P, the loads in stages A to D that own
  no cache slot (a load that owns one is predicted uniform and most likely delivered), one for the transfer on the
  port, the loads in the head registers and the entries in the queue.

The count follows from the loop's length. A load let in by the ``req_ready`` decided in cycle *c* is accepted at edge
*c*\ +2, reaches stage D in cycle *c*\ +5 and can be taken by the walk in cycle *c*\ +6, so about seven loads must
be on their way to keep a stream of one-line loads fed. When a long load stops the engine's intake, those loads arrive
anyway and must find a register. In the RTL, a bound of seven starves the walk by up to 4.5% in mixed streams, and ten
sends loads through the queue, up to 1.6 clocks per line. Eight and nine both give exactly one clock per line with
four buffered loads. With three buffered loads only eight works, and not in every mix, so the buffer has four. While
the engine waits on a miss the bound does not apply, so loads keep coming, their misses start early, and the queue
takes them.

For example, in a stream of one-line loads with one three-line load, the walk stays on the long load for two extra
clocks. The two loads behind it wait in the buffer, the bound holds back two transfers, and the walk catches up a few
clocks later without the queue being used.

The engine takes the next head, adds the base to each lane offset, and registers each lane's line address and dword
index. Since the base is common, lanes can differ only in sum bits 31:6 and the carry out of bit 31. The walk block, a
compact block of about 35 um square, compares only those 27 bits. For each group of ``VLANES`` lanes it repeats, one
clock per distinct line:

1. take the lowest active lane not yet walked,
2. compare its line with every lane of the group,
3. send the line with its lane mask into a cache slot.

This recurrence is one clock long and is the engine's critical loop (DR-11). On a hit the line is read from all eight
banks, and the crossbar writes each masked lane's dword into the 1,024-bit collection register. A lane counts as done
only when its dword is written (DR-5). On a tag miss the lanes of that line return to not walked. The engine requests
the line on slot 3, or waits on the slot that holds it, goes on walking the other lines, and writes the waiting lanes
from the line buffer at hand-over. A second missing line while the engine waits is walked again after the hand-over.
When the written mask equals the active mask, the load returns once on ``vres_*``. The next head is read and its
addresses formed while the current one walks, so a steady stream of divergent hits costs one clock per distinct line.

As built, a line leaves the walk block through a send register into its cache slot. The tag result comes back late in
the slot's T cycle and is registered before the engine acts on it, and a hit's bank line reaches the crossbar in the
next cycle. Up to four loads are in flight in the engine, each with a context that holds its wave, destination, mask and
dword indices, so the walk of the next load starts in the clock after the last line of the one before and does not wait
for that load's data. Only the oldest load writes the collection register, so results leave in walk order. When an older
load's line misses, lines of younger loads already in the send register or the T cycle are dropped and sent again, from
the walk block when it still holds that load and otherwise from two retry entries. The engine fetches or waits on one
missing line at a time. Its hand-over shares the crossbar with the bank line, so it waits for a clock without a hit, and
a ready hand-over stops new slot requests so that such a clock comes within two clocks. When the address registers are
empty, the walk block takes a new load straight from the lane adders, a clock earlier. A load's context is written as
soon as the load waits, ahead of the late walk decision. The oldest load's lanes still to be written, its wave and its
dword selects are copied into flops of their own when it becomes the oldest, so the completion test is a plain 32-lane
check and the crossbar selects come straight from flops.

For example, a load whose 32 active lanes read four different lines, all cached, takes four clocks of walk. Lanes 0 to 7
on line X go first, lanes 8 to 15 on line Y next, and so on; the vector result follows the last line's crossbar write.
When that load is the only one in the unit, it is sampled on ``vres_*`` at edge 13, counting its accept edge as edge 0.
From an idle engine a diverted load with *L* cached lines returns at edge 9 + *L*, the latency that the interface
document states with its conditions. A load with an empty mask counts as one line. Its walk sends one pass without
lanes through the send register, T and D, which takes no cache slot but keeps the load's result behind those of older
loads.

The contexts also settle a miss on a load's last line when the next load has already entered the walk (DR-15). Say
loads X and Y have two lines each, the walk sends X's last line in clock 0 and Y's first line in clock 1, and X's last
line misses. Y's lines in the send register and the T cycle are dropped, Y's lanes return to not walked in the walk
block (or go to a retry entry once the walk holds a later load), and X's missing lanes wait for the hand-over. Y's
lines go out again only after X has no lanes left to fetch, and Y writes the collection register only after X has
returned, so neither load ever takes the other's dwords.

A load that was predicted uniform, proved uniform and hit is still diverted when an older load of its wave is pending,
and the engine then spends a second cache slot on it. A wave that issues such a load every clock after a miss would
stay at that rate for good, because its pending count never reaches zero and every cache slot in stage A is owned, so
each of the engine's lookups costs a claim: half a load per clock (DR-16). The pipeline therefore keeps a flag per wave
that is set when one of the wave's loads is diverted only for order and cleared when the wave's pending count is zero.
When a second such load of a flagged wave is diverted, ``req_ready`` is held low, while the engine streams, until that
wave has nothing pending. The held loads are already in the queue or the head registers, so the drain takes about one
clock per line, and the wave's next hit is delivered on the fast path. A single divert for order holds nothing, so a
wave that issues a divergent load and then one hit costs no drain.

Memory test and register port
-----------------------------

The sequencer runs March C- with solid backgrounds on every macro at speed on ``clk``, one macro after another in
fail-map order, one operation per clock. Each read is compared in the wrapper in the cycle after it, and the sequencer
registers a sticky fail flag per macro. The operations take 26,240 clocks, 18.7 us.

When the run request rises, the sequencer raises ``test_hold``, which holds ``req_ready`` low, and clears its fail
flags. It waits at least four clocks, because a load can still enter just after the hold rises, and then until a
registered ``core_empty`` shows stages P to D, the reissue queue, the engine and the miss slots empty. The engine is
empty only when its head buffer, next head, address stage and every context are, and a context is freed only when its
load's last dword is written, so a load still walking, with lines in flight or waiting to be sent, keeps the test off
the macros (DR-17). Then it takes
the macros. Once the run request has been seen, the test always runs to the end, whatever the request does meanwhile.
At the end the sequencer clears every valid bit, because the test overwrote the cache, raises done and releases the load
port. It holds done and the fail map until the run request falls.

The register port's CTRL.RUN is a level that crosses to ``clk`` through the synchronizer inside the sequencer
(``u_mbist.u_run_sync``). Done returns through ``u_regs.u_done_sync``. Neither synchronizer has a reset. The fail map
crosses as qualified data, since it is stable whenever done is high. The fabric side keeps a copy of done and the fail
map, and reads are served only from that copy. Only a new run request or ``hresetn`` clears it, so a core reset after a
result was copied cannot turn a failing result into a pass (DR-9). An AHB transfer never waits on the core domain, so a
core reset cannot hang the bus.

The fail flags are cleared at the start of every run and by a core reset. A core reset clears done at the same edge,
but the fabric side still sees the synchronized done high for two or three ``hclk`` edges after that, so a plain load on
the rising edge could copy a cleared map together with done (DR-14). The fabric side therefore works in two steps:

1. One ``hclk`` edge after the synchronized done rises, it samples the fail map, and if RUN is 1 it starts a commit.
2. Three edges after the sample it commits STATUS.DONE and FAIL from the sample, but only if the synchronized done has
   stayed high in every cycle in between. Otherwise it drops the sample.

A reset that clears the map before the sample also drops done before it. The synchronized done then falls at the
latest one edge before the commit, even when the first synchronizer stage goes metastable, so the commit is cancelled.
A reset after the sample cannot change the sample. The copy is committed six or seven ``hclk`` edges after the core's
done rises, and STATUS and FAIL read 0 from the RUN write that starts the run until then. Each reset's effect on a
test in progress is given in the interface document.

The behavioural models of the three macros are our own, because the PDK ships none for the 64x256 and 64x28 parts and
its 256x64 model ORs new data into the old on a write. Ours write correctly, read in one cycle, and hold the last read
value while the macro is not enabled. The design relies on neither that nor the PDK's undefined output.

Protocol models
---------------

The load protocol, and the pipeline that reads and writes its state, are model-checked with two small Murphi models in
model/. ``make model`` compiles each with Rumur and runs it, and a model passes only when it finishes within five
minutes with no error. In the runs below every cover was reached. Both are at the smallest size at which requests
collide: two waves, two lanes, two lines, at most two loads per wave, a two-entry reissue queue and two miss slots, one
for the pipeline and one reserved for the engine. A line's data is its own name, so any mix-up of lines shows as wrong
data.

The message model (``cfu_messages.m``) exchanges squashes, scalar and vector results, miss requests, fills and
hand-overs between the issue stage, the unit and the fabric, one message at a time and with no timing. A load is
accepted and decided in one step with a free choice of prediction and leader, at most three loads are in flight and the
cache holds one line. A message that its receiver's state does not expect is an error. It checks that a load is
squashed at most once, that a squashed load's data never reaches the register file, that a load predicted uniform
returns on the vector port only after its squash, that results of a wave come in order with memory's data, that fills
answer only outstanding requests, that no line has two miss slots and a slot at most one waiter, and that the pending
counts match the loads in the queue and the engine. A liveness property asks that the engine can always return to
idle, so every queue head returns.

The pipeline model (``cfu_pipeline.m``) takes one rule per clock and follows stages P to D, a one-entry predictor whose
stage P read sees the old value, the slot claims three clocks ahead, a cache of one set with two ways, valid bits and
replacement state, the fill writer's read-modify-write over two slots, the allocation compare with the slot allocated at
the edge before, the queue with its bypass and read claims, the engine's head and next head with a state per lane, the
hand-over and the credit rule. ``make model`` also runs a copy with a one-way set, so that every fill evicts. It checks
one copy of a line per set, data in every valid way, a one-hot hit, one miss slot per line, one allocation per clock,
no queue overflow, a claimed slot that reaches stage A empty, result order and data, and that the queue head makes
progress within nine clocks that it does not spend waiting on the fabric. Its covers reach the cases of DR-1 to DR-5, a
queue read claim and the bypass.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Model
     - States
     - Rules fired
     - Time, 4 threads
   * - message model
     - 1,140,231
     - 4,270,567
     - 65 s
   * - pipeline model, two ways
     - 5,977,739
     - 11,211,529
     - 115 s
   * - pipeline model, one way
     - 6,676,429
     - 13,057,054
     - 136 s

The pipeline model found one fault: when the hand-over of one missing line came in the same clock as a second line's
tag miss, the second line's lanes waited for a hand-over that never came, and the load never returned. A miss seen in
the clock of a hand-over now makes its own request. In the RTL the walk block parks those lanes and releases them in
the same clock, which is equally correct. The trace is written up as a test case in tests/cases/.

Two choices were made to fit the time limit. The model takes the leader of a uniform load to be its lowest active lane,
since for such a load every lane gives the same line. Progress of the queue head is checked as a bound of nine clocks
rather than as a liveness property (the one-way set needs all nine).

The models leave out the memory test, the resets and the register port, the address arithmetic (lanes name lines, not
addresses) and lane groups. The pipeline model's engine holds one load at a time, so the RTL's four loads in flight, its
retry entries, the resending of a younger load's lines behind a miss and the queue's read-ahead and repeated head reads
are covered by the testbench only, as are the head buffer and the two holds on ``req_ready`` that keep a stream out
of the queue and let a wave drain, since they only lower ``req_ready``. It also uses the exact credit count and a simpler queue read and read claim than the
RTL, whose stricter credit rule is safe whenever the exact one is.

Clocks, resets and test
-----------------------

Both clocks enter on the north edge. ``clk`` is 714 ps in the ``func`` and ``mbist`` modes and 10 ns in ``shift``.
``hclk`` is 2.5 ns in ``func`` and ``mbist``, asynchronous to ``clk``, and 10 ns in ``shift``. The only crossings are the
run request, done and the qualified fail map, each with a maximum delay of one core period (714 ps) and no hold check,
and ``rst_n`` into ``reset_sync``.

Core flops use a synchronous reset from ``reset_sync``, which asserts asynchronously and releases after two ``clk``
edges, because the PDK's scan flops have no asynchronous reset. Only control state is reset: valid bits, counters,
pointers, the predictor and the sequencer. Datapath registers are not. A flop with a reset that sits behind a clock gate
must have the gate enabled while reset is asserted, or the reset never reaches it. Fabric flops use ``hresetn`` directly
as a synchronous reset. The AHB system already releases it synchronously to ``hclk``, and it is timed as an AHB input; a
synchronizer would hold the slave in reset for an address phase that AHB-Lite gives it no way to refuse (DR-7). The
miss and fill interface resets with ``rst_n``, and the fabric port facing the unit resets with it too, because a fill for
a slot issued before the reset would otherwise be taken for a new one. The minimum lengths are 4 ``clk`` cycles (2.86
ns) for ``rst_n`` and 2 ``hclk`` cycles (5.0 ns) for ``hresetn``; the interface document derives them.

Clock gates sit on pipeline stage registers that carry no load, on the engine and collection registers when idle, on the
predictor entries and counters when not written, and on the sequencer outside memory test. Control and address registers
that hold their value in most cycles are gated too: the pending-load counts, the valid bits and replacement state, the
miss-slot lines and request registers, the engine's retry, send and miss registers, and the order flags. The walk
state and the tag array's T-cycle set and tag stay on the free clock, since behind a gate they launched 40 to 60 ps
late into ungated registers on the tightest paths (power-1). The 256 predictor entries' gates hang below one gate that
opens only for an update. These gates take their enables from flops or
a few gates after them, not from a late decision such as a divert or a slot grant, because the gate stands above its
flops in the clock tree. In route-1 a gate's clock arrived 117 ps before its flops' clock, and the gate asked 86 ps of
setup at SS against 40 ps for a flop. Where the exact condition is late, the enable is a wider one from flops and the
register keeps its own condition. The ``clock_gate`` wrapper holds one ``ICGx2_ASAP7_75t_L``, the PDK's latch-based gate
in LVT like every other clock cell, with its test enable on ``scan_en``. Flops and clock buffers are LVT.

Every flop is a scan flop (``SDFH*``, inverting output) except the two ``reset_sync`` stages, which need an asynchronous
clear that the scan flops lack, and the first stage of each synchronizer. The flops are stitched by location after the
first global placement into chains of about 500 flops, and no chain mixes the two clock domains. ``scan_en`` is
distributed on a buffer tree. The stitch gives the last scan port to the ``hclk`` flops and cuts the ``clk`` flops into
strips of equal count from west to east, one per remaining port. Of the 20,838 flops of the frozen RTL, 20,791 are
``clk`` flops and 47 ``hclk`` flops, so chains of about 500 need 42 core chains and one fabric chain, 43 ports in all
(``SCAN_CHAINS`` = 43 in the package). After the clock tree is built, each chain is put in the order of the clock
leaves it passes, keeping its flops and ports, which cuts the hold buffers on scan inputs. A shift at 100 MHz loads a
500-flop chain in 5 us.

The clock trees hang the macros' clock pins on the register tree, through a buffer of their own at each channel's mouth.
Neither the requirements nor the plan give a skew limit, so we hold our own: at each corner the latencies of a clock's
registers and macro clock pins may spread over at most 5% of its period (35.7 ps on ``clk``, 125 ps on ``hclk``). That
keeps each of them within 5% of the period of the mean, the window that the port budgets allow registers on port
paths. ``make clock-report`` measures it at SS, TT and FF on the routed layout.

The ``mbist`` timing mode holds the memory-test select register at 1 by case analysis and ``func`` holds it at 0, so every
macro path is timed in one of the two. Both hold ``scan_en`` at 0. ``shift`` leaves ``scan_en`` free, so that its
change between shift and capture is timed at the 10 ns shift clock to the SE pin of every scan flop and clock gate,
within the scan ports' budget of 2 ns. Nothing else changes against a ``shift`` mode with ``scan_en`` held at 1,
because the PDK gives the scan flops' D and SI pins and the gates' enables a setup and hold check that no value of SE
turns off.

SLVT cells are used only where timing needs it and stay under 35% of cells, which our own script counts. Stage T, the
crossbar stage after a bank read and the walk block are expected to need SLVT, so that share is budgeted from the first
placement. The first synthesis used SLVT for 11.6% of its cells.

Timing budgets
--------------

Every register-to-register path has the 714 ps period less 20 ps of setup uncertainty. Cells and wires are derated by 5%
late, and the macros, which have a typical view only, by 10%. From the PDK's SS Liberty we take about 80 ps
clock-to-output and 40 ps setup for an LVT scan flop at 10 ps clock slew and a few fF of load. The macros' 218 ps
clock-to-output and 50 ps setup come from their Liberty, which is typical-only, so every figure resting on them is an
estimate. That leaves this much logic and wire delay, before derate, for each kind of path:

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - Path
     - Sum
     - Logic and wire
   * - flop to flop
     - (694 - 40) / 1.05 - 80
     - 543 ps
   * - flop to macro input
     - (694 - 50) / 1.05 - 80
     - 533 ps
   * - macro output to flop
     - (694 - 40 - 218 x 1.10) / 1.05
     - 394 ps
   * - macro output to macro input
     - (694 - 50 - 218 x 1.10) / 1.05
     - 385 ps

With LVT gates at 15 to 25 ps each, that is about 20 gates for a flop-to-flop stage and 15 after a macro read. Each stage
fits as follows.

.. list-table::
   :header-rows: 1
   :widths: 12 52 18 18

   * - Stage
     - Longest path
     - Kind
     - Budget
   * - P
     - predictor read through the one-hot select, predicted lane masked by the active lanes, 32:1 gather of its
       offset, final OR with the lowest active lane's offset, leader offset register
     - flop to flop
     - 543 ps
   * - A
     - low 12 bits of the address add, test multiplexer, tag macro address
     - flop to macro
     - 533 ps
   * - A
     - 48-bit address add, address and tag flops of stage T
     - flop to flop
     - 543 ps
   * - T
     - tag read, four 36-bit compares, one-hot hit ORed into the two way bits of the bank address
     - macro to macro
     - 385 ps
   * - T
     - leader copy to 8 lanes, 32-bit offset compare, registered match
     - flop to flop
     - 543 ps
   * - D
     - bank read, 4:1 quad select, wire to the result flops
     - macro to flop
     - 394 ps
   * - D
     - 32-input match AND, decision, queue write enable and data to the macros
     - flop to macro
     - 533 ps
   * - walk
     - pick lowest lane, 32:1 select of 27 bits, broadcast, compare, update
     - flop to flop
     - 543 ps
   * - crossbar
     - bank read, 16:1 dword select per lane across the lane slices
     - macro to flop
     - 394 ps

The port budgets leave the following inside the block, from the port to the first flop's setup or from the clock edge
to the port:

.. list-table::
   :header-rows: 1
   :widths: 30 18 52

   * - Ports
     - External
     - Left inside the block
   * - ``req_*`` in
     - 285 ps
     - (694 - 285 - 40) / 1.05 = 351 ps to the input flops
   * - ``fill_*``, ``miss_ready`` in
     - 360 ps
     - (694 - 360 - 40) / 1.05 = 280 ps to the line buffers and request queue
   * - ``sres_*``, ``vres_*`` out
     - 320 ps
     - 694 - 320 = 374 ps for clock insertion, clock-to-output and wire
   * - ``miss_*``, ``squash_*``, ``req_ready`` out
     - 360 ps
     - 694 - 360 = 334 ps, including the ``rst_n`` gate on ``req_ready`` and ``miss_valid``
   * - AHB-Lite in and out
     - 1.1 ns
     - 2,500 - 20 - 1,100 = 1,380 ps on ``hclk``
   * - scan ports
     - 20% of the period
     - 8 ns in ``shift``

So every south-edge port flop must sit directly above its pin. Measured figures: first placed timing per mode, see
runs/.

Floorplan
---------

Sizes
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 16 12 18 20

   * - Item
     - Size (um)
     - Count
     - Area each (um2)
     - Area (um2)
   * - ``fakeram7_64x256`` (tag and offsets)
     - 33.25 x 46.80
     - 5
     - 1,556.10
     - 7,780.50
   * - ``fakeram_256x64`` (data banks)
     - 16.72 x 42.00
     - 8
     - 702.24
     - 5,617.92
   * - ``fakeram7_64x28`` (entries)
     - 14.63 x 6.00
     - 4
     - 87.78
     - 351.12
   * - macros together
     -
     - 17
     -
     - 13,749.54
   * - standard cells, first synthesis
     -
     - 65,240
     -
     - 9,671

The first synthesis (run synth-1 in runs/) maps the design at ``VLANES`` = 32 at the SS corner with LVT and SLVT cells,
keeping every register. It gives 65,240 cells, 15,923 of them flops, and the 17 macros. That is below the 78,000 that the
plan expected, so ``VLANES`` stays at 32, and 65,240 cells is now the planned size.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Unit
     - Cells
     - Flops
   * - ``u_engine``
     - 28,781
     - 5,420
   * - ``u_pipe``
     - 18,365
     - 6,829
   * - top level
     - 4,309
     - 0
   * - ``u_miss``
     - 3,722
     - 2,341
   * - ``u_queue``
     - 3,594
     - 547
   * - ``u_mbist``
     - 3,293
     - 93
   * - ``u_tags``
     - 2,406
     - 640
   * - ``u_data``
     - 594
     - 0
   * - ``u_regs``
     - 161
     - 48
   * - ``u_reset_sync``
     - 4
     - 2
   * - ``u_slots``
     - 11
     - 3
   * - total
     - 65,240
     - 15,923

Synthesis reports 23,063 um2 for the whole netlist, which includes 13,392 um2 of macro area as their Liberty gives
it, so the standard cells take 9,671 um2, 0.148 um2 per cell on average. Flops are 4,644 um2 of that. The plan assumed
about 0.135 um2 per cell, or about 10,500 um2, so its first estimate holds.

Utilization is the floorplan figure: the standard-cell area of the placed netlist over the core area less the macros.
The placed netlist is the one that the placement stage writes, so the figure counts the scan flops, the port buffers,
the taps and the placement's own timing repair, but none of the cells that the clock tree, hold repair and routing add
later, and no filler or decap cells. This figure sized the outline at RTL freeze, and the utilization check (``make
check-utilization``) holds the placed design to at most 56.0%, with no tolerance. A placed design over that fails the
check unless the pending list carries a ``placed-utilization`` row with the figure and its cause, and the check then
reports the miss as open. The routed layout reads higher, and each run
record gives its routed figure with the added cells by kind.

The synthesized cells alone would need a core of
9,671 / 0.56 + 13,750 = 31,020 um2 for 56%, but the scan flops are larger than the plain flops of synthesis (0.3645
against 0.2916 um2 for the x1 cell), and placement and timing repair add buffers. The placed first netlist has 10,960
um2 of cells after the scan swap and 11,660 um2 after repair, so the trial layout's core is 294.3 by 117.72 um
(flow/settings.tcl), 2.5 to 1 and 34,645 um2. That leaves 20,896 um2 beside the macros, which the repaired cells fill to
56%. The top edge sits on the 2.16 um grid where rows and M4 tracks meet. The outline is fixed at RTL freeze from the
trial layout's cell area, snapped to the 0.27 um rows and the 0.054 um sites, and the long side faces south, toward the
compute unit. The figures below are worked for the trial outline.

RTL freeze and outline
~~~~~~~~~~~~~~~~~~~~~~

The RTL is frozen at commit ``96e8c79``. Any later change to rtl/ needs a reason from a report, a review finding or a
failing test, named in its commit. The changes since the first synthesis grew the design to 75,364 cells with
20,838 flops: the divergent engine's head buffer and per-load contexts (DR-15, DR-19), the wave drain on ``req_ready``
(DR-16), the walk block's data enables in place of its 33 clock gates (route-1), and 43 scan chains for the larger flop
count (42 on ``clk`` and one on ``hclk``, about 495 flops each).

After the freeze the walk block's line registers became two banks with a registered select, one of them the engine's
address stage, because the walk decision reached those registers 39.1 ps too late at SS in the whole sign-off run on
route-3 (DR-20). The engine's head buffer now declares each entry's registers in the entry's own scope, since
sign-off's RTL check read the array words, written on four gated clocks, as a memory it could not map. Synthesis then
gives 74,939 cells with 20,839 flops.

Release 1.1 changes the RTL for area, with the ports' behaviour unchanged (run area-1). The kit's scan flops have a
QN output only, and synthesis keeps every register's polarity for the equivalence check, so a register read as its
true value needs an inverter. The A-stage offsets, the scalar and squash results and the vector collection register
only feed the next stage or a port, so they now hold their complement, which takes 3,239 inverters out. Each predictor
entry's leader has its own clock gate, which takes the empty-mask hold, in place of a hold multiplexer on each of its
1,280 flops. Synthesis, which now also builds for area and keeps the smaller netlist, gives 69,755 standard cells with
20,839 flops and 569 clock gates.

After release 1.1 we gated the registers that were still clocked in every cycle, because sign-off's power check on
the workload put most of the 27.6 mW of standard-cell power in the full-rate clock tree and in flops that hold their
value (power-0). 1,881 of the 2,156 ungated flops on ``clk`` now sit behind 32 new clock gates, with the function of
every register and the ports' behaviour unchanged. Synthesis gives 69,339 standard cells with 20,840 flops and 601
clock gates, in 24,845.5 um2 with the macros.

The outline is fixed from the frozen netlist's placed cells, 13,962 um2 after placement repair with the taps. At 56%
they need 24,932 um2 beside the 13,750 um2 of macros, so the core is 311.472 by 124.2 um (38,685 um2, 2.51 to 1). The
width is a whole number of sites and the height a multiple of 2.16 um. With the 1.08 um margin on every side, the die
is 313.632 by 126.36 um, or 39,631 um2. These figures join the specification's limits. The clock tree, hold repair
and timing repair add cells after placement, so the routed layout reads higher than 56%. The macro arrangement and the pin figures below were worked for the trial outline. The frozen
outline keeps the arrangement and adds 17.2 um of width and 6.5 um of height, which go to the rows beside the macros.

Macro arrangement
~~~~~~~~~~~~~~~~~

The datapath is sliced by lane. Each lane's input flops, offset compare, address adder, crossbar column and result flops
are placed above its own pins, and the 512-bit line bus runs east to west above the lane slices. The macros stand in one
band along the north edge, with the offset macros at the two ends.

* The data banks and the tag macro stand along the north edge in the middle, as mirrored pairs. PDK macro pins are all
  on the left edge on M4, so the west macro of a pair is mirrored (MY) and the east one is not, and their pin edges face
  a shared channel. Neighbouring pairs abut on their pin-free sides. The tag macro stands alone in the middle, with its
  pin edge facing its own channel.
* The offset macros stand two high at the west end (lanes 0 to 15) and the east end (lanes 16 to 31), with their pin
  edges facing inward. Under each stack the two 64x28 macros sit side by side (29.26 um, within the stack's 33.25 um).
* The walk block, about 35 um square, sits between the lane adders and the banks in the middle.
* The register port, sequencer control, clocks and scan logic sit under the tag channel, close to the north pins.

Across the north band the macros take 2 x 33.25 + 8 x 16.72 + 33.25 = 233.51 um of the 294.3 um core. Channels carry
only wiring, the M4 pin stubs and their climb to M5 and M6, from which the escapes run south over the macros, since the
macros block M1 to M4 only. The widths are set in the floorplan settings (flow/settings.tcl):

.. list-table::
   :header-rows: 1
   :widths: 40 14 46

   * - Gap
     - Width
     - Reason
   * - bank pair channel, 4 of them
     - 5.0 um
     - 278 pins on two 42 um edges
   * - tag channel
     - 6.0 um
     - 521 pins on one 46.8 um edge
   * - halo on a pin edge facing rows
     - 2.16 um
     - room for hold buffers at the macro pins
   * - halo on other macro edges
     - 1.08 um
     - four rows
   * - pin-free sides of neighbouring pairs
     - 0
     - abutted
   * - end stack to the first bank, each side
     - 17.4 um
     - what is left: (294.3 - 233.51 - 4 x 5.0 - 6.0) / 2, for 521 pins per offset macro

Vertically, an end stack with its 64x28 pair is 2 x 46.8 + 6.0 = 99.6 um of the 117.72 um core, which leaves 18.1 um
under it, 17.0 um of rows after the halo. The bank pairs are 42.0 um tall and the tag 46.8 um, which leaves 75.7 um and
70.9 um under them for the lane slices.

Pins
~~~~

All wide buses and the squash are on the south edge, in the compute unit's pin order. The team writes that order with a
script; the flow writes it to the pin order file. Each lane's offset and vector-result bits stand side by side. The
south pins use the two vertical layers that pass over the macros, M5 (48 nm pitch) and M7 (64 nm pitch), as read from
the PDK's technology LEF. Pins alternate between them on slots of one M7 pitch, so each layer carries a pin every 128
nm, twice the M7 track pitch and more than twice the M5 pitch. The 2,952 south pins then need 2,952 x 0.064 = 188.9 um,
about 190 um with the slots lost to M5 supply straps. That fits between the end stacks, 294.3 - 2 x 33.25 = 227.8 um,
with about 19 um to spare on each side, so the pins stay off the stretches under the stacks.

The north edge holds the other signals: both clocks, both resets, the 86 AHB-Lite signals and 2 x ``SCAN_CHAINS`` + 1
scan ports, 157 signals in all.

Power
-----

Rails are on M1 and M2, and the main mesh on M8 and M9, which carry no signals. A sparse M5 and M6 pair stays clear of
the south pin field and joins the macros' M4 supply pins. The block is fed by the GPU's bumps over it, taken as one bump
per rail every 50 um in each direction, with the sign-off's feed points on the M9 straps under each bump. Strap widths
and pitches are in the floorplan settings.

A first estimate is 80 mW, of which 43 mW is in macros (13 x 3 mW for the 64x256 and 256x64 parts and 4 x 1 mW for the
64x28), on the 0.0346 mm2 core. Its 37 mW of logic assumed about 10,500 um2 of cells, close to the 9,671 um2 of the
first synthesis. At the TT supply of 0.70 V, which the PDK's TT Liberty gives, that is 114 mA, or 2.3 W/mm2. A 50 um
bump tile (2,500 um2) then draws about 8 mA from its bump, and a 256x64 bank alone 4.3 mA.

Standard-cell power is the sign-off's total power less its macro power (``power_mw`` less ``macro_power_mw``),
measured at TT in the functional mode on the testbench's workload. Release 1.1 measured 27.604 mW on the frozen
database (signoff-11) and 27.959 mW on the ECO database (signoff-12). The next release must be at least 10% lower on
each, so the power check (``make check-power``) reads both runs' reports and holds the frozen database to at most
24.84 mW and the ECO database to at most 25.16 mW, with no tolerance. A database over its target fails the check
unless the pending list carries a ``standard-cell-power`` row that gives the measured figure in mW, or a higher one,
with its cause, and the check then reports the miss as open. A missing report or figure fails. The power breakdown
(``make power-breakdown``) divides one run's standard-cell power by cell class, module, clock rate, clock gate and
register, and the run records quote it.

The static drop limit is 3% per rail at TT. The drop is computed at the typical corner, so the budget is 3% of 0.70 V,
21 mV on VDD and 21 mV on VSS. This 3% is the block's own share; the GPU's grid above the bumps has its own, since the
drops of the levels add. We plan to split it evenly:

============================================  ==========
Part of the grid                              Budget
============================================  ==========
M8 and M9 mesh, from the bumps                7 mV
M5 and M6 straps and the via stack to M4      7 mV
M1 and M2 rails and their vias                7 mV
============================================  ==========

The macros' current enters through the M5 straps onto their M4 pins, so the M5 and M6 pair is dense enough over the
macros and the banks in particular. Measured figures: static IR drop per rail, see runs/.

Kit-update ECO
--------------

Late in the project the foundry releases a kit update after a yield review and back-end recharacterization. Our own
script applies it to a copy of the installed kit outside the repository:

* every cell whose name carries ``xp25``, ``xp33``, ``xp5`` or ``xp67`` is made dont-use in every Vt; filler cells are
  not drive cells and stay usable,
* wire capacitance per unit length rises 12% on M1 to M3 and 8% on M4 to M7, in the layer RC settings and the
  extraction rules alike.

The ECO runs as a script on the frozen routed database, whose RTL and scripts stay as they are. Each banned instance is
swapped to the nearest legal cell of the same function and Vt (for example ``NAND2xp5`` to ``NAND2x1``). Its neighbours are
legalized with the least displacement, timing is repaired by sizing first, and the changed nets are rerouted
incrementally. No macro or pin moves. An instance counts as changed if its cell, place or connections differ, or if it
is added or removed. The changed share among all standard cells other than the banned ones, fill and tap cells aside,
must be at most 8%, and our own script measures it. The ECO database has its own sign-off configuration with the same
limits, a ``[frozen]`` table and its own targets, and it is the release.

The frozen design is not built around the update. Its placement spreads the 56% utilization evenly so that widened
cells can legalize in place, and the added capacitance falls hardest on the leader fan-out in stage T and on the
crossbar, which are the paths to watch. Measured figures: banned instances, changed share and timing after the ECO, see
runs/.
