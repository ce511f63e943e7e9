power-0: where release 1.1's standard-cell power goes
=====================================================

The next release must bring standard-cell power (the sign-off's ``power_mw`` less ``macro_power_mw``, at TT in the
functional mode on the testbench's workload) at least 10% below release 1.1 on each database. Release 1.1 measured
27.604 mW on the frozen database (signoff-11, 137.223 less 109.618 mW) and 27.959 mW on the ECO database (signoff-12,
137.243 less 109.284 mW), so the targets are 24.84 and 25.16 mW, and about 2.8 mW must go from each. Run power-0 is
the record before any change. No flow or sign-off run was made. ``make power-breakdown`` read signoff-11's and
signoff-12's ``report.json``, ``power/instances.tsv`` and ``activity/activity.tcl`` with the routed DEF of each
database (the ECO's is the ECO stage's final DEF), and ``make check-power`` read both reports:

.. code-block:: text

   power: FAIL, frozen 27.604 mW of standard cells (.../signoff/jacksmelt_cfu), at most 24.84 mW, baseline 27.604 mW (signoff-11)
   power: FAIL, ECO 27.959 mW of standard cells (.../signoff/jacksmelt_cfu_eco), at most 25.16 mW, baseline 27.959 mW (signoff-12)

The instance powers of ``instances.tsv`` add up to exactly the report's figure on both runs (27.604 and 27.959 mW).
The ECO database has five more cells and runs the same workload, so its breakdown differs from the frozen one mainly
by the kit update's wire capacitance, which raises switching power by 0.391 mW and standard-cell power by 0.355 mW,
spread over every class. The tables below are
the frozen database's. The ECO's figure is given beside it where it differs by more than 0.05 mW.

By cell class
-------------

.. code-block:: text

   class                        count   internal  switching    leakage      total      share
   clock tree buffers            1318      3.569      4.068      0.009      7.646      27.7%   (ECO 7.747)
   clock gates                    569      0.325      0.026      0.002      0.354       1.3%
   flops                        20839      7.998      0.862      0.062      8.922      32.3%   (ECO 8.981)
   hold, input port              4783      1.397      0.432      0.005      1.834       6.6%
   hold, macro data pin          5695      0.254      0.069      0.007      0.330       1.2%
   hold, scan input SI           2290      0.034      0.008      0.002      0.045       0.2%
   hold, register to register    2497      0.147      0.036      0.003      0.185       0.7%
   hold, other                      5      0.000      0.000      0.000      0.000       0.0%
   setup repair                 14852      0.608      2.827      0.100      3.535      12.8%   (ECO 3.621)
   slew repair                    176      0.017      0.093      0.001      0.110       0.4%
   port buffers                  3070      0.486      1.542      0.003      2.031       7.4%   (ECO 2.155)
   scan_en tree                   471      0.000      0.000      0.004      0.004       0.0%
   logic                        43849      0.809      1.655      0.144      2.607       9.4%
   all standard cells          100414     15.645     11.617      0.342     27.604     100.0%   (ECO 27.959)

LVT cells take 23.763 mW and SLVT cells 3.842 mW. Leakage is 0.342 mW in all, so threshold voltage is no lever here.

By module, with columns for the main classes (a module's row leaves out the modules below it, and cells without an
RTL name go with the registers their fan-out reaches, as in the area breakdown):

.. code-block:: text

   module                 count   total  tree  flops  hold  setup  ports  logic
   u_engine               38506   8.105  1.546 2.619  0.155  2.143  0.125  1.432
   u_engine.u_walk        10704   0.924  0.100 0.334  0.002  0.303  0.000  0.164
   u_pipe                 19632   5.956  0.780 2.591  1.409  0.357  0.407  0.393
   u_pipe.u_predictor      3850   2.757  2.406 0.039  0.002  0.028  0.000  0.012
   u_miss                  5760   4.332  0.411 1.345  0.611  0.394  1.496  0.015
   u_queue                 7113   2.452  1.077 0.937  0.145  0.057  0.000  0.236
   u_tags                  5631   1.716  0.630 0.875  0.003  0.122  0.001  0.080
   u_data                  3377   0.637  0.379 0.000  0.061  0.081  0.000  0.114

The clock network
-----------------

The clock tree buffers and gates together are 8.000 mW, exactly the report's clock group. Grouped by the transitions
on their output per ``clk`` cycle (2 at full rate), with the flops by the transitions on their clock pin:

.. code-block:: text

   transitions        buffers  buffer mW      gates    gate mW      flops    flop mW
   full rate              368      6.303          0      0.000       2156      3.786
   over 0.5 (hclk)          6      0.026          0      0.000         48      0.025
   0.1 to 0.5             456      1.152         45      0.074       8337      3.541
   0.01 to 0.1            358      0.160         40      0.024       7002      0.932
   under 0.01             130      0.006        484      0.256       3296      0.638

   full-rate buffers reach   buffers         mW  gate pins  flop pins macro pins
   gates only                    156      2.452        531          0          0
   flops only                    133      2.329          0       2156          0
   macros only                    39      0.766          0          0         17
   a mix                          40      0.757         38          0          0

So 6.303 mW, 23% of the standard-cell power, is spent in the 368 buffers that run at full rate. Of that, 2.452 mW
carries the clock to clock gates alone, almost all of them the predictor's 512 entry and leader gates, and 2.329 mW
carries it to the 2,156 flops that no gate covers.

The gates themselves work. The busiest, the four context gates of the engine, are enabled on 14% to 22% of cycles,
the pipeline's stage gates on 13%, and the 512 predictor gates on 0.3% each:

.. code-block:: text

   gate                                               gates    enabled      flops    flop mW    gate mW    tree mW
   u_pipe.u_p_gate.u_icg                                  1      0.131       1382      0.904      0.001      0.167
   u_miss.g_buffer[0..3].u_buffer_gate.u_icg              4  0.001-0.024     2048      0.833      0.004      0.024
   u_engine.g_buffer[0..3].u_buffer_gate.u_icg            4      0.014       4472      0.499      0.004      0.073
   u_pipe.u_a_gate, u_t_gate, u_d_gate                    3      0.131       3505      1.439      0.008      0.469
   u_engine.g_collect[].u_collect_gate.u_icg             32      0.095       1024      0.395      0.037      0.084
   u_pipe.u_predictor.g_entry[].u_leader_gate.u_icg     256      0.003       1280      0.026      0.137      0.000
   u_pipe.u_predictor.g_entry[].u_entry_gate.u_icg      256      0.003        512      0.012      0.134      0.000

The predictor's 1,792 flops cost 0.038 mW behind their gates, but the gates cost 0.271 mW and the full-rate tree
that reaches them about 2.4 mW. The miss unit's 2,048 line-buffer flops are clocked on under 2.4% of cycles and still
cost 0.833 mW, because their data pins follow ``fill_data``. The testbench drives that bus with new data on about
half the bits every cycle (0.50 transitions per bit and cycle), while ``fill_valid`` is high on 2.9% of cycles.

Registers clocked while their value holds
-----------------------------------------

The 2,204 flops without a gate (2,156 on ``clk`` and 48 on ``hclk``) take 3.811 mW, and their value holds on 98.7%
of their clock edges. The largest registers among them:

.. code-block:: text

   register                     flops  edges  Q changes     mW   held
   u_queue.g_wave[].pending       448  1.000      0.000  0.774  100.0%
   u_tags.valid                   256  1.000      0.000  0.423  100.0%
   u_tags.plru                    192  1.000      0.000  0.317  100.0%
   u_miss.slot_line               168  1.000      0.001  0.287   99.9%
   u_engine.retry_line             84  1.000      0.002  0.143   99.8%
   u_pipe.order_repeat             64  1.000      0.000  0.110  100.0%
   u_queue.wave_pending            64  1.000      0.002  0.104   99.8%
   u_engine.retry_mask             64  1.000      0.004  0.104   99.6%

Edges and Q changes are per flop and cycle. The gated flops (18,635, 5.111 mW) hold on 64.1% of their edges.

Largest causes
--------------

The largest cause is the clock to flops that hold. The 2,156 ungated ``clk`` flops and the 133 full-rate buffers
that reach only them cost 3.786 + 2.329 = 6.1 mW, 22% of the standard-cell power, and their values change on 1.3%
of edges. Eight registers (the queue's per-wave pending counts, the tag valid and replacement bits, the miss slots'
lines and the engine's retry state among them) hold 1,340 of those flops. The second is the predictor's gating. Its 512 gates
sit right on the full-rate tree, so the tree to them costs about 2.4 mW to save clock power on 1,792 flops that would
cost about 3.2 mW ungated (at the 1.76 uW that an ungated flop takes on average). Gating whole groups of entries ahead of the entry gates would slow that tree down. The third is the
input buses. The ``fill_data`` port buffers take 1.486 mW and its hold buffers 0.608 mW, and the ``req_offset``
port's 3,603 hold buffers take 1.131 mW, all of it switching power from the workload's bus activity. Setup repair
adds 3.535 mW, spread over 14,852 cells without a dominant tree (the largest, the walk block's bank select, takes
0.075 mW), so it follows the design's data activity rather than one net.

Not checked
-----------

The macro power rests on the macros' abstract model and the fixed power per macro of the specification, and the
standard-cell figure leaves it out. Glitches are not counted by the sign-off's
power analysis. The attribution of a cell without an RTL name to a module follows its fan-out and is an estimate. The
split of a flop's power between its clock pin and its data pin is not in ``instances.tsv``, so the line-buffer and
held-register figures above include both. Nothing was changed in this run, and no fix was tried.
