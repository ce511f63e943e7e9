mutants-2: the replacement-order bench
======================================

A fault in the victim choice passed every test of CI: ``plru_way`` in ``tag_array.sv`` picking the pair with the
first pair's bit instead of the tree's root bit (line 198). A full set then evicts another way than the pseudo-LRU
one. The locked bench's reference model only refuses a miss request for a line that no fill could have evicted, so any
victim in the set passes it, and the two mutants of the grouped replacement state (power-1) survived for the same
reason.

Fix
---

``tests/cfu_replacement_tb.sv`` is a second bench of the same top, written from the interface's "Same set, fill
against hits" and "Misses and fills". It reuses the locked bench's reference model, fabric and macro models, and keeps
its own model of each set's four ways and three-bit tree. Loads go one at a time, each to a single line, with ten
idle clocks after the load returns and its fill arrives. A load of a line that the model holds must give no miss
request and return as a hit from its path (scalar result at +5, or a vector result at +10 from the idle engine). Any
other load must give exactly one miss request for its line, and the model then replaces its victim. Uniform and
divergent loads alternate, so the tree moves from pipeline hits and from engine hits.

For each of the 64 sets, the directed part fills the four ways and then takes a victim in each of the four tree
states where the root and the two pair bits name different ways. The victim's old line is loaded again, so a wrong
victim shows as a hit. A random part of 320 loads over six lines in each of 16 sets follows a core reset. At the end
the bench fails if a set missed one of those tree states or if either path gave no hit.

Sign-off runs the bench as ``[[extra_bench]]`` with ``+seed=1`` in both configurations. It counts for the coverage
and mutant checks, but not at a release. ``make replacement-bench`` runs it in the simulator, and the
``plru_root_bit`` fault holds it to the line-198 fault.

Results
-------

``signoff run signoff/jacksmelt_cfu.toml --only lock,design,bench,coverage,mutants -j 8`` (CI's first step) and
``--only faults -j 6`` on the files of ``19ad7c2``: ``ab2947f``'s RTL and locked bench with the new bench,
configuration and fault added. The draw is the one of signoff-15. CI passed on a clean clone of ``19ad7c2`` with an
empty home folder (14 steps, 17.5 minutes on eight threads).

.. code-block:: text

   PASS  bench        16 of 16 items passed, 116 s
   PASS  coverage     3 of 3 items passed, 124 s
           note: lines: 99.1% by the design's own bench alone, which is what binds at a release
           note: branches: 98.6% by the design's own bench alone, which is what binds at a release
   PASS  mutants      2 of 2 items passed, 394 s
           note: all: 90.0% by the design's own bench alone, which is what binds at a release
           note: control: 85.0% by the design's own bench alone, which is what binds at a release
   3,all,caught,cfu_replacement_tb.seed=1,"rtl/tag_array.sv:284: '!touch_way[1]' stuck at 0, ... g_plru[4].group_plru"
   96,control,caught,cfu_replacement_tb.seed=1,"rtl/tag_array.sv:281: u_reset_sync.stage2 inverted ... g_plru[4].group_plru"
   PASS  faults       9 of 9 items passed, 44 s
   plru_root_bit: the command exited with 2 and printed 'BENCH FAIL'

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-15 (locked bench)
     - mutants-2 (both benches)
   * - Mutants caught, all
     - 27 of 30
     - 28 of 30
   * - Mutants caught, control logic
     - 17 of 20
     - 18 of 20
   * - Lines, branches
     - 99.1%, 98.6%
     - 99.1%, 98.6%

The fault fails at the first probe of set 0 (seed 1). The coverage and mutant checks of CI's first step, run alone
(``--only coverage,mutants -j 4``) on a copy of the checkout with the fault applied, both fail on that run and end
``SIGNOFF FAIL``:

.. code-block:: text

   ERROR coverage     1 of 2 items passed, 138 s
           error run: run seed=1 of cfu_replacement_tb does not pass: BENCH FAIL line 0cbf0f46400, ...
   ERROR mutants      0 of 1 items passed, 153 s
           error run: with no mutant on, run seed=1 of cfu_replacement_tb does not pass on the RTL as Yosys reads it: ...

The bench's line in full:

.. code-block:: text

   BENCH FAIL line 0cbf0f46400, divergent load predicted uniform, accepted at edge 192: the model misses and replaces
   way 0; model set 0 ways 0:0f3a1b0da00 1:0c10d87a140 2:1fc23201d40 3:09790f324c0, tree root 0 pair0 0 pair1 0;
   0 miss requests where exactly one is due; seen: no miss request, squash at +5, vector result at +10

With seed 1 a run makes 1,600 loads (696 hits, 904 misses) in 39,687 clocks. It takes 1.4 to 1.7 s in sign-off's
Verilator build of this run and 2.0 s in the simulator, with the same summary lines in both. Seeds 1 to 40 pass on
the RTL in the simulator (``make replacement-bench``, 65 s). Seeds 1 to 5 fail there with the line-198 fault, and
with the update of sets 32 to 39 forced off, on scratch copies of the RTL that were not committed.

Left open
---------

* A release counts the locked bench alone, so release 1.2's figures stay 27 of 30 and 17 of 20, and the two mutants
  stay survivors there.
* The tree's reset value, and the memory test leaving the tree alone, change no output (design review), so no bench
  at the ports catches a fault in either.
* The bench gives a fill ten idle clocks to be written, which the documents do not bound. It takes a second miss
  request from one load as a failure, and none appeared in 40 seeds.
* Loads go one at a time, so the tree under hits and fills that overlap is held only by the locked bench's weaker rule.
* Sign-off's gate-level check builds the locked bench alone, so the replacement-order bench has not run on the
  synthesized or routed netlist.
