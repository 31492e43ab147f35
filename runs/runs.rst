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
   * - Sign-off on the restated limits, SIGNOFF PASS
     - ce93686
     - routed, filled, GDS
     - +41.9 (sign-off)
     - 0
     - +7.0 (sign-off)
     - 4 tracks at global route
     - 0
     - 9,776 (placed cells)
     - signoff_restated.rst
   * - Hand-off views read back
     - f87f4f0
     - views of the final layout
     - not timed
     - not timed
     - not timed
     - not routed again
     - not routed again
     - 9,776 (placed cells)
     - views_read.rst
   * - Tests after RTL freeze, sign-off bench, coverage and mutants only
     - 3a12217
     - RTL
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not placed
     - design_review.rst (T1, T2)
   * - Equivalence with the control rule on, three jobs, undecided
     - 891c5ae
     - placed netlist
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not measured
     - tools/README.rst
   * - Clean checkout, make signoff with the release bars
     - 61952ca
     - routed, filled, GDS, views
     - +41.9 (sign-off)
     - 0
     - +7.0 (sign-off)
     - 4 tracks at global route
     - 0
     - 9,776 (placed cells)
     - release.rst
   * - Clean checkout of release 1.0, make signoff with the release bars
     - 13ae167
     - routed, filled, GDS, views
     - +41.9 (sign-off)
     - 0
     - +7.0 (sign-off)
     - 4 tracks at global route
     - 0
     - 9,776 (placed cells)
     - release.rst
   * - Base sign-off with the release bars on the rebuilt 1.0 database
     - e47d884
     - routed, filled, GDS
     - +41.9 (sign-off)
     - 0
     - +7.0 (sign-off)
     - not routed again
     - 0
     - 9,776 (placed cells)
     - release.rst
   * - ECO 1, first trials of the stage (full cones, unproved reuse, row
       after hold_q)
     - not committed
     - routed ECO
     - -342, -977, -291 (flow)
     - not summed
     - not read
     - 0
     - 0 (router)
     - not read
     - eco1.rst
   * - ECO 1, first sign-off
     - not committed
     - routed ECO, GDS
     - +27.2 (sign-off)
     - 0
     - +6.8 (sign-off)
     - not read
     - 0
     - 9,859 (placed cells)
     - eco1.rst
   * - ECO 1, sign-off of the layout of the 1.1 records
     - see README
     - routed ECO, GDS
     - +42.0 (sign-off)
     - 0
     - +3.8 (sign-off)
     - not read
     - 0
     - 9,871 (placed cells)
     - eco1.rst
   * - 1.2, first spare layout, tie nets on M2 to M4, whole sign-off
     - ec777f0
     - routed spares, GDS
     - +41.9 (sign-off)
     - 0
     - +3.808 (sign-off)
     - not read
     - 0
     - 10,020 (placed cells)
     - spares.rst
   * - 1.2, tie routing variants, slack check only
     - not committed
     - routed spares
     - +41.8 to +41.98 (sign-off)
     - 0
     - +3.795 to +3.809 (sign-off)
     - not read
     - 0 on tie nets
     - 10,020 (placed cells)
     - spares.rst
   * - 1.2, layout of the 1.2 records, whole sign-off
     - d30bd98
     - routed spares, GDS
     - +42.0 (sign-off)
     - 0
     - +3.809 (sign-off)
     - not read
     - 0
     - 10,020 (placed cells)
     - spares.rst
   * - 1.3, changed nets with keep-outs added round by round
     - not committed
     - ECO 2 routing session
     - not timed
     - not timed
     - not timed
     - not read
     - 57 on changed nets after 12 rounds, 45 wires beside clock wires
     - 10,020 (placed cells)
     - eco2.rst
   * - 1.3, keep-outs around clock wires from the start, physical checks
     - 5e06b30
     - routed ECO 2, GDS
     - +42.0 (sign-off)
     - 0
     - +3.809 (sign-off)
     - not read
     - 0
     - 10,020 (placed cells)
     - eco2.rst
   * - 1.3, layout of the 1.3 records, whole sign-off
     - 7a46034
     - routed ECO 2, GDS
     - +42.0 (sign-off)
     - 0
     - +3.809 (sign-off)
     - not read
     - 0
     - 10,020 (placed cells)
     - eco2.rst
   * - 2.0 trial, RTL of 1.3 at 0.833 ns, placement, SLVT allowed
     - 97a3285
     - placement, ideal clocks
     - +16.9
     - 0
     - not timed
     - not routed
     - not routed
     - 9,676 (placed cells)
     - grade_trial.rst
   * - 2.0 trial, netlist of 1.3 synthesized for 1.0 ns, placement, SLVT
       allowed
     - 97a3285
     - placement, ideal clocks
     - -16.9
     - -55.7
     - not timed
     - not routed
     - not routed
     - not measured
     - grade_trial.rst
   * - 2.0 trial, through the trees and global route
     - 97a3285
     - global route
     - +37.5
     - 0
     - +9.8
     - 1 track at global route
     - not routed
     - 10,103 (placed cells)
     - grade_trial.rst
   * - 2.0 layout 1, flow of 1.0 at 0.833 ns
     - 6b6b395
     - routed, filled, GDS
     - +51.0 (sign-off)
     - 0
     - +5.74 (sign-off)
     - 1 track at global route
     - 0
     - 10,250 (placed cells)
     - grade.rst
   * - 2.0 layout 2, macro clocks delayed, repair on failing paths
     - not committed
     - routed, filled, GDS
     - +27.7 (flow)
     - 0
     - +6.3 (flow)
     - 1 track at global route
     - 0
     - 10,184 (placed cells)
     - grade.rst
   * - 2.0 layout 3, crossing hold against the pin skew
     - b03f77b
     - routed, filled, GDS
     - +32.7 (sign-off)
     - 0
     - +5.98 (sign-off)
     - 1 track at global route
     - 0
     - 10,195 (placed cells)
     - grade.rst
   * - 2.0 layout 4, no SLVT before the trees, release 2.0
     - 02d234a
     - routed, filled, GDS
     - +29.5 (sign-off)
     - 0
     - +8.08 (sign-off)
     - 7 tracks at global route
     - 0
     - 10,251 (placed cells)
     - grade.rst
   * - 2.0 trial, RTL of 1.3 at 0.833 ns, placement of 2.0
     - 02d234a
     - placement, ideal clocks
     - -7.1
     - -17.0
     - not timed
     - not routed
     - not routed
     - 9,710 (placed cells)
     - grade_trial.rst
   * - 2.0 trial, netlist of 1.3 synthesized for 1.0 ns, placement of 2.0
     - 02d234a
     - placement, ideal clocks
     - -65.4
     - -3,663.9
     - not timed
     - not routed
     - not routed
     - not measured
     - grade_trial.rst
   * - Clean checkout of release 2.0, make signoff with the release bars,
       1.0 to 1.3 and 2.0
     - d12272f
     - routed, filled, GDS, views, five releases
     - +29.5 (2.0, sign-off)
     - 0
     - +8.08 (2.0, sign-off)
     - 7 tracks at global route (2.0)
     - 0
     - 10,251 (2.0, placed cells)
     - release.rst
   * - 3.0 trial, RTL of 1.3 at LANES = 1, derivative's flow through
       placement
     - b6ccae9
     - placement, ideal clocks
     - +52.0
     - 0
     - not timed
     - 58 gcell edges by 60 tracks at the first routes (edf4fb2)
     - not routed
     - 5,505 (placed cells)
     - lane1.rst
   * - 3.0 layout, the same flow to GDS, signed off at 9c59aa7
     - b6ccae9
     - routed, filled, GDS
     - +55.3 (sign-off)
     - 0
     - +7.10 (sign-off)
     - 0 at global route after three extra passes
     - 0
     - 5,882 (placed cells)
     - lane1.rst
   * - Clean checkout of 167ac99, make signoff with the release bars, 1.0
       to 1.3, 2.0 and 3.0; then make signoff-3.0 at 26afce2 in that clone
     - 167ac99, 26afce2
     - routed, filled, GDS, views, six releases
     - +55.3 (3.0, sign-off)
     - 0
     - +7.10 (3.0, sign-off)
     - 0 (3.0)
     - 0
     - 5,882 (3.0, placed cells)
     - release.rst
   * - 1.3 power by window and FIFO level trace (records, no layout)
     - 994df5b
     - power check alone, on 1.3's layout
     - not timed
     - not timed
     - not timed
     - not routed
     - not run
     - 95.47, 83.32 and 51.24 mW (workload, stalls, idle)
     - power_1.3.rst
   * - 4.0 trial, RTL of 1.3 in the flow of 4.0, to GDS
     - 81fbd63
     - routed, filled, GDS
     - +31.8 (flow)
     - 0
     - +7.9 (flow)
     - 0 at global route
     - 0
     - 95.49 mW at the workload (power check of its first build, flow of b1c7982)
     - lowpower.rst
   * - 4.0 layout, register head of three and gated macro clocks, signed
       off but for the record
     - 81fbd63
     - routed, filled, GDS, views
     - +35.5 (sign-off)
     - 0
     - +7.15 (sign-off)
     - 0 at global route after one extra pass
     - 0
     - 10,312 (placed cells), 80.11 mW
     - lowpower.rst
   * - Clean checkout of 2669890, make signoff with the release bars, all
       seven releases
     - 2669890
     - routed, filled, GDS, views, seven releases
     - +35.5 (4.0, sign-off)
     - 0
     - +7.15 (4.0, sign-off)
     - 0 (4.0)
     - 0
     - 10,312 (4.0, placed cells)
     - release.rst
   * - Flow merge (flow/stages with a settings file per release) and the
       ECO stage of 1.1 on the hook file: 1.0 to 4.0 rebuilt in the
       working build
     - 2c7d9ed
     - routed, filled, GDS, seven releases
     - as before
     - 0
     - as before
     - as before
     - 0
     - routed DEFs of 1.0 to 4.0 and spare maps of 1.2 to 4.0 byte-identical
       to those before the merge; final checks of 2.0 to 4.0 and moved
       checks passed
     - release_notes (5.0)
   * - 4.0 stalls power record, window from the run's own figures
     - 874ce73
     - power check alone, on 4.0's layout
     - not timed
     - not timed
     - not timed
     - not routed
     - not run
     - 77.46 mW over 29 to 3,439 ns, as with the window read by hand
     - compact.rst
   * - 5.0 trial, 4.0's netlist in the goal's outline with 4.0's macro row,
       density 0.72
     - 874ce73
     - global route
     - +25.5 (flow)
     - 0
     - +9.4 (flow)
     - 0 after three extra passes
     - not routed
     - 10,453.7 (cells and taps at global route)
     - compact.rst
   * - 5.0 first layout, 10.0 um channels
     - uncommitted settings
     - routed, filled, GDS
     - +25.5 (flow)
     - 0
     - +7.9 (flow)
     - 0 after two extra passes
     - 0
     - failed the floorplan check: channels of 9.89 um
     - compact.rst
   * - 5.0 layout, 10.2 um channel setting, density 0.71
     - 874ce73
     - routed, filled, GDS, views
     - +42.4 (sign-off)
     - 0
     - +7.91 (sign-off)
     - 0 after two extra passes
     - 0
     - 10,377.6 (placed cells), 80.14 mW, die 21,383.6 um2
     - compact.rst
   * - Clean checkout of 46136cc, make signoff with the release bars, all
       eight releases (stopped)
     - 46136cc
     - 1.0 and 1.1 signed off
     - as before
     - 0
     - as before
     - as before
     - 0
     - final checks of 1.0 and 1.1 failed on the new layer rule; stopped
     - release.rst
   * - Clean checkout of b50fbec, make signoff with the release bars, all
       eight releases
     - b50fbec
     - routed, filled, GDS, views, eight releases
     - +42.4 (5.0, sign-off)
     - 0
     - +7.91 (5.0, sign-off)
     - 0 (5.0)
     - 0
     - SIGNOFF PASS on all eight, DEFs byte-identical; stopped in its last
       steps
     - release.rst
   * - Clean checkout of 55ac4e1, make signoff with the release bars, all
       eight releases (stopped)
     - 55ac4e1
     - 1.0 laid out, in its sign-off
     - not judged
     - not judged
     - not judged
     - not judged
     - not judged
     - stopped by hand after 19 minutes for a commit with the head proofs
     - release.rst
   * - Clean checkout of 4f09f77, make signoff with the release bars, all
       eight releases, with the head proofs
     - 4f09f77
     - routed, filled, GDS, views, eight releases
     - +42.4 (5.0, sign-off)
     - 0
     - +7.91 (5.0, sign-off)
     - 0 (5.0)
     - 0
     - SIGNOFF PASS on all eight, DEFs byte-identical, head proofs and moved
       checks passed; exit 0 after 229.2 minutes
     - release.rst
   * - 3.1, first layout from the RTL of 3.0 with ECO 3
     - working tree before cb7949f
     - clock trees, stopped
     - +53.4 (placement)
     - 0
     - not timed
     - not routed
     - not routed
     - macros 3.5 ps ahead of the registers where 15 ps are required
     - eco3.rst
   * - 5.1, layout from the RTL of 5.0 with ECO 3
     - cb7949f
     - routed, filled, GDS
     - +31.1 (flow)
     - 0
     - +7.86 (flow)
     - 1 track at global route
     - 0
     - 10,401 (placed cells)
     - eco3.rst
   * - 3.1, layout with a BUFx6f for each FIFO macro on the clock branch
     - cb7949f
     - routed, filled, GDS
     - +37.4 (flow)
     - 0
     - +6.96 (flow)
     - 6 tracks at global route
     - 0
     - 5,807 (placed cells)
     - eco3.rst
   * - 2.0 to 5.0 rebuilt with the changed tree stage
     - cb7949f
     - routed, filled, GDS
     - as released
     - as released
     - as released
     - as released
     - as released
     - DEFs and spare maps byte for byte as before the change
     - eco3.rst
   * - First sign-off of 5.1
     - working tree before b746b57
     - sign-off, stopped
     - +37.3 (sign-off)
     - 0
     - +7.89 (sign-off)
     - 1 track
     - 0
     - design check failed: 13 bench runs where 12 are allowed
     - eco3.rst
   * - Sign-off of 5.1 and 3.1 with --record, working build
     - cb7949f
     - sign-off, read-back, own checks
     - +37.3 / +43.6 (sign-off)
     - 0
     - +7.89 / +7.42 (sign-off)
     - 1 / 6 tracks
     - 0
     - SIGNOFF PASS, 28 checks each; every own check passed
     - eco3.rst
   * - Clean checkout of 2851c68, make signoff-5.1, signoff-3.1 and
       moved_checks with the release bars
     - 2851c68
     - routed, filled, GDS, views of 5.0, 5.1, 3.0 and 3.1
     - +37.3 / +43.6 (sign-off)
     - 0
     - +7.89 / +7.42 (sign-off)
     - 1 / 6 tracks
     - 0
     - SIGNOFF PASS on 5.1 and 3.1 (29 checks each), DEFs byte-identical,
       own and moved checks passed; 79.5 minutes
     - eco3.rst
