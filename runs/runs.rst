Runs
====

One row per run that decided something. Times are at the slow corner (SS)
for setup and the fast corner (FF) for hold, in ps. Records of the runs are
in the files named in the last column.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - LANES = 1, first placement
     - 02a4813
     - placement, ideal clocks
     - +65.7
     - 0
     - not timed
     - not routed
     - not routed
     - 4,637 (synthesis)
     - lanes_trial.rst
   * - LANES = 2, first placement
     - 02a4813
     - placement, ideal clocks
     - +47.4
     - 0
     - not timed
     - not routed
     - not routed
     - 8,177 (synthesis)
     - lanes_trial.rst
   * - LANES = 2, first full layout and sign-off
     - 5cbd22c
     - routed, filled, GDS
     - +41.9 (sign-off)
     - 0
     - +7.0 (sign-off)
     - 4 tracks at global route
     - 0
     - 9,776 (placed cells)
     - first_full_run.rst
   * - IR drop at the workload's activity, own check
     - 5cbd22c
     - final layout
     - not timed
     - not timed
     - not timed
     - not routed again
     - not routed again
     - 9,776 (placed cells)
     - ir_drop.rst
   * - LANES = 2, second sign-off on the same layout
     - 950c6c7
     - routed, filled, GDS
     - +41.9 (sign-off)
     - 0
     - +7.0 (sign-off)
     - 4 tracks at global route
     - 0
     - 9,776 (placed cells)
     - first_full_run.rst
