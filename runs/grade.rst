1.2 GHz grade (release 2.0)
===========================

Release 2.0 is the RTL of 1.3 laid out anew at 0.833 ns in the outline,
pins and pin order of 1.0. ``make grade`` builds it in ``build/grade`` from
the grade's own synthesis script, constraints (``constraints/grade/``) and
flow (``flow/grade/``), with a saved database after every stage. The trial
(``grade_trial.rst``) found no class that misses at placement, so the RTL is
that of 1.3 and every class was left to the flow. Three layouts decided the
flow. The last one, built at commit b03f77b, is release 2.0, and its
sign-off (``signoff run signoff/diaspore_spmm_1200.toml --record -j 8``)
ended in SIGNOFF PASS with 28 checks passed.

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
   * - 3, commit b03f77b, release 2.0
     - as 2, with crossing hold repaired against the pin skew
     - +23.2 / +26.2 / +32.7
     - +9.2 / +6.1 / +5.98
     - 28.4
     - 5.3%
     - 10,194.7
     - 115.39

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
inputs ended at +79.3 ps on the extracted layout.

*Crossing hold at FF.* The own check holds the crossing paths to the 20 ps
of pin skew that the integration notes allow between core_clk and cfg_clk.
Layout 1 missed it (15.7 ps), and layout 2 met it by 0.3 ps, on the read
of a core counter into ``axi_rdata``. The tree and global-route stages now
repair hold between the clocks with 28 ps of uncertainty (8 ps of the
constraints and 20 ps of pin skew). The hand-off constraints keep 8 ps. The
crossings ended at 28.4 ps at FF and 62.5 ps at SS.

*Hold margin.* The hold repair aims at 10 ps after the trees and 5 ps after
global routing, as in 1.0. In layouts 1 to 3 the worst FF hold lost 3.2 to
4.3 ps between the global-route estimate and extraction, and landed at +5.8
to +6.3 ps, so the 5 ps margin stays.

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
     - 9,676.4
     - 64,035
     - 5.5%
   * - Spares (60 groups, 1,200 cells)
     - 9,825.1
     - 65,235
     - 5.4%
   * - Clock trees and repair (2,070 hold buffers)
     - 10,112.6
     - 67,993
     - 5.3%
   * - Global route and repair (957 hold buffers)
     - 10,194.7
     - 68,964
     - 5.2%
   * - Routed and filled
     - 10,194.7
     - 68,964
     - 5.3% (``vt_mix.py``)

The counts include the 3,068 taps, and the SLVT share is of the cells
without them. Sign-off counts 10,105 um2 of cell area, with its own rule
for taps.

Classes after the flow
----------------------

``make grade_classes`` reports the classes of the trial on the grade's
databases. On the extracted layout (flow extraction, SS, propagated clocks):

.. list-table::
   :header-rows: 1

   * - Class
     - Trial, placement
     - 2.0, global route
     - 2.0, extracted
   * - Multiplier stage 1
     - +19.1
     - +22.2
     - +26.2
   * - Accumulator
     - +35.8
     - +23.3
     - +27.4
   * - Segmented scan
     - +16.9
     - +25.2
     - +28.6
   * - Multiplier stages 2 to 4
     - +35.0
     - +33.1
     - +40.2
   * - Result register inputs (G1)
     - +69.6
     - +45.9
     - +47.5
   * - Crossings, cfg_clk to core_clk
     - +248.6
     - +66.6
     - +62.6
   * - Result port out (G3)
     - +87.5
     - +50.3
     - +74.2
   * - SRAM and FIFO macro inputs
     - +95.6
     - +62.2
     - +79.3
   * - nz_ready and fill_ready out (G3)
     - +93.1
     - +83.9
     - +88.4
   * - res_ready and fill_valid into the stall copies (G3)
     - +105.9
     - +94.5
     - +111.6
   * - Issue stage into the x address
     - +134.9
     - +133.0
     - +136.7
   * - AXI inputs (G4)
     - +240.7
     - +146.1
     - +147.9
   * - Clock gate enables
     - +339.0
     - +269.0
     - +281.1
   * - AXI and irq out (G4)
     - +371.5
     - +346.6
     - +352.4

The trial's slacks are under ideal clocks. After the trees the ports count
from the mean clock arrival, and the crossings from clock trees of
different depth, which is why those classes lose slack. The multiplier's
stage 1 still has the most ends near the limit (110 within 41.7 ps).

Signed-off paths
----------------

Worst paths of the sign-off run of release 2.0 (SS, TT and FF, extracted by
the sign-off command):

.. list-table::
   :header-rows: 1

   * - Check
     - Slack
     - Path
   * - Setup, func, SS
     - +32.7 ps
     - ``u_xtile.xd_value[78]`` to ``u_mul.s1_sum_row[23]`` (multiplier
       stage 1, lane 1, slot 2)
   * - Output setup, func, SS
     - +100.0 ps
     - ``u_stall.res_ready_q`` to res_valid
   * - Hold, func, SS
     - +25.4 ps
     - ``u_xtile.xd_value[54]`` to the scan input of ``u_xtile.xd_x[66]``
   * - Hold, func, FF
     - +5.98 ps
     - ``u_accum`` sum bank to the scan input of a segmented-scan flag
       register
   * - Output hold, func, FF
     - +38.4 ps
     - ``u_issue.pend_valid_q`` to scan_out[7]
   * - Setup, shift, SS
     - +2,484.7 ps
     - axi_araddr[9] to ``u_cfg_regs.axi_rdata[9]``
   * - Hold, shift, FF
     - +5.98 ps
     - the same path as func at FF

Clocks at SS: the core_clk port registers stand at a mean of 260 ps and
within 9.4 ps of it (limit 41.7 ps), the cfg_clk port registers at 284 ps
and within 3.4 ps. Clock slew at TT is at most 38.5 ps (limit 60 ps).

Power and Vt against 1.3
------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.3 at 1.0 GHz
     - 2.0 at 1.2 GHz
   * - Power, workload, TT (sign-off)
     - 95.47 mW
     - 115.39 mW
   * - Macro power in it
     - 49.97 mW (1.0)
     - 59.83 mW
   * - Leakage in it
     - not recorded
     - 0.96 mW
   * - SLVT share (``vt_mix.py``)
     - 3.2%
     - 5.3%
   * - Static IR drop, VDD and VSS (sign-off)
     - 1.30%, 1.15%
     - 1.55%, 1.38%
   * - Placed standard cells
     - 9,776 um2 (1.0)
     - 10,194.7 um2

Power grows with the clock: 20% more clock for 21% more power. The
workload's energy is 240.5 nJ for its 2,084 ns window in 2.0. Leakage at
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
keep their width. With the macro clocks brought to 30 ps before the
registers, no path into or out of a macro called for a move, and the
macro inputs ended at +79.3 ps.

Own checks
----------

``make final_checks-2.0`` passed on release 2.0: floorplan and scan (54.7%
against the target of 54.7%, 10,194.7 um2 under 11,900 um2, 16 chains, 120
tied spare flops off the chains), Vt mix 5.26%, scan flush through all 16
chains, four-state reset, skew 22.4 ps at SS and 15.4 ps at FF, crossing
slack 62.5 ps at SS and 28.4 ps at FF, spare coverage (60 groups, worst
cell 2.64 um from its point, every row site within 20.06 um of each kind)
with its two damaged copies failing, and IR drop 1.55% (own analysis at
115.7 mW). ``make read_views-2.0`` passed, with the LEF and pin order equal
to 1.0's and 722 pins and buses in each Liberty model.

Not checked
-----------

Layout 2 was not signed off, and its power was not measured. The picture
of the placed trial is in ``doc/images``. The class report uses the flow's
extraction, whose setup slack is 6.5 ps under that of sign-off.

.. image:: ../doc/images/diaspore_spmm_1200.png
   :alt: Routed layout of release 2.0 with a red box around each spare group
