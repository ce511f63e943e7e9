mutants-1: the cache macro check against the surviving mutants
===============================================================

``signoff run signoff/jacksmelt_cfu.toml --only design,bench -j 2`` and then ``--only mutants -j 2`` on the RTL with
DR-20 and the testbench of ``ebead30``. The RTL, the seed and the mutant settings are those of the run before, so the
draw is the same 30 mutants over all modules and 20 in control logic.

.. code-block:: text

   PASS  design       14 of 14 items passed, 5 s
   PASS  bench        16 of 16 items passed, 39 s
   PASS  mutants      2 of 2 items passed, 538 s
           note: survivor 1 (all): rtl/reissue_queue.sv:96: '!head_space_ahead' stuck at 0, in the logic of u_queue.divert_past_head
           note: survivor 21 (all): rtl/divergent_engine.sv:366: u_engine.kill_t_to_walk stuck at 1 in 'kill_t_to_walk && t_empty', in the logic of u_engine.u_walk.return_empty
           note: survivor 103 (control): rtl/walk_block.sv:168: '!(|parked)' stuck at 1, in the logic of u_engine.u_walk.finishing
           note: survivor 105 (control): rtl/divergent_engine.sv:782: 'head_context == walk_context' stuck at 0, in the logic of u_engine.walk_valid

Cause
-----

Mutant 14 holds bank 3's enable at 1, so bank 3 reads in every clock, beside the two banks of any other quad and in
idle clocks. No port changes, since every reader of bank 3 enables it anyway and the scalar result takes only its own
quad. The specification still rules it out, because the banks are enabled from the slot owner alone, and a slot that
no user takes enables no macro.

Fix
---

The macro models now leave their enable, write and address pins of each clock edge in the fault package, and the bench
holds the tag macro and the banks to their slot owners in every clock outside reset (the rules are listed in the design
review). Mutant 14 now fails in every one of the twelve runs, first with these lines:

.. code-block:: text

   ERROR 17136: edge 24: banks 00001000 enabled with no uniform lookup
   ERROR 17850: edge 25: banks 00001000 enabled with no uniform lookup

Each part of the check was also seen to fail on a scratch copy of the RTL with one edit, none of them committed:

.. list-table::
   :header-rows: 1

   * - Edit
     - First message
   * - bank 3's enable held at 1
     - ``banks 00001000 enabled with no uniform lookup``, and at a uniform lookup ``banks ... enabled, 00000000
       written, at a uniform lookup of quad ...``
   * - tag macro enable held at 1
     - ``tag macro enable 1, banks 00000000 enabled, with no load in flight and no fill to write``
   * - bit 0 of the pipeline's set inverted at the tag macro
     - ``tag macro enable 1 write 0 address 1 at a uniform lookup of set 0``
   * - bank 5 never written
     - ``banks 11011111 written of all eight enabled``
   * - bit 4 of bank 6's address inverted
     - ``bank 6 address c at a uniform lookup of set 7``, and ``bank 6 address ..., bank 0 address ...``

On the real RTL every run passes with seeds 1 to 4, and the four-state reset check passes with the new models. Run
back to back on one core, the twelve runs took 18.7 s and 19.3 s before the change and 18.2 s and 19.3 s after it.
Each run prints how often the check applied, for example 893 uniform lookups and 89 idle clocks in ``test=workload``.

.. list-table::
   :header-rows: 1

   * - Mutants caught
     - Before, on the same RTL
     - mutants-1
   * - all modules (bar 26 of 30)
     - 27 of 30
     - 28 of 30
   * - control logic (bar 14 of 20)
     - 18 of 20
     - 18 of 20

The four survivors change nothing that the specification or the interface fixes, and the design review's table gives
the reason for each. Mutant 21 was also run side by side with the real RTL in eight of the runs, and every vector
result came at the same edge.

Not run here: the gate-level runs of the bench, whose macros use the same models, and coverage. The tokens that the
models match are the ones that select faults, which the interface gives as matching one macro each in the netlists too.
