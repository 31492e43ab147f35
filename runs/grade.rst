1.2 GHz grade (release 2.0)
===========================

Release 2.0 is the RTL of 1.3 laid out anew at 0.833 ns in the outline,
pins and pin order of 1.0. ``make grade`` builds it in ``build/grade`` from
the grade's own synthesis script, constraints (``constraints/grade/``) and
flow (``flow/grade/``), with a saved database after every stage. The trial
(``grade_trial.rst``) found no class that misses at placement, so the RTL is
that of 1.3 and every class was left to the flow. Four layouts decided the
flow. The last one, built at commit 02d234a, is release 2.0, and its
sign-off (``signoff run signoff/diaspore_spmm_1200.toml --record -j 8``)
ended in SIGNOFF PASS with 28 checks passed. Layout 3 had also passed,
once with ``--release``.

Runs
----

.. list-table::
   :header-rows: 1

   * - Layout
     - Flow
     - Setup, SS, global route / extracted / sign-off (ps)
     - Hold, FF, global route / extracted / sign-off (ps)
     - Crossing slack, FF (ps)
     - SLVT
     - Standard cells (um2)
     - Power (mW)
   * - 1, commit 6b6b395
     - the flow of 1.0 at 0.833 ns, spares before the trees
     - +37.2 / +39.8 / +51.0
     - +10.1 / +5.8 / +5.74
     - 15.7, fails the 20 ps budget
     - 17.4%
     - 10,249.8
     - 117.06
   * - 2, not committed
     - macro clocks delayed, setup repair on failing paths only
     - +23.2 / +27.7 / not signed off
     - +9.4 / +6.3 / not signed off
     - 20.3
     - 5.3%
     - 10,183.9
     - not measured
   * - 3, commit b03f77b
     - as 2, with crossing hold repaired against the pin skew
     - +23.2 / +26.2 / +32.7
     - +9.2 / +6.1 / +5.98
     - 28.4
     - 5.3%
     - 10,194.7
     - 115.39
   * - 4, commit 02d234a, release 2.0
     - as 3, with no SLVT in placement and LVT port buffers
     - +23.1 / +23.7 / +29.5
     - +9.8 / +7.7 / +8.08
     - 33.4
     - 0.7%
     - 10,250.7
     - 115.33

Layout 1 can be rebuilt with ``make grade`` at commit 6b6b395. Layout 2
was built with ``make grade`` from the flow of layout 3 before the crossing
step was added, and was not committed. Its setup and hold figures, SLVT
share, area and crossing slack come from the flow and ``make
final_checks-2.0`` on it. The crossing slack is that of
``scripts/crossing_slack.tcl`` on each final layout, with the flow's
extraction.

Causes and fixes
----------------

*SLVT on 17% of the cells.* Layout 1 met timing with room, but the setup
repair after the clock trees and again after global routing sized all
cells together whenever a single end failed (16,378 cells resized, 13,498
of them to another Vt, for 28 failing ends after the trees, and 11,492 for
one end at -4.9 ps after global routing). Most of them sat on paths that
met. Setup repair now changes the cells of failing paths only (a repair
step of ``tools/pnr_hooks.tcl``). After global routing it aims at 15 ps in hand, which
resized 225 cells where no margin resized 62 and left +9.1 ps. Sign-off
found setup 9.5 to 14 ps better than the global routes in layouts 1 and 3,
but the margin does not count on that. SLVT fell from
17.4% to 5.3%, and the power from 117.06 to 115.39 mW between layouts 1
and 3.

*The macro clocks.* With fewer cells upsized, the tree stage of layout 2
first showed -80.7 ps on the x copies' address pins, from the registered
stall through the hold mux (``u_stall.stall_xtile`` to ``addr_in``). The
branch that clocks the macros put them at 203 to 241 ps against a register
mean of 309 ps, so the paths into the macros lost about 100 ps, while the
paths out of them (SRAM read into the x data register, FIFO read) had over
400 ps. The tree stage now puts buffers ahead of the branch's trunk until
the macros' mean arrival is 30 ps before that of the registers (255 to
291 ps after three buffers). That 30 ps lead keeps the macros' 50 ps input
hold covered by the launching registers' clock-to-output. The worst path
after the trees went from -80.7 to -34.3 ps before repair, and the macro
inputs ended at +79.3 ps on the extracted layout 3 and +108.1 ps on
layout 4.

*Crossing hold at FF.* The own check holds the crossing paths to the 20 ps
of pin skew that the integration notes allow between core_clk and cfg_clk.
Layout 1 missed it (15.7 ps), and layout 2 met it by 0.3 ps, on the read
of a core counter into ``axi_rdata``. The tree and global-route stages now
repair hold between the clocks with 28 ps of uncertainty (8 ps of the
constraints and 20 ps of pin skew). The hand-off constraints keep 8 ps. The
crossings ended at 28.4 ps at FF and 62.5 ps at SS.

*SLVT before the trees.* Layout 3 still had 3,370 SLVT cells before the
clock trees: 2,751 from the sizing that the timing-driven global placement
does itself, and 620 port buffers, whose default is the strongest of the
smallest buffers, an SLVT one. None of them answered a failing path after
the trees. The grade's global placement and placement now bar SLVT, and the
port buffers are LVT (BUFx3). The placement then read -7.1 ps under ideal
clocks (+16.9 ps before), the trees and global routing repaired it with 504
Vt changes on failing paths, and SLVT fell to 0.7%. The worst setup at
sign-off fell by 3.2 ps to +29.5 ps, hold at FF rose to +8.08 ps, and the
crossing hold at FF to 33.4 ps. The placed cells grew by 56 um2 and the
power fell by 0.06 mW.

*Hold margin.* The hold repair aims at 10 ps after the trees and 5 ps after
global routing, as in 1.0. In layouts 1 to 4 the worst FF hold lost 2.1 to
4.3 ps between the global-route estimate and extraction, and landed at +5.8
to +7.7 ps, so the 5 ps margin stays.

No ECO stage on the routed database was needed: the router left no
violation and sign-off found no failing end. The flow's ECO route would be
a stage after ``route`` in ``flow/grade/``.

Area at each stage
------------------

Standard cells of release 2.0, taps, spares and repair included, fillers
left out, against the ceiling of 11,900 um2:

.. list-table::
   :header-rows: 1

   * - Stage
     - Standard cells (um2)
     - Cells
     - SLVT
   * - Synthesis
     - 8,410.8
     - 58,560
     - 0
   * - Placement (scan flops, port buffers, electrical repair)
     - 9,710.0
     - 63,965
     - 0
   * - Spares (60 groups, 1,200 cells)
     - 9,858.7
     - 65,165
     - 0
   * - Clock trees and repair (2,344 hold buffers)
     - 10,166.9
     - 68,170
     - 34 cells
   * - Global route and repair (961 hold buffers)
     - 10,250.7
     - 69,136
     - 468 cells, 0.7%
   * - Routed and filled
     - 10,250.7
     - 69,136
     - 0.71% (``vt_mix.py``)

The counts include the 3,068 taps, and the SLVT share is of the cells
without them. Sign-off counts 10,161 um2 of cell area, with its own rule
for taps.

Classes after the flow
----------------------

``make grade_classes`` reports the classes of the trial on the grade's
databases. The trial's column is its placement under ideal clocks with the
flow of 2.0, and the others are release 2.0 with propagated clocks (flow
extraction for the last, at SS):

.. list-table::
   :header-rows: 1

   * - Class
     - Trial, placement
     - 2.0, global route
     - 2.0, extracted
   * - Segmented scan
     - -7.1
     - +23.1
     - +23.7
   * - Multiplier stage 1
     - +10.9
     - +23.5
     - +29.3
   * - Accumulator
     - +10.0
     - +24.5
     - +29.5
   * - Result register inputs (G1)
     - +68.0
     - +31.2
     - +40.2
   * - Multiplier stages 2 to 4
     - +18.8
     - +32.0
     - +40.4
   * - Registered stall fan-out
     - +270.4
     - +36.0
     - +36.6
   * - Stall copies, from the reset and the stall terms
     - -5.0
     - +42.5
     - +95.6
   * - Result port out (G3)
     - +58.5
     - +43.3
     - +68.3
   * - nz_ready and fill_ready out (G3)
     - +38.3
     - +46.6
     - +58.8
   * - res_ready and fill_valid into the stall copies (G3)
     - +63.3
     - +55.8
     - +86.0
   * - SRAM and FIFO macro inputs
     - +120.1
     - +70.6
     - +108.1
   * - Crossings, cfg_clk to core_clk
     - +266.1
     - +108.7
     - +90.7
   * - AXI inputs (G4)
     - +202.5
     - +130.3
     - +135.2
   * - Clock gate enables
     - +182.6
     - +218.4
     - +229.9
   * - Issue stage into the x address
     - +118.6
     - +223.9
     - +374.2
   * - AXI and irq out (G4)
     - +364.9
     - +350.4
     - +359.2

The trial's slacks are under ideal clocks. After the trees the ports count
from the mean clock arrival, and the crossings and the stall fan-out to
the macros and clock gates from clock trees of different depth, which is
why those classes lose slack. The multiplier's stage 1 has the most ends
near the limit (135 within 41.7 ps, extracted).

Signed-off paths
----------------

Worst paths of the sign-off run of release 2.0 (SS and FF, extracted by
the sign-off command):

.. list-table::
   :header-rows: 1

   * - Check
     - Slack
     - Path
   * - Setup, func, SS
     - +29.5 ps
     - ``u_scan.u_add_012.s2_subtract`` to ``s3_leading_zeros[0]`` (segmented
       scan, lane 0)
   * - Output setup, func, SS
     - +76.1 ps
     - ``core_rst_q`` to fill_ready
   * - Hold, func, SS
     - +22.9 ps
     - ``u_result.beat_q[113]`` to the scan input of a multiplier stage 1
       register
   * - Hold, func, FF
     - +8.08 ps
     - ``u_accum.loop_index[3][0]`` to the scan input of a loop adder
       register
   * - Output hold, func, FF
     - +43.5 ps
     - ``u_xtile.xd_x[117]`` to scan_out[14]
   * - Setup, shift, SS
     - +2,473.4 ps
     - axi_araddr[9] to ``u_cfg_regs.axi_rdata[22]``
   * - Hold, shift, FF
     - +8.08 ps
     - the same path as func at FF

Clocks at SS: the core_clk port registers stand at a mean of 250.5 ps and
within 7.5 ps of it (limit 41.7 ps), the cfg_clk port registers at 280.8 ps
and within 9.0 ps. Clock slew at TT is at most 36.3 ps (limit 60 ps).

Power and Vt against 1.3
------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.3 at 1.0 GHz
     - 2.0 at 1.2 GHz
   * - Power, workload, TT (sign-off)
     - 95.47 mW
     - 115.33 mW
   * - Macro power in it
     - 49.97 mW (1.0)
     - 59.83 mW
   * - Leakage in it
     - not recorded
     - 0.93 mW
   * - SLVT share (``vt_mix.py``)
     - 3.2%
     - 0.7%
   * - Static IR drop, VDD and VSS (sign-off)
     - 1.30%, 1.15%
     - 1.56%, 1.38%
   * - Placed standard cells
     - 9,776 um2 (1.0)
     - 10,250.7 um2

Power grows with the clock: 20% more clock for 21% more power. The
workload's energy is 240.3 nJ for its 2,084 ns window in 2.0. Leakage at
TT is under 1% of the total, so the SLVT share costs little power at the
corner that sign-off takes for it. The macro power
of 2.0 is that of the limits scaled to 1.2 GHz (2.4 mW for each 128x64 and
256x32 macro).

Function
--------

The sign-off of 2.0 ran the released bench of 1.3 (the locked bench of 1.0
with the patches of ECO 1 and ECO 2) on the grade's RTL as it is, with
core_clk at 0.833 ns. All twelve runs passed, and the workload run gave
1,000 chunks per 1,000 cycles, a row latency of 36 cycles and a tile-load
stall of 256 cycles. Coverage was 100% of lines (553 of 553) and branches
(207 of 207), and the mutants 30 of 30 and 20 of 20 control mutants, so no
survivor needed a bench of the grade's own. ``make grade_ports`` found
every output port equal to that of 1.3 in all 159,214 core cycles of the
twelve runs, and failed on the copy with one stage added, at cycle 353 of
the workload run on res_data.

Floorplan
---------

The macros stand where the floorplan of 1.0 puts them, and the channels
keep their width. With the macro clocks brought to about 30 ps before the
registers (269.0 ps against 292.0 ps, estimated after the trees), no path
into or out of a macro called for a move, and the macro inputs ended at
+108.1 ps.

Own checks
----------

``make final_checks-2.0`` passed on release 2.0: floorplan and scan (54.7%
against the target of 54.7%, 10,250.7 um2 under 11,900 um2, 16 chains, 120
tied spare flops off the chains), Vt mix 0.71%, scan flush through all 16
chains, four-state reset, skew 26.6 ps at SS and 24.8 ps at FF, crossing
slack 82.8 ps at SS and 33.4 ps at FF, spare coverage (60 groups, worst
cell 3.31 um from its point, every row site within 20.01 um of each kind)
with its two damaged copies failing, and IR drop 1.55% (own analysis at
115.7 mW). ``make read_views-2.0`` passed, with the LEF and pin order equal
to 1.0's and 722 pins and buses in each Liberty model.

Not checked
-----------

Layout 2 was not signed off, and its power was not measured. The picture
of the placed trial is in ``doc/images``. The class report uses the flow's
extraction, whose setup slack is 5.8 ps under that of sign-off.

.. image:: ../doc/images/diaspore_spmm_1200.png
   :alt: Routed layout of release 2.0 with a red box around each spare group
