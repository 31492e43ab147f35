==================================
One-lane derivative (release 3.0)
==================================

Release 3.0 is the RTL of 1.3 elaborated at LANES = 1, laid out from that
RTL at 1.0 GHz in an outline of its own by the flow in ``flow/lane1``,
which is the flow of 2.0 with the derivative's floorplan, macro and pin
scripts. The layout closed at its first run: the trial placed at +52.0 ps,
the router left no violation, and the sign-off gave SIGNOFF PASS with
+55.3 ps of setup slack and +7.10 ps of hold slack. No class failed at any
stage, so no fix was needed and no ECO stage on the routed database was
run.

Trial and outline
-----------------

Synthesis at 1.0 ns (``make lane1_synth``, the script and constraints of
1.0 with ``LANES=1``) gives 31,804 cells, 8,317 flops and 58 clock gates,
4,679.8 um2 of cells (4,179 LVT and 27,625 RVT cells, no SLVT). The four
fakeram7_256x32 and three fakeregfile_128x64 macros take 2,247.2 um2 by
their LEF outlines.

The outline is a 2:1 core of 296 rows, 159.84 x 79.92 um (12,774.4 um2),
which puts the synthesized cells and macros at 54.2%, with the 10-row
margin of 1.0 around it for the pins: a die of 165.24 x 85.32 um, 14,098.3
um2, against the estimate of 166.9 x 86.1 um and the goal of at most
14,800 um2. The numbers are fixed in ``flow/lane1/floorplan.tcl`` and the
floorplan check holds both the floorplan and the placed DEF to them
(``--outline``). ``make lane1_check_floorplan_bad`` shows it failing on a
copy with 1.0's die (215.46 x 110.43 um), on a target of 53% and on two
swapped south pins.

The 566 south pins keep the streamer's order on M5 at 0.282 um each, from
``flow/lane1/pin_order.txt`` (the same order as 1.0's file, written by the
same script), and the west pins stay on M4. The macros stand along the
north edge in the orientation of 1.0, as ``flow/lane1/macros.tcl`` places
them:

.. list-table::
   :header-rows: 1

   * - Macros
     - x (um)
     - y (um)
     - Pins face
   * - FIFO words 0, 1, 2 (MY, R0, MY)
     - 11.39 to 48.59
     - 49.01 to 82.61
     - a 12 um channel between words 0 and 1, and the channel east of word 2
   * - x copies 0, 1 (R0, MY)
     - 60.48 to 77.32
     - 40.61 to 82.61
     - the channel west of copy 0, and the 12 um channel east of copy 1
   * - x copies 2, 3 (R0, MY)
     - 89.32 to 106.15
     - 40.61 to 82.61
     - the same channel, and the open core east of copy 3

The FIFO words are centred over the nonzero pins and the x copies over
the fill pins, with a 12 um channel between the two groups, and the east
56 um of the core, next to the result pins, is free of macros. The x
macros cover 53% of the core's height, which leaves a band of 38 um below
them for the datapath. The placer was given no regions. In the final
layout the accumulator's cells have a median x of 136 um and the result
register's 120 um at the south edge, and the multipliers and the
segmented scan spread between the x copies and the accumulator. The issue
stage went to the west edge (median x 8 um), next to the AXI registers
whose staged row and counts it takes, rather than into the channel
between the FIFO and the x copies, and the stall copies spread over the
core next to their loads. The issue stage's paths into the x address
keep 154.7 ps at global route, and its own worst path (+51.3 ps on the
flow's extraction) is logic, with 2.2 ps of wire at placement, so a region
would gain nothing and it was not fenced.

The trial is the derivative's own flow through legal placement, with scan
flops, 16 chains, port buffers, 5% OCV and the uncertainty in, under ideal
clocks (``make lane1_place``, ``make lane1_place_classes``):

.. list-table::
   :header-rows: 1

   * - Class at placement
     - Endpoints
     - Worst slack (ps)
   * - multiplier stages 2 to 4
     - 1,064
     - +52.0
   * - accumulator
     - 7,254
     - +61.5
   * - result register inputs
     - 564
     - +70.2
   * - segmented scan
     - 3,580
     - +70.3
   * - multiplier stage 1
     - 844
     - +77.6
   * - SRAM and FIFO macro inputs
     - 408
     - +163.3
   * - issue stage into the x address
     - 211
     - +173.7
   * - res_ready and fill_valid into the stall copies
     - 17
     - +198.6
   * - result port out
     - 229
     - +224.3
   * - x data into the multipliers
     - 752
     - +420.1

No endpoint fails and none is within 5% of the period. 33,459 cells are
placed (2,376 taps besides), 5,505.3 um2 of them. The classes that touch
the macros have 160 ps and more to spare, so the paths give no reason to
move a macro.

The congestion picture below (``make lane1_congestion``) marks in red the
gcells whose edges the placement's first global routes overflow, before
the router's extra passes: 58 edges by 60 tracks. They are single gcells
spread over the core and a group at the result pins in the south-east,
where 240 pins stand 0.28 um apart. None lies in a macro channel or at a
macro's pin edge, so the channels and the halo of 2 um stay as they are.
In the flow's global route, after the trees and repair, the first routes
overflow 763 tracks on 598 edges, 48 remain after the maze passes, and
three extra passes clear them.

.. image:: ../doc/images/diaspore_spmm_lane1_congestion.png
   :alt: Placement of the derivative with the overflowing gcells of the first
         global routes marked in red

Layout
------

``make lane1`` runs the rest of the flow of 2.0 on the placement: spares
planned on free sites and placed before the trees, the trees with the
macro clock pins taken off and led 30 ps before the registers' mean, the
cfg_clk delay buffers, setup repair on failing paths only, hold repair
with the crossings held to 8 + 20 ps, and no SLVT before the trees. The
stages and their slack (the flow's own timing):

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Notes
   * - Placement, ideal clocks
     - +52.0
     - not timed
     - 0 failing
   * - Clock trees, before repair
     - +40.0
     - -42.1
     - 772 hold ends at FF
   * - Clock trees, after repair
     - +40.0
     - +10.0
     - 1,314 hold buffers
   * - Global route, after repair
     - +41.8
     - +10.0
     - 582 hold buffers, 0 overflow
   * - Routed, filled, extracted
     - +48.6
     - +8.58
     - 0 router violations

The trees put the cfg registers from 129.8 ps to 252.7 ps, level with the
239 core registers that they exchange data with (251.3 ps), and the
macros at 233.0 ps against the core registers' 248.2 ps (placement
parasitics).

Spares follow the rule of 1.2 with the planner of 1.2 on the derivative's
rows: an 8 x 4 lattice at 20 um, with 28 groups added where a site would
be more than 25 um from a kind, 58 groups and 1,160 cells (928 spares and
232 ties). The worst cell is 4.55 um from its point, and every row site is
within 19.28 um of each kind.

Area at each stage
------------------

Standard cells of release 3.0, taps, spares and repair included, fillers
left out (``scripts/check_floorplan.py --max-cell-area`` on each stage's
DEF, ``scripts/vt_mix.py`` for the counts without taps):

.. list-table::
   :header-rows: 1

   * - Stage
     - Standard cells (um2)
     - Cells
     - SLVT
   * - Synthesis
     - 4,679.8
     - 31,804
     - 0
   * - Placement (scan flops, port buffers, electrical repair)
     - 5,505.3
     - 33,459
     - 0
   * - Spares (58 groups, 1,160 cells)
     - 5,649.0
     - 34,619
     - 0
   * - Clock trees and repair
     - 5,834.0
     - 36,318
     - 32
   * - Global route and repair
     - 5,882.2
     - 36,904
     - 33
   * - Routed and filled
     - 5,882.2
     - 36,904
     - 33, 0.09%

Sign-off counts 5,812.9 um2 of cell area, with its own rule for taps, and
36,904 placed cells against the estimate of about 34,000 and the ceiling
of 68,000.

Classes after the flow
----------------------

``make lane1_classes`` sorts the worst path of every endpoint at
placement, at global route (propagated clocks) and on the flow's
extraction at SS:

.. list-table::
   :header-rows: 1

   * - Class
     - Placement (ps)
     - Global route (ps)
     - Extracted (ps)
   * - result register inputs
     - +70.2
     - +52.2
     - +48.6
   * - multiplier stages 2 to 4
     - +52.0
     - +42.0
     - +48.7
   * - accumulator
     - +61.5
     - +46.4
     - +52.2
   * - multiplier stage 1
     - +77.6
     - +44.8
     - +55.0
   * - segmented scan
     - +70.3
     - +54.2
     - +57.3
   * - SRAM and FIFO macro inputs
     - +163.3
     - +112.5
     - +118.9

No class fails at any stage. With the built trees and the routed wires
the arithmetic classes lose 10 to 33 ps, and the macro inputs 51 ps, part
of it to the macros' earlier clock.

Signed-off paths
----------------

Worst paths of the sign-off run (``signoff run
signoff/diaspore_spmm_lane1.toml``, SS, TT and FF, extracted by the
sign-off command):

.. list-table::
   :header-rows: 1

   * - Check
     - Slack
     - Path
   * - Setup, func, SS
     - +55.3 ps
     - ``u_mul.s1_carry_row[0]`` to ``u_mul.s2_product[47]`` (multiplier of
       slot 1)
   * - Output setup, func, SS
     - +206.1 ps
     - ``u_stall.stall_datapath[7]`` to res_valid
   * - Hold, func, SS
     - +28.6 ps
     - core_rst_n to ``core_rst_q``
   * - Hold, func, FF
     - +7.10 ps
     - core_rst_n to ``core_rst_q``
   * - Output hold, func, FF
     - +51.2 ps
     - ``u_result.beat_q[94]`` to res_data[99]
   * - Setup, shift, SS
     - +2,395.2 ps
     - axi_araddr[9] to ``u_cfg_regs.axi_rdata[15]``
   * - Hold, shift, FF
     - +7.10 ps
     - the same path as func at FF

The thinnest hold is the reset input's path into its first register, at
the external minimum delay of 0. Clocks at SS: the core_clk port registers
stand at a mean of 211.6 ps and within 9.3 ps of it (limit 50 ps), the
cfg_clk port registers at 231.6 ps and within 8.7 ps. Clock slew at TT is
at most 36.6 ps (limit 60 ps).

Power and IR beside 1.3
-----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.3 (LANES = 2)
     - 3.0 (LANES = 1)
   * - Power, workload, TT (sign-off)
     - 95.47 mW
     - 67.51 mW
   * - Macro power in it
     - 49.97 mW (1.0)
     - 41.92 mW
   * - Leakage in it
     - not recorded
     - 0.92 mW
   * - Static IR drop, VDD and VSS (sign-off)
     - 1.30%, 1.15%
     - 1.63%, 1.09%
   * - Die
     - 23,793 um2
     - 14,098 um2
   * - Placed standard cells
     - 9,776 um2 (1.0)
     - 5,882.2 um2

The derivative draws 29% less power in 59% of the area. The macros, at
the specification's 2 mW each and their Liberty power, are 62% of its
power. The drop on VDD is higher than in 1.3 although the power is lower.
The worst point is a buffer of the macro clock branch at (29.4, 80.7) um,
in the top row of the channel between FIFO words 0 and 1, and the smaller
die feeds each rail over 15 M9 pin shapes against 20 in 1.0. We did not
look further, since the drop is well within 3%. The project's own IR
script (``make ir_drop-3.0``) gives the same 1.63% and 1.09%.

Own checks
----------

``make final_checks-3.0`` and ``make read_views-3.0`` pass on the final
layout:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Floorplan and scan targets
     - 54.2%, outline of the floorplan script, pins, macros and 16 chains
       as planned, 116 spare flops tied off
   * - Vt mix
     - SLVT 0.09% (33 of 36,904 cells)
   * - Scan flush
     - 16 chains of 134 to 546 flops
   * - Four-state reset
     - 225 samples, none unknown
   * - core_clk skew
     - 19.5 ps at SS, 12.9 ps at FF
   * - Crossing slack against the 20 ps pin skew
     - 102.3 ps at SS, 40.5 ps at FF
   * - IR drop
     - 1.63% VDD, 1.09% VSS, 67.6 mW
   * - Spare coverage
     - worst cell 4.55 um from its point, worst site 19.28 um, and the
       copies without a group and without a kind fail
   * - Views read back
     - LEF 165.240 x 85.320 um with 566 south pins on M5 in the order of
       the pin-order file, both models with every port, both modes' SDC

The picture of the final layout, with a red box around each spare group,
is ``doc/images/diaspore_spmm_lane1.png`` (``make picture-3.0``).

Function at LANES = 1
---------------------

Release 3.0 is the RTL of 1.3 elaborated with ``DIASPORE_LANES`` set to 1.
Its bench is the bench of 1.3 with ``lane1/tb.patch``, and its vectors are
the eleven cases of ``tests/cases/lane1``, written by ``python3
model/gen_cases.py --lanes 1``. The simulator runs below go through
``scripts/bench_runs.py``, four at a time. The sign-off command ran its own
build of the bench.

The bench of 1.3 at one lane
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make lane1_bench_1.3`` runs the bench of 1.3, unpatched, on the one-lane
RTL and cases. Since that bench reads its cases from ``tests/cases``, the
runs start in a folder whose ``tests/cases`` is ``tests/cases/lane1``. Five
of the twelve runs fail, each only on a check of split chunks, which
LANES = 1 never makes::

    ERROR [flags] core cycle 1943: flags: no split chunk reached the port
    ERROR [flags] core cycle 2369: rounding: no split chunk reached the port
    ERROR [passes] core cycle 6447: passes round A: no split chunk reached the port
    ERROR [passes] core cycle 31905: passes round C: no split chunk reached the port
    ERROR [random] core cycle 3185: random: no split chunk reached the port
    ERROR [axi] core cycle 22999: non-finite events: no non-finite beat left with
          res_ready low in its cycle, or none in a split chunk
    bench_runs: FAIL: 5 of 12 runs failed: 05_flags_flags 06_passes_passes
          07_random_random_1 08_random_random_2 12_axi_short

The flags and random runs also report that random res_ready never met a
split chunk's beats. The target passes only when exactly these five runs
fail and every error names split chunks.

The patch makes the split report and the split part of the non-finite event
check depend on the loaded case planning split chunks, and adds the plusarg
``+case_root`` for the folder of the case folders.

.. list-table::
   :header-rows: 1

   * - Run
     - Bench of 1.3
     - Patched bench
   * - workload, stalls (workload), stalls (random), longrows
     - pass
     - pass
   * - flags
     - fail (flags and rounding, no split chunk)
     - pass
   * - passes
     - fail (rounds A and C, no split chunk)
     - pass
   * - random, seeds 1 and 2
     - fail (no split chunk)
     - pass
   * - reset_core, reset_cfg, reset_both
     - pass
     - pass
   * - axi
     - fail (non-finite events, no split chunk)
     - pass

The first one-lane cases of the nonfinite case made the patched bench fail
in the axi run too (``nonfinite case: descriptor 3 is not a probe``). Every
third probe used an x row that is NaN in lane 1 alone, which gives a finite
row at one lane. The generator now moves such a value into lane 0 when it
writes one lane, in the nonfinite and interrupts cases, and the released
cases were written again byte for byte.

Function results
~~~~~~~~~~~~~~~~

``make lane1_bench`` passes all twelve runs of ``lane1/design.json`` at
LANES = 1::

    bench_runs: PASS: 12 of 12 runs passed (2.5 s wall, --jobs 4)

``make lane1_bench_match`` runs the patched bench at LANES = 2 with the
default root beside the bench of 1.3, over the twelve runs of
``eco/eco2/design.json``, and compares the bench's printed lines and every
output port in every core_clk cycle::

    bench_runs: PASS: 12 of 12 runs passed, 279 bench lines and 159214 port
          cycles identical (5.9 s wall, --jobs 4)

``make lane1_bench_match_bad`` gives the comparison a copy of the patched
bench whose split report returns at once where the case plans splits. It
fails as it should, on the five runs that report splits::

    05_flags_flags: FAIL: first difference at bench line 3: ref 'flags: 106
          split chunks of 106 planned, first beat with res_ready low 18, second
          beat late 20' new 'rounding case: 105 chunks, 46 fill rows, ...
    bench_runs: FAIL: 5 of 12 runs failed: 03_stalls_random 05_flags_flags
          06_passes_passes 07_random_random_1 08_random_random_2

``make lane1_root_2`` gives the patched bench at LANES = 1 the root
``tests/cases``, and ``make lane1_rtl_2`` runs the derivative's bench
(``lane1/design.json``) on the RTL at LANES = 2. Both fail in all twelve
runs, and the first error of every run is the ID check::

    ERROR [workload] core cycle 23: ID reports LANES = 1, case workload was
          written for LANES = 2
    ERROR [workload] core cycle 23: ID reports LANES = 2, case workload was
          written for LANES = 1

``make lane1_function`` runs ``signoff run signoff/diaspore_spmm_lane1.toml
--only lock,design,bench,coverage,mutants`` (four jobs in these runs). It
ran once before the flags pass below was added (16.3 minutes) and three
times after it (16.0, 17.5 and 16.6 minutes, the last two on the files as
they stand here, with the same figures). In the first three runs lock,
bench, coverage and mutants passed and design failed on one item, because
``constraints/lane1/func.sdc``, which ``lane1/design.json`` names, was not
yet in that tree. The last run had it and ended::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 7 s
    PASS  bench        16 of 16 items passed, 933 s
    PASS  coverage     3 of 3 items passed, 934 s
    PASS  mutants      2 of 2 items passed, 993 s
    SIGNOFF PARTIAL diaspore_spmm_lane1 (not signed off): 5 passed

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - With the flags pass
     - Bar
   * - Bench runs passed
     - 12 of 12
     - 12 of 12
     - every run
   * - Lines covered
     - 537 of 537 (100%)
     - 537 of 537 (100%)
     - 90%
   * - Branches covered
     - 203 of 203 (100%)
     - 203 of 203 (100%)
     - 90%
   * - Mutants caught, all modules
     - 29 of 30
     - 30 of 30
     - 26 of 30
   * - Mutants caught, control
     - 20 of 20
     - 20 of 20
     - 14 of 20

In every run one more mutant was proved equivalent, and the command set
aside eleven that change only a RAM's idle pins, unused reads or scan mode,
and drew others in their place. The workload run gave 1,000 chunks per
1,000 cycles, a row latency of 36 cycles and a tile-load stall of 256
cycles.

The survivor of the first run was a stuck bit in the zero test of the
first reduce adder of the accumulator::

    survivor 30 (all): fp_add.sv:24: u_datapath.u_accum.g_lane[0].u_add_01.a[28]
          stuck at 0 in 'a[30:23] == 8'd0'

It takes partial 0 for a zero when its biased exponent is 32, which no
row of the one-lane cases reached. The one-lane flags case now ends with a
pass of carried rows whose only nonzero term has a biased exponent with one
bit set or one bit clear, once in each partial and once in the closing
segment. On a copy of the RTL with this one adder changed, run by hand
with ``scripts/bench_runs.py``, the flags run failed at row 30751, whose
sum 0x102e354f (exponent 32) came out as 0, and the other eleven runs
passed. In both later sign-off runs the flags run caught mutant 30. The
released LANES = 2 cases do not carry the pass.

``make model_tests`` passes its 59 tests, among them the one-lane vectors
against the generator and the byte-for-byte comparison of both case folders
with what the generator writes now. With one line of
``tests/cases/lane1/flags/expect.hex`` changed, and with the first line of
``desc.hex`` naming the wrong command, two vector tests failed each time
(run by hand, then the files were written again).

Not checked
-----------

The comparison at LANES = 2 shows that the patched bench drives the same
stimulus and prints the same lines. It cannot show that a check which would
have passed still runs, because such a check prints nothing. The split
checks run where ``n_splits`` is above zero, and every LANES = 2 case that
reaches them plans splits.

The power and IR figures rest on the typical-only SRAM views and the
stated macro power of the limits, so they are estimates, as for 1.0 to
2.0. The macro positions were judged on the trial's paths and congestion
picture and not tried elsewhere, since nothing failed or crowded there.
