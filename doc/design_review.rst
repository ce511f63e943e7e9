Jacksmelt-CFU design review
===========================

Before any design work the plan was reviewed against the requirements by reviewers who had no part in it. They worked
concrete cases through it, recomputed its budgets and reported only faults they could show, each with a failing case.
The plan was then fixed, and the specification carries every fix. DR-14 was found later, when the specification's
reset rules were worked through the memory test's crossing. A second review of the plan, made in the same way, gave
DR-15 to DR-18; the design as built already handled three of them, and DR-16 was fixed in the RTL. DR-18 is DR-14's
case seen from the first synchronizer stage. DR-19 came from a throughput probe of the RTL, not from a review, and
changed the divergent path, so it is kept here with the others. DR-12's fix was changed in the RTL to the one given below,
with the same cycle behaviour at the ports.

Each finding is covered by a testbench run (``+test=NAME``) or by a layout run recorded in runs/. Every bench run also
carries the RTL assertions on one user of the tag macro and banks per clock, no reissue-queue overflow, at most one miss
slot per line and a one-hot tag hit. Sign-off runs all twelve runs that the design description lists, and ``make bench``
runs the same list; one run is started by name with, for example, ``make bench BENCH_PLUSARGS=+test=mbist``.

.. list-table::
   :header-rows: 1
   :widths: 7 8 40 30 15

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - serious
     - ``req_ready`` is a register, so a credit check on last clock's counts let a seventh load in with six entries free
       and every load diverted. Its write found the queue full, and an entry was lost with its wave's pending count.
     - Free entries counted for the next clock must be at least the loads in P to D plus two.
     - ``test=queue_full``
   * - DR-2
     - serious
     - A cache-slot claim made two clocks ahead landed one edge late and met an accepted load on the tag macro.
     - A claim is decided three clocks before the slot's stage A.
     - ``test=claims``
   * - DR-3
     - serious
     - Two loads of one cold line on consecutive clocks took two miss slots. Both fills wrote the line into two ways,
       and a later hit with two hit bits read another way's data.
     - One allocation per clock, compared with every slot in use and with the one being allocated. One-hot hit
       asserted.
     - ``test=same_line``
   * - DR-4
     - serious
     - A queued load recorded a miss slot that was handed over, freed and reused for another line before the load
       reached the head. It returned the other line's dwords.
     - No miss slot in a queue entry. The engine matches at the head and registers as a waiter, and a slot with a
       waiter is freed only after hand-over.
     - ``test=same_line``
   * - DR-5
     - serious
     - Lanes were marked done at the slot claim. A head load with two missing lines, other slots held, returned stale
       dwords or waited forever.
     - A lane is done only when its dword is written. A missing line is requested on the reserved slot and walked again
       after hand-over.
     - ``test=same_line``, ``test=misses``
   * - DR-6
     - serious
     - Every load used a cache slot and every divert a queue write and read, so a divergent stream cost one clock more
       per load than the requirement allows.
     - Loads predicted divergent make no cache access. Next-head bypass and queue read claims.
     - ``test=workload`` (``FIGURE divergent_clocks_per_line`` at most 1.0)
   * - DR-7
     - serious
     - With a reset synchronizer on the fabric side, the first write after ``hresetn`` ended completed while the slave
       was still in reset, and was lost.
     - Fabric flops use ``hresetn`` directly, timed as an AHB input.
     - ``test=reset_fabric``
   * - DR-8
     - serious
     - ``rst_n`` fell between edges and the registered ``req_ready`` still accepted a load that the reset then lost.
       ``miss_valid`` had the same fault.
     - Both ports are gated after their flops by the raw ``rst_n``.
     - ``test=reset_core``
   * - DR-9
     - serious
     - After a test ended with a failing macro, a core reset cleared the fail flags while done was still high, and a
       status read returned done with a clean fail map.
     - A fabric-side copy of done and the fail map, loaded on the rising synchronized done, serves every read.
     - ``test=mbist``
   * - DR-10
     - serious
     - The sketched north row needed 310.8 um of a 285 um core with 2 um halos and left no channel for the 1,633 bank
       and tag pins.
     - The 64x28 macros go under the offset stacks, bank pairs abut on their pin-free sides, and every halo and
       channel is given. Lane pins stay off the end stretches.
     - Trial floorplan and global routing (runs/)
   * - DR-11
     - serious
     - The one-clock line walk across the lane slices came to about 750 ps in SLVT with 270 um of wire.
     - A compact walk block of about 35 um square, fed by a register stage, compares 27 bits. ``VLANES`` = 16 is the
       fallback.
     - Placed timing of the walk loop at SS (runs/)
   * - DR-12
     - minor
     - Stage A (leader decode, select across lanes, 12-bit add, test multiplexer, tag setup) came to about 838 ps in
       LVT with wire.
     - Stage P reads the predictor through a registered one-hot select of ``req_pc_hash``, picks the leader and
       gathers its offset into one register. Stage A does the 48-bit add and takes the set index from bits 11:6 of
       the sum, so no per-lane set adders are needed.
     - Placed timing of stage A at SS (runs/)
   * - DR-13
     - minor
     - With writes first on the queue's single port, a burst of diverted loads kept the idle engine from the head until
       the burst ended.
     - The next-head bypass and queue read claims (DR-6).
     - ``test=claims`` (first load's latency)
   * - DR-14
     - serious
     - A core reset just after done rose cleared the fail flags and done at one edge, while the fabric side still saw
       the synchronized done high for two or three ``hclk`` edges. A copy loaded on the rising synchronized done took
       the cleared map, and a status read showed done with a clean fail map.
     - The fabric side samples the fail map one ``hclk`` edge after the synchronized done rises, and only while RUN is
       1 commits STATUS and FAIL three edges later, if the synchronized done stayed high. A reset that clears the map
       drops done early enough to cancel the commit.
     - ``test=reset_min`` (core resets across the done crossing), ``test=mbist``
   * - DR-15
     - serious
     - Loads X and Y of two lines each: the walk sends X's last line in clock 0 and Y's first in clock 1, and X's line
       misses after X has left the walk. Returning "its" lanes to not walked marked Y's, and Y's hits wrote the one
       collection register while X waited for its fill.
     - As built: each load in flight has its own context. A miss drops the younger loads' lines in flight and walks
       them again, and only the oldest load writes the collection register.
     - ``test=same_line`` (walk-ordered two-line loads whose last line misses, back to back), ``test=misses``
   * - DR-16
     - serious
     - A wave issues a hit every clock after one of its loads misses. Every later hit is diverted for order and takes a
       second cache slot in the engine, which costs a claim, so the wave runs at half a load per clock and its
       pending count never reaches zero.
     - A second divert for order of a wave before its count returns to zero holds ``req_ready``, while the engine
       streams, until the wave has drained.
     - ``test=streams`` (``FIGURE uniform_loads_per_clock_after_miss``, at least 1.0)
   * - DR-17
     - serious
     - The memory test waited only for stages P to D, the queue and the miss slots. A 32-line load still walking in
       the engine would have read test patterns, or missed and started fills, during the test.
     - As built: the core counts as empty only with the engine's head registers, walk and every context empty.
     - ``test=mbist`` (wide divergent loads still walking when the test starts)
   * - DR-18
     - serious
     - As DR-14, with the core reset landing just after the first ``hclk`` synchronizer stage captured done.
     - DR-14's sample and confirmed commit: the synchronized done falls before the commit, which is then dropped.
     - ``test=reset_min`` (a core reset in every ``hclk`` cycle of a failing test's done crossing)
   * - DR-19
     - serious
     - One-line divergent loads mixed with 15% two- or three-line loads took 1.4 to 1.6 clocks per line. Once the head
       registers filled, every diverted load took a write and a read on the queue's single port, so the queue carried
       at most one load every two clocks.
     - A head buffer of four loads ahead of the next head, and ``req_ready`` held while the streaming engine has eight
       or more loads on their way, so a stream passes through registers.
     - ``test=streams`` (mixed and two-line streams at 1.0 clock per line)
   * - DR-20
     - serious
     - The whole sign-off run on route-3 missed setup at SS by 39.1 ps on 922 endpoints, nearly all of them the walk
       block's line registers. The walk decision leaves the one-clock walk loop (lowest open lane, line select,
       27-bit compare, finishing) late and then had to reach the data enables of about 900 line flops. The oldest
       load's lane mask and the context counters also waited for it.
     - The line registers are two banks with a registered bank select. The idle bank is the engine's address stage
       and is written on that stage's clocks, so taking a load only flips the select, which is the one flop added.
       The oldest load's lane mask takes the waiting load whenever the ring empties, and the context count takes the
       walk decision as its last select.
     - All twelve bench runs, unchanged; sign-off's slack check on route-6 (setup +22.6 ps at SS, run signoff-3)

The reviewers also worked these cases without finding a fault: back-to-back uniform hits from one and from several
waves, a squash followed one clock later by a hit of the same wave, the pending count against the scalar port, a
predictor read meeting an update of the same entry, the scalar result's choice of two banks, a fill's read-modify-write
against a hit in the slot before, four fills on consecutive clocks, an empty mask and an inactive predicted leader,
memory-test entry with misses in flight and ``miss_ready`` low, the outline arithmetic, every port path against its
budget, and the March C- length. The static IR drop could not be checked from the plan, which gives no strap widths. The
power grid run checks it. The first synthesis later gave 9,671 um2 of cells, within the 10,500 um2 that the outline
arithmetic started from.

Mutants that survive the bench
------------------------------

Sign-off's mutant check on the RTL with DR-20 caught 27 of 30 drawn mutants and 18 of 20 in control logic, above its
bars of 26 and 14. Each survivor was run side by side with the real RTL under every bench run and extra stream, miss
and contention mixes, comparing every output on every clock whether valid or not, and its change was then held
against the specification and the interface. One of them, bank 3's enable stuck at 1, breaks the rule of the
specification (Cache slots and claims) that the banks are enabled from the slot owner alone, although no port shows
it. The bench therefore checks the cache macros' pins as well.

Each macro model leaves its enable, write and address pins of the last clock edge in the fault package, and the bench
checks them at every clock outside reset:

* A load predicted uniform with active lanes owns its slot. The tag macro reads its leader's set at the second edge
  after the accept edge, and the banks at the third edge are exactly the two of the leader's quad, read at that set.
* At any other edge the banks are all off, or all eight are on with one address and one direction (an engine lookup or
  a fill's write). While a memory test may run, a single macro alone may also be on.
* Outside a memory test, with no load in flight, no miss request open or outstanding and the last fill more than 200
  clocks back, neither the tag macro nor any bank is on.

Every bench run passes on the real RTL, with seeds 1 to 4, at no measurable cost in run time. Each part of the check
failed on a scratch copy of the RTL with one edit: bank 3 always enabled, the tag macro always enabled, one set bit of
the pipeline's tag address inverted, bank 5 never written and one address bit of bank 6 inverted. Run mutants-1 then
catches 28 of 30 and 18 of 20 with the same draw, and the other four survivors are left as below. Line numbers are
those of the RTL with DR-20, as the mutant report gives them.

.. list-table:: Mutants of the RTL with DR-20
   :header-rows: 1
   :widths: 28 34 38

   * - Mutant
     - What it changes
     - Outcome
   * - ``data_array.sv:36``, bank 3's enable stuck at 1
     - Bank 3 also reads in idle clocks and beside the banks of quads 0, 2 and 3, which costs power only.
     - Caught since mutants-1 by the cache macro check, in every run (``banks 00001000 enabled with no uniform
       lookup`` at the first edges after reset).
   * - ``reissue_queue.sv:96``, ``!head_space_ahead`` stuck at 0 in ``divert_past_head``
     - One queue read claim comes a clock later, so ``req_ready`` drops one edge later (``test=workload``, seed 1,
       edge 2704).
     - Left. The interface lists a queue read claim among the reasons for a low ``req_ready`` but leaves its clock to
       the head registers' state, which no port shows. The read itself still falls in a cycle whose stage D is empty,
       and throughput stays at 1.000 clocks per line in every stream.
   * - ``divergent_engine.sv:366``, ``kill_t_to_walk`` stuck at 1 in ``return_empty``
     - Once an empty pass has gone through the send register, the next load's walk adds a pass without lanes after
       its own lines. A load that is already waiting takes the walk first and the pass is dropped. Only when the pass
       must wait for the send register, under slot contention, does a load arriving then start a clock late (a
       directed case: its vector result at edge 2337 for 2336).
     - Left. The interface fixes the divergent latency only from an idle engine with no later load, and the pass
       never delays the load whose walk carries it. Throughput stays at 1.000.
   * - ``walk_block.sv:168``, ``!(|parked)`` stuck at 1 in ``finishing``
     - Nothing at the ports. Lanes are parked only while the miss register is busy, and it goes idle only at the
       hand-over that releases them, so the walk is already held whenever ``parked`` is set.
     - Left. The term is redundant. The invariant held on about 26,000 parked clocks.
   * - ``divergent_engine.sv:782``, ``head_context == walk_context`` stuck at 0 in ``walk_valid``
     - ``walk_valid`` stays set after the youngest load in flight completes. Nothing else is in flight then, so every
       use of it (parking, dropped lines, the walk step and the walk's release) is idle until the next load is taken,
       which rewrites the walk context.
     - Left. The term is redundant in every state that the engine reaches, and no port differed in over 1,000 such
       clocks.

The gated RTL of power-1 keeps these four, renumbered, and adds two. Its replacement state is clocked in eight groups
of eight sets, and each group has its own copy of the update, so the draw now picks copies that act on one group
alone:

.. list-table:: Mutants added by the grouped replacement state (power-1)
   :header-rows: 1
   :widths: 28 34 38

   * - Mutant
     - What it changes
     - Outcome
   * - ``tag_array.sv:284``, ``!touch_way[1]`` stuck at 0 in ``g_plru[4]``
     - The first tree bit of sets 32 to 39 always points to ways 0 and 1, so a fill there may evict another way than
       the reference's. Only a set filled past its four ways shows it, as a later miss on the evicted line.
     - Caught since mutants-2 by the replacement-order bench (``cfu_replacement_tb``, seed 1). It survives the
       locked bench alone, which is what a release counts.
   * - ``tag_array.sv:281``, the reset condition of ``g_plru[4]`` inverted
     - Sets 32 to 39 are cleared at each of their gate's clocks instead of updated, so their tree bits stay at 0 and
       their victims differ from the reference's, as above.
     - The same as the row above.

The locked bench's reference model checks only that a miss request never names a line that no fill could have
evicted, so it passes any victim in a full set. The replacement-order bench keeps each set's four ways and tree as
the interface gives them under "Same set, fill against hits", issues one load at a time and lets the unit go quiet
after each, and then requires a miss request for exactly the lines that the model does not hold. Its directed part
fills every one of the 64 sets and takes a victim in each tree state where the root and the two pair bits name
different ways, with hits from the pipeline and from the engine. A random part follows a core reset. The fault
``tests/faults/plru_root_bit.patch``, in which ``plru_way`` picks the pair with the first pair's bit instead of the
root (``tag_array.sv:198``), fails it at the first probe of set 0, and sign-off's faults check holds it there.

Two things remain that no bench at the ports can show. Every way of a set is invalid after ``rst_n`` or a memory
test, so fills take ways 0 to 3 in order, and the fills of ways 1 and 3 rewrite all three tree bits before the set is
full. The tree's reset value, and the memory test leaving the tree alone, therefore change no output, and a fault in
either goes uncaught. The bench also assumes that a fill is written within ten idle clocks of the load's return,
which the documents leave open.

A mutant of the retry group field (``divergent_engine.sv:573``) survived on the frozen RTL too. Every group field is
constant 0 when ``VLANES`` is 32, and sign-off proved it equivalent on the RTL with DR-20 and again in mutants-1. With
fewer lanes it becomes reachable and needs a run that retries lines in groups other than 0.
