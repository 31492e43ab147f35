=============
Design review
=============

The plan was reviewed before any design work by reviewers who had no part in
it and were given only the requirements and the plan. They worked concrete
cases through it and reported only faults that they could show. Findings R1 to
R10 come from that review. The pass and load handling was changed as a result,
and the changed plan was reviewed again in the same way, which gave S1 to S3.
Every fix below is in the specification.

Findings T1 to T3 came later, from reading the design as it stood after RTL
freeze. They are gaps in verification rather than faults that a test had
shown. The new tests passed on the frozen RTL, so no RTL change followed.

Findings E1 to E5 are faults found in the plan of ECO 1 (the non-finite
result flag of release 1.1) before its RTL and scripts were written. Each fix is in the specification or the
interface document, and each row names the run that covers it on the
patched design.

Findings P1 to P5 are faults found in the plan of the spare cells of
release 1.2, with its paragraph on later metal-only ECOs, before the spare
stage and its checks were written. Each fix is in the spare stage, its
checks or the integration notes.

Findings F1 to F3 are faults found in the plan of ECO 2 (the interrupt
defaults and re-arm of release 1.3, made in metal only on the layout of
1.2) before its RTL, bench and scripts were written. The same reading
worked the two changes through re-arm around W1C and events, the CTRL
default with the enabled clock gate in reset, the new AXI paths at SS and
FF and the frozen keep list, and found them sound there.

Findings G1 to G5 are faults found in the plan of the 1.2 GHz grade
(release 2.0) before its trial and flow were written.

Findings D1 to D4 are faults found in the plan of the one-lane derivative
(release 3.0) and its limits, before its bench patch, cases, trial and flow
were written.

Findings L1 and L2 are faults found in the plan of the power-recovery
release (4.0), before its RTL patch, bench patch and flow were written.
Finding L3 came after 5.0 was signed off, from the three hand-made
mutants of 4.0's FIFO head that the bench does not kill. It is a gap in
verification, and no RTL change followed.

Findings A1 to A5 are faults found in the plan of the area-recovery
release (5.0), before its flow settings, trial and layout were made.

Finding S1 came after 5.0 was signed off, from a STATUS read at the first
cfg_clk edge of a core reset. It is a fault of the RTL of every release up
to 5.0, mended in 5.1 and 3.1.

The last column names the testbench run (``+test=NAME``) or flow run that
covers each case. Their results are kept in the run table, not here.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - res_ready low for one cycle while chunks stream. A read issued before
       the stall is seen is captured over the chunk still waiting in the
       capture register, or a held macro gives X after an idle cycle. A chunk
       is lost and every later row number shifts.
     - high
     - The registers after the macros are held by the stall. While stalled,
       each macro reads again at its last unstalled address, and a FIFO entry
       is freed only after an unstalled capture.
     - stalls: res_ready low for 1, 2 and 3 cycles in every phase of a chunk
       stream.
   * - R2
     - The FIFO drains, the idle stall holds the pipeline, then a load is
       requested. The pass end cannot pass the held x read, fill_ready never
       rises and the streamer waits for it.
     - high
     - The idle term counts only unstalled cycles since the last issue, needs
       an empty FIFO and input register, and is never set while a pass end, a
       load or a descriptor is waiting.
     - passes: pass end and load after more than 100 idle cycles.
       reset_core: first load after a reset.
   * - R3
     - Read as a ring turning with the clock, one bubble after a row's first
       chunk puts its contributions into partials 0, 2, 3, 0. With 2^24, 1, 1,
       -2^24 the block gives 2 and the model 1.
     - high
     - The four partials are registers indexed by the row's own chunk count j.
     - longrows: rows of 2 to 12 chunks with cancelling large values, random
       gaps and stalls.
   * - R4
     - A pass end requested over AXI overtakes queued chunks, or, issued after
       the FIFO drains, swallows the next job's first row. The last row leaves
       39 to 41 cycles after its beat at best.
     - high
     - The issue stage ends the pass right behind its last chunk, counted
       against the pass's length.
     - passes: pass end with the FIFO full and res_ready low, next pass
       streamed at once, last-row latency measured.
   * - R5
     - First load after reset. The pass end's slot-0 flag closes a row that
       never opened, and {START_ROW, +0} leaves as a result.
     - medium
     - An issue-stage row-open bit. A token or first chunk with no row open
       closes nothing and makes no beat.
     - reset_core: load after reset. passes: load-only descriptors between
       passes. Both count result beats.
   * - R6
     - Stall and fill_ready rise together. Fill beats are registered, so the
       writes land a cycle later and a 256-row load holds compute for 257
       cycles.
     - medium
     - The stall follows accepted fill beats by one cycle, so it covers only
       the write cycles.
     - workload: load_stall_max for a 256-row load with fill_valid held high.
   * - R7
     - At LANES = 2, one lane per beat makes every closing chunk two beats, so
       rows of four nonzeros run at half a chunk per cycle. The hold for the
       second beat had no stall term.
     - medium
     - Results are packed in row and lane order. Only a chunk with more than
       four results splits, with a hold decided one stage before the result
       register.
     - Trial synthesis and placement at both values (runs/lanes_trial.rst),
       which chose LANES = 2. workload: chunks_per_kcycle at LANES = 2.
       stalls, random, flags, passes: split chunks with random res_ready.
   * - R8
     - Sums that wait for the closing add and the slot fields carried with
       them bring about 8,000 flip-flops, not 6,000. The planned core would
       sit at 58 to 62%.
     - medium
     - Estimate raised to 8,000 to 10,000 flip-flops and a core of about
       192 x 96 to 199 x 100 um. Increments travel down the pipeline instead
       of 24-bit rows.
     - First synthesis: 13,581 flip-flops at LANES = 2, and the floorplan
       sized the core from the synthesized area (runs/lanes_trial.rst).
   * - R9
     - Last nonzero in slot 3 and the next beat six cycles later. The result
       leaves 41 cycles after the beat with the last nonzero, and the format
       cannot mark a row's end.
     - medium
     - The limit holds with the streamer keeping up (36 cycles). After a gap
       it counts from the beat with the closing flag (35). The integration
       notes say so.
     - workload: row_latency_max with the streamer keeping up. random: the
       35-cycle bound from the closing beat after input gaps.
   * - R10
     - "b when b's segment starts with a flag", read literally, gives p1 + p3
       for a row opening at slot 3 with flags at 1 and 3.
     - medium
     - The rule reads "b when a flag lies in any slot that b covers".
     - flags: all 16 flag patterns, with and without a carried row.
   * - S1
     - Passes of 100 and 200 chunks streamed back to back. A PASS_CHUNKS write
       lands before or after the first pass's last chunk issues, so one pass
       swallows or cuts the other, and START_ROW and the load apply to the
       wrong pass.
     - high
     - PASS_CHUNKS, START_ROW and LOAD_ROWS form one descriptor, committed by
       one write and taken when the pass starts. A pass's first chunk waits in
       the FIFO until its descriptor is committed.
     - passes: descriptors committed early, late and with the slot full, first
       chunks ahead of their descriptors. axi: COMMIT refused with SLVERR.
   * - S2
     - The load stall rises after the token and falls only with the last fill
       write. A streamer that holds fill data until the previous pass's last
       results arrive never gets them, and a 100-cycle fill gap gives 356
       stalled cycles.
     - high
     - The load term is set only for cycles in which an accepted fill row is
       written. In every other cycle the pipeline drains.
     - passes: fill held until the previous pass's last result, and a
       100-cycle fill gap, with LOAD_CYCLES equal to the rows loaded.
       workload: load_stall_max.
   * - S3
     - Passes of 100 chunks back to back. Each pass-end token takes a chunk's
       issue slot, so the block accepts 990 chunks per 1,000 cycles, the
       backlog grows by a chunk per pass and latency passes 40 cycles after
       five passes.
     - high
     - The next pass's first chunk, when it can issue directly behind, closes
       the old row with its forced slot-0 flag. A separate token only goes in
       an otherwise empty issue slot.
     - workload: chunks per 1,000 cycles and row_latency_max over back-to-back
       passes.
   * - T1
     - The first chunk of a pass that issues directly behind the previous
       pass closes the old pass's last row with its forced slot-0 flag and
       also closes rows of its own at slots 1 to 3. Every vector set gave
       first chunks flags at slot 0 only, so this merged pass end, the newest
       control path of the issue stage, ran only in the model. A fault there
       would regroup, drop or repeat results without any other run noticing.
     - medium
     - No RTL change, since the new runs pass. The merges case gives first
       chunks all seven flag patterns at slots 1 to 3, with increments up to
       255, and the bench now judges results slot by slot in order, with each
       beat's length taken from the chunk's results. Whether a pass end merged
       is read from the beat, because that depends on timing.
     - passes: round C with the merges case, each pass end steered to a
       merge, a token with the first chunk held back or a token with the
       descriptor held back, under res_ready drops (13 merged and 38 token
       pass ends, every flag pattern seen both ways). Every run: the ordered
       slot check.
   * - T2
     - The idle term could stay off, also hold during a load, or pulse once
       every 64 cycles instead of holding, and no run failed (three control
       mutants survived). The only place where the term shows at the ports is
       the cycle in which a descriptor is taken after an idle period, and the
       specification left that cycle free.
     - low
     - No RTL change. The specification now states the quiet count, the 43rd
       quiet cycle from which a descriptor is taken one cycle late, the load's
       hold on the term and the COMMIT-to-fill_ready timing.
     - axi: COMMITs with a load after quiet gaps of 38 to 54 cycles and of
       99 to 224 cycles, and COMMITs from 5 cycles before to 5 after the end
       of a load, each judged on the cycle in which fill_ready rises. First
       chunks after an idle period leave after 35 cycles. The sign-off
       command's mutants check then caught 20 of 20 control mutants (run
       with --only on commit 3a12217).
   * - T3
     - The equivalence check runs with its control rule off, so glitches on
       clocks and resets and the paths between core_clk and cfg_clk are not
       part of its proof.
     - low
     - No change. With the rule on, three jobs on the placed netlist (the
       rule alone, with the resets named, and with the unreset registers free
       after the reset) each ended undecided after 808 to 955 s of a 1,200 s
       budget. The check in CI keeps the rule off.
     - The undecided runs are listed in ``tools/README.rst``. The crossings
       rest on static timing (both clocks in one SDC) and on the testbench's
       gate-level runs, and the scan path on the scan flush.
   * - E1
     - A beat that leaves with res_ready low in its own cycle (allowed by the
       ready latency of one) is not flagged if the event is taken from
       res_valid and res_ready. A NaN at row 42 in cycle 10 after res_ready
       falls is lost, and a later beat at row 57 is reported instead. The
       same holds for the first beat of a split chunk.
     - high
     - Every cycle with res_valid high is a beat that leaves, and the event
       is taken from res_valid alone.
     - axi: res_ready dropped in the cycle of every non-finite beat of the
       nonfinite case, split chunks with the flag in the first and in the
       second beat, each checked for the flag and the row against the
       model. Every run: the bench's cycle model of the crossing, fed from
       the port.
   * - E2
     - In a burst of non-finite beats, one per cycle from row 100, a new
       event wins over the acknowledge's clear each time, but a row register
       that captures only while pending is clear keeps row 100. A W1C in the
       middle of the burst then reads 100 again.
     - high
     - The row register also captures in the cycle in which the acknowledge
       clears pending, so it holds the newest event that the cfg side has not
       taken.
     - axi: bursts of one non-finite beat per chunk with a W1C of
       IRQ_STATUS[2] at three positions, NONFINITE_ROW read after each and
       checked against the crossing model.
   * - E3
     - The frozen check keeps the clock trees' cells. The row bank and
       NONFINITE_ROW sit behind new clock gates, which are new cells of the
       trees, so listing only the new sinks fails the check.
     - medium
     - The frozen table lists the new clock gates and the new leaf buffer
       with the new sinks and the removed gates, each group with its reason.
       The ECO stage writes the table, and sign-off compares the committed
       copy with it.
     - The whole sign-off of the ECO configuration: frozen and rebuilt pass.
   * - E4
     - About 30 new core flops sit together near the result register, in one
       chain's band. Stitched into their nearest chain they would take it
       from 905 to about 930 flops, past the 2% spread that the floorplan
       check allows.
     - medium
     - The new core flops are shared over the 15 core_clk chains, three or
       four each, each into the nearest chain that still has room. The cfg
       flops join the cfg_clk chain.
     - ``make eco1_final_checks``: the floorplan check (chains of 908 and 909
       flops) and the scan flush through all 16 chains of the ECO netlist.
   * - E5
     - Reading the row from the result register's outputs puts new loads and
       reroutes on 48 res_data nets. Hold repair of the new crossings to 0 ps
       leaves less than the 20 ps pin skew budget of the integration notes.
     - low
     - The mask and row are computed one stage early and registered beside
       the result register. Hold at every crossing is padded to 45 ps in the
       estimate, which left 26.5 ps extracted at FF.
     - ``make eco1_final_checks`` (crossing slack at SS and FF) and
       ``make eco1_read_views`` (port timing of the 1.1 models against the
       1.0 figures, run record ``runs/eco1.rst``).
   * - P1
     - Routing the about 180 tie nets of the spares as ECO 1 routed its
       nets (incremental global route, then a detailed route of the whole
       database) also moves neighbouring nets and clock trunks, which FIXED
       wiring and dont_touch do not stop. The rerouted nets then outnumber
       the tie nets, and a moved core_clk trunk shifts leaf arrivals against
       the +3.8 ps FF hold slack of 1.1.
     - high
     - The tie nets are routed in a session of their own, read from the
       placed DEF, in which every net of 1.1 is special wiring. Only their
       wiring is spliced back into the DEF. A spare whose pins the router
       cannot reach, or that sits under a router marker, moves to another
       gap in the next round.
     - The whole sign-off of the 1.2 configuration: frozen with
       nets_rerouted at most the 240 tie nets, and the FF hold slack against
       1.1's (run record ``runs/spares.rst``).
   * - P2
     - The floorplan and scan check fails on scan flops in no chain, and the
       scan flush on every scan flop off a chain, so the 120 spare SDFHx1
       with SI tied fail both, and so would a used spare that an ECO leaves
       unscanned.
     - medium
     - Both checks read the spare map and an ECO's list of unscanned flops.
       An unchained flop passes only if it is listed with its reason, or is
       a spare with CLK, D, SI and SE on tie nets and its output open. Every
       other unchained flop still fails, and without the new options the
       checks behave as before.
     - ``make final_checks-1.2`` (both checks on the 1.2 layout) and the
       1.0 and 1.1 checks unchanged. CI: a spare flop on the clock, an
       unlisted flop and a list entry without a reason, each on a small
       netlist, and spare groups added to the placed DEF with and without
       the map and with a spare clocked.
   * - P3
     - A grid taken from the floorplan sketch misses the built floorplan.
       The FIFO macros start at about x = 20 um, so the rows west of them
       reach the north edge, and the nearest planned group lies about 40 um
       from the core's north-west corner. East of the last x copy the free
       width is about 62 um, not 82 um.
     - medium
     - The grid points are derived from the rows of the 1.1 layout, less
       the macros and their halos: a lattice of about 20 um, each point off
       the rows moved to the nearest row site, with groups in the west
       strip, the east area, under the macro row and in the channels.
     - The spare coverage check on the 1.2 layout.
   * - P4
     - Hanging a spare flop on the nearest clock leaf is wrong for enabled
       banks. Most datapath leaves are gated, so the flop silently takes
       another bank's enable, and an enabled bit on an ungated leaf runs
       free. A spare ICG on a leaf repeats an ECO 1 trial in which a bank
       came 64 ps late and the skew reached 88.5 ps.
     - medium
     - The integration notes give the rules: a flop that joins a bank goes
       on that bank's gated net, a new bank uses a spare ICG with SE moved to
       scan_en, fed from the ungated leaf that brings the bank nearest the
       median arrival with at most three new sinks a leaf, and a free-running
       flop goes on an ungated leaf. The spare map gives each group's nearest
       ungated leaf of each clock with its distance and arrivals.
     - For 1.2, the spare map's leaf rows. A metal-only ECO reruns the skew,
       crossing-slack and FF hold checks.
   * - P5
     - On a full 20 um grid the worst site lies about 20 um from a group,
       and with one interior group removed still 20 um, so a 25 um site
       bound alone passes that layout. A group missing one kind passes too.
     - low
     - The spare map lists every grid point, and the coverage check also
       requires each point's whole group, every kind, within 5 um. The
       25 um site bound stays for the edges and macro corners.
     - The spare coverage check fails on a copy with an interior group
       removed and on one with a kind missing from a group, on a generated
       layout in CI and on the 1.2 layout in ``make signoff``.
   * - F1
     - A used spare is gone for the next fix, so on 1.3 the rule that every
       grid point has every kind within 5 um fails for each group that
       gives up a kind it holds once. Taking the OR2x2 of a west-column
       group, about 9.6 um from the edge, leaves the west-edge sites level
       with it about 27 um from the next OR2x2. Counting used spares instead
       passes and promises cells that are gone.
     - medium
     - On 1.3 the coverage check holds every spare of the map in its place,
       every used spare connected as ``eco/eco2/connections.tsv`` lists it
       (its other inputs on tie nets, its other outputs open), and the
       unused spares of each kind within 25 um of every row site. A group
       keeps the 5 um rule for the kinds it still has. The plan takes kinds
       that a group holds once from interior columns only, and at most one
       of each pair from a west-column group, and the stage runs the check
       on its candidate list before it connects anything.
     - ``make eco2`` (the check on the candidate list) and ``make
       final_checks-1.3`` (the check on the 1.3 layout, and a copy that
       also takes the OR2x2 of group 44, which fails at 28.43 um from the
       west edge). The worst reach per kind is in ``runs/eco2.rst``.
   * - F2
     - A new row for a W1C "accepted in the last cycle of a cfg reset or the
       first after it" cannot occur: awready is low during the reset and in
       the first cycle after it. The real boundary, accepted in the second
       cycle with irq low in the third, was left open.
     - low
     - Two rows: a W1C presented during the reset is not accepted, gets no
       response and irq stays low, and a W1C accepted at the earliest cycle,
       the second after the reset, behaves as at any other time.
     - Directed tests of both rows at the reset's minimum length in the 1.3
       bench (``eco/eco2/tb.patch``): ``w1c_in_cfg_reset`` in
       ``+test=reset_cfg`` and ``+test=reset_both``, and
       ``w1c_after_cfg_reset`` in ``+test=reset_cfg``
       (``runs/eco2_bench.rst``).
   * - F3
     - A mask script that fails only when a layer below M1 differs misses
       the Vt implant, SDT, boundary and SRAM Vt layers, whose GDS numbers
       lie above M1's in this kit. A spare swapped from LVT to SLVT changes
       only those layers. Changes on M8, M9, V7 or V8 of the supply grid are
       not caught either.
     - low
     - The script keeps a list of the layers that may differ, M1 to M7 and
       V1 to V6 in every purpose, and every other layer must be equal. It
       is also run on a copy with a spare swapped to SLVT.
     - The mask script on the 1.3 GDS against 1.2, and on copies with one
       cell moved and with one spare swapped to SLVT, which must fail, in
       ``make final_checks-1.3``. CI runs the same cases on a small
       generated layout.
   * - G1
     - At 0.833 ns the result register's inputs would fail by the slack of
       1.0 scaled to the shorter period: the 24-bit row adders from the
       accumulator's control bank through the row select into the
       non-finite row register (+57.7 ps at 1.0 GHz, about -109 ps), and
       the result data and mask (about -68 ps). The registers already sit
       at their pins, so placement cannot help.
     - high
     - The class is on the trial's list. Moving the row sum one register
       earlier inside the close stage was planned if the trial showed the
       miss. The trial placed the class at +68.0 ps under ideal clocks,
       because synthesis at 0.833 ns builds the adders faster than the 1.0
       netlist that the estimate scaled, so the RTL was not changed.
     - The trial's class table (``runs/grade_trial.rst``, ``make
       grade_trial_classes``): +68.0 ps at placement (+69.6 ps in its first
       run). The grade's classes (``runs/grade.rst``, ``make
       grade_classes``): +31.2 ps at global route and +40.2 ps extracted.
       Sign-off of 2.0: setup +29.5 ps for the whole design, the worst path
       in the segmented scan.
   * - G2
     - The outline is fixed, but the floorplan check of 1.0 holds the
       utilization to 54% of the synthesized area, and its floorplan script
       sizes the die from the synthesis. A trial through that script gets
       another die, and every change made for 0.833 ns must fit within 3%
       of the area of 1.0.
     - high
     - The die and core of 1.0 are numbers in the grade's settings
       (``flow/grade/settings.tcl``). The grade's floorplan and scan check
       takes the trial's own target, 54.7% (8,410.8 um2 of cells and
       3,651.6 um2 of macros in a core of 22,062.6 um2), and a ceiling of
       11,900 um2 of placed standard cells, hold buffers and spares
       included.
     - ``make final_checks-2.0`` (54.7%, 10,250.7 um2) and ``make
       grade_check_floorplan`` in CI, which fails as it should with a target
       of 53% and with a ceiling of 9,000 um2 (``make
       grade_check_floorplan_bad``). The area at each stage is in
       ``runs/grade.rst``.
   * - G3
     - The port budgets were read as including the clock insertion and
       quoted the wrong paths, so the margins at 0.833 ns looked either
       hopeless or ample.
     - medium
     - The specification gives the budgets per interface from the mean
       clock arrival at the registers (403 ps after a south input, 353 ps
       before a south output, 636 ps each way on AXI). The port registers
       stay at their pins, and the class report follows res_ready and
       fill_valid into the stall copies and the result and ready outputs
       from the trial on. The integration notes give the measured insertion
       and the port timing of the models.
     - The sign-off of 2.0 (sdc and slack checks, output setup +76.1 ps at
       SS). The class report of ``runs/grade.rst``: res_ready and
       fill_valid into the stall copies +86.0 ps, nz_ready and fill_ready
       out +58.8 ps, the result out +68.3 ps, extracted. The integration
       notes' table of port timing.
   * - G4
     - The AXI budget of the plan, half the cfg_clk period, differed from
       the interface document's 1.0 ns of external delay. A 700 ps AXI
       input path would pass sign-off and fail in a chip built to the
       document by 64 ps.
     - medium
     - The grade's limits and constraints keep 1.0 ns of external delay on
       AXI, which leaves 636 ps inside the block each way.
     - The sign-off of 2.0 (sdc check of the port delays against the
       limits). The class report: AXI inputs +135.2 ps and outputs
       +359.2 ps, extracted.
   * - G5
     - CI of 1.3 took 19.4 minutes, and the grade adds function checks,
       the port comparison, synthesis and placement at 0.833 ns, an
       equivalence check and an early check, for 30 to 35 minutes.
     - low
     - In CI the grade's function checks replace those of 1.3, and the
       grade's flow through placement, its floorplan and constraint checks,
       equivalence check and early check replace those of 1.0. ``make
       signoff`` still rebuilds and signs off 1.0 to 1.3. The README says
       what moved.
     - The CI time of the release commit in ``runs/release.rst``.
   * - D1
     - The released bench fails on a correct LANES = 1 design. A split
       chunk needs more than four results from one chunk, which only two
       lanes give. The split report fails when no split reached the port,
       and the flags, random, passes and rounding runs call it
       unconditionally, as does ECO 1's non-finite event check in the axi
       run, so five of the twelve runs fail, and with them gate-level
       simulation, coverage and mutants.
     - high
     - The derivative's bench is the bench of 1.3 with ``lane1/tb.patch``,
       applied by make to a copy after the two locked patches. Split checks
       run where the case plans splits, so the LANES = 2 runs are
       unchanged. The locked bench and patches stay as they are.
     - ``make lane1_bench_1.3`` (the bench of 1.3 fails exactly the flags,
       passes, random and axi runs), ``make lane1_bench`` (twelve runs
       pass), ``make lane1_bench_match`` and its bad copy (the same lines
       and port values as 1.3 at LANES = 2), ``runs/lane1.rst``.
   * - D2
     - LANES = 1 cases cannot sit beside the LANES = 2 cases. The bench
       reads tests/cases/NAME, stops when a case's LANES differs from the
       run's or from the ID register, and loads short, merges and idle by
       literal name.
     - high
     - The same patch takes the case root from ``+case_root`` (default
       tests/cases) for every case. The LANES = 1 cases are generated by
       the model under ``tests/cases/lane1``, and a model test asserts
       LANES = 1 there.
     - ``make model_tests``, ``make lane1_root_2`` (the LANES = 2 root at
       LANES = 1 fails on the ID check in all twelve runs), and CI, which
       runs both configurations from one checkout.
   * - D3
     - The cell figure does not bar a LANES = 2 netlist. A synthesis that
       misses the LANES define gives a netlist of about 57,000 cells, which
       passes the ceiling of 68,000.
     - medium
     - The figure stays at twice the estimate. LANES = 1 is held by the
       function checks: the bench compares the ID register with the case's
       LANES, and equivalence runs against the LANES = 1 elaboration.
     - ``make lane1_rtl_2`` (the derivative's bench fails on the LANES = 2
       RTL), ``make lane1_equiv`` and ``make lane1_equiv_bad`` (the LANES = 2
       netlist of 1.3 fails against the LANES = 1 RTL).
   * - D4
     - The die goal does not hold the outline. Within 54% plus or minus one
       point the die could move by several percent, and a later synthesis
       or floorplan change would move the LEF and pin order that the chip's
       engine array is built to.
     - medium
     - The goal is a ceiling of 14,800 um2. The outline is fixed at the
       trial as numbers in ``flow/lane1/settings.tcl``, and the floorplan
       check (``--settings``) holds both DEFs to those numbers and to 54%
       plus or minus one point.
     - ``make final_checks-3.0`` on the final layout, ``make
       lane1_check_floorplan_bad`` (fails on 1.0's die, on a 53% target and
       on swapped pins), and the outline in ``runs/lane1.rst``.
   * - L1
     - Keeping the newest FIFO entries in registers moves the held head
       into a macro. With two register entries, a one-cycle stall lets
       chunk k+2 be written while chunk k is held at the read stage, so k
       goes to a macro word written at that edge, and the next unstalled
       edge gives an older word or X, or a read cycle is added and every
       later beat leaves a cycle late. With the newest entries in
       registers, every chunk after the first overflow is also written
       twice.
     - high
     - The head holds the oldest entries, which never move while a stall
       holds them. The macros take only the overflow and are read back
       into the head in order, one cycle after the capture that makes
       room, which needs a head of three or more (an elaboration check).
       The head has three entries: the FIFO of 1.3 holds two in the
       workload window.
     - ``make fifo_level_trace`` (the level of 1.3), ``make
       lowpower_head_cases`` (stalls of R-1 and R cycles with nz_valid
       high, a pass end with the level at R, a backlog that crosses R and
       drains, a tile load while the next pass streams, each located in
       the twelve runs, with every slot load and capture checked), ``make
       lowpower_ports`` and ``make lowpower_own_bench`` (every port equal
       to 1.3's in every cycle).
   * - L2
     - A survivor answered by an extra bench does not count at a release.
       The sign-off counts an extra bench for coverage and mutants, but
       not with --release.
     - medium
     - Coverage and mutants are drawn with the main bench of 4.0, which
       is the bench of 1.3 with ``lowpower/tb.patch``. The patch only adds
       stimulus and checks (a sweep of pass ends with 0 to 11 chunks of
       the next pass waiting), because the released runs reach a pass end
       with the head full only where a stall falls on it. It passes on
       the RTL of 1.3 as on that of 4.0.
     - The coverage and mutants of ``signoff/diaspore_spmm_low_power.toml``
       with --release, ``make lowpower_own_bench`` (the patched bench on
       both RTLs) and ``make lowpower_head_mutants`` (hand-made head
       mutants, three argued equivalent in ``runs/lowpower_function.rst``).
   * - L3
     - Three mutants of the head survive the bench and stood as
       equivalent on an argument in writing only. An argument can miss a
       state that the bench never reaches, such as a refill landing in the
       slot that the input writes, so a real fault could pass as a
       survivor.
     - medium
     - Each survivor is proved equal to 4.0's ``nz_fifo`` at all of its
       outputs by induction over a miter of the two, with the invariants
       that the proof needs proved on 4.0's registers in the same run and
       assumptions only on the inputs. A mutant that the bench kills must
       fail the same proof. The proof runs at a FIFO depth of 8; the
       released depth of 128 did not finish and is a miss.
     - ``make head_proofs`` and ``make head_proofs_bad`` in ``make
       signoff`` (``runs/head_proofs.rst``).
   * - A1
     - The first global placement stops in the new outline. At 4.0's
       target density of 0.65 the placer counts the channels' soft
       blockages as blocked, and 9,530 um2 of movable cells over 14,230 um2
       of free area give 0.67.
     - high
     - The density of 5.0 is a setting of its own, from the utilization
       that the placer reports in the trial plus a margin. 2.0 to 4.0 keep
       0.65. In the trial the placer did not stop: it reported 66.9%,
       warned that 0.65 was too low and raised the target to 0.67 by
       itself. The trial takes 0.72 and 5.0, with 10.2 um channels, 0.71
       over its reported 65.9%.
     - The trial's placement log and the chosen density in
       ``runs/compact.rst`` (``make compact_trial``, ``make compact``).
   * - A2
     - The planned core fails the floorplan check. A 2:1 die of 21,400 um2
       less the 2.7 um margin gives a core of aspect 2.056, outside 2:1
       within 2%.
     - medium
     - The core is exactly 2:1, 368 rows of 198.72 x 99.36 um, and the
       margin is added around it: a die of 204.12 x 104.76 um
       (21,383.6 um2), fixed in ``flow/compact/settings.tcl``.
     - ``make final_checks-5.0`` (the floorplan check holds both DEFs to
       the settings' outline), ``make compact_check_floorplan_bad`` (fails
       on 1.0's die), and die_area_um2 in the sign-off of 5.0.
   * - A3
     - The placed-area ceiling and the spare count are carried over
       wrongly. The grade's ceiling of 11,900 um2 would limit nothing in
       the smaller core, and the spare lattice rounds on a 368-row core as
       on 3.0's, so the count may rise.
     - medium
     - The floorplan check of 5.0 states its own ceiling of 10,600 um2,
       from the trial's 10,454 um2 at global route and 150 um2 for repair
       at detailed routing and an ECO. The spare plan on the trial's rows
       gives 90 groups (46 added for coverage) against 60, and no saving
       is booked from spares.
     - The area table by stage in ``runs/compact.rst`` (``make
       compact_area``), ``make compact_check_floorplan_bad`` (fails on a
       ceiling under the placed cells), and the spare coverage of ``make
       final_checks-5.0``.
   * - A4
     - Merging the flows breaks the project's own checks that read the flow
       scripts: the floorplan check's outline and layers, the bad-input
       targets that search its log, and the spare map's header.
     - medium
     - The floorplan check reads the outline and layers from the release's
       settings file (``--settings``), the bad-input targets expect that
       file's name, and the spare map's header is a setting. The merge was
       accepted on routed DEFs and spare maps of 1.0 to 4.0 equal byte for
       byte to those before it.
     - The rebuild after the merge in ``runs/runs.rst``, ``make
       final_checks-2.0`` to ``-4.0``, ``make moved_checks`` and CI.
   * - A5
     - The values that 5.0 tunes sit in stages that 2.0 to 4.0 share, so
       the first edit for 5.0 would change their DEFs unseen by CI.
     - medium
     - The density, the hold and setup margins of the tree and
       global-route stages, the port buffer and placement repair options,
       the macro channel and halo, and the spare grid are settings, with
       the values of 2.0 to 4.0 written out. A change to a shared stage is
       landed only after 2.0 to 4.0 are rebuilt and compared.
     - The rebuilds of 2.0 to 4.0 recorded in ``runs/runs.rst``.
   * - S1
     - A STATUS read sampled at the first cfg_clk edge of a core reset
       returns core in reset beside the pending, loading, pass-open and
       FIFO-level state from before the reset (0x0000300C with a pass open
       and 48 chunks sent), because the core's registers clear at that same
       edge and the register block does not mask them.
     - medium
     - The register block masks the four core values with core in reset
       where it forms STATUS and keeps the COMMIT flight bit, so a COMMIT
       answered OKAY at that edge still reads as pending one edge later
       (ECO 3, releases 5.1 and 3.1). 1.0 to 5.0 are not mended.
     - The STATUS test at the end of the reset_core run of the benches of
       5.1 and 3.1, and ``make eco3_status_bad`` (the same test fails on
       the RTL of 5.0 and 3.0), ``runs/eco3.rst``.
