Runs
====

Each row is one run of the flow at full size (``VLANES`` = 32). Timing is at SS in the functional mode with ideal
clocks until the clock tree exists; overflow is that of the trial global route after placement. The records beside
this file give the paths and the cause of each change.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Standard-cell area
   * - synth-1
     - ``fb33aaf``
     - synthesis
     - -181 (estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - 9,671 um2, 65,240 cells
   * - place-1
     - ``1f90ec8``
     - placement
     - -90.6
     - -11.3
     - +2.7
     - 0
     - not routed
     - 25,481 um2 with the macros (placer report)
   * - place-2
     - ``e54b002``
     - placement
     - -6.4
     - -0.16
     - +2.2
     - 0
     - not routed
     - 11,848 um2 placed (56.7%), 66,582 cells synthesized
