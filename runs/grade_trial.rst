1.2 GHz trial
=============

Before any change for the faster grade, we took the RTL of 1.3 as it is (the
1.0 RTL with the patches of ECO 1 and ECO 2) through the grade's synthesis and
the grade's flow up to legal placement, with ``make grade_trial``. Synthesis
(``tools/synth_grade.tcl``) and every stage read ``constraints/grade/func.sdc``:
core_clk at 833 ps, cfg_clk at 1,666 ps, 30 ps of setup uncertainty and the
5% OCV derates. The die and core are those of 1.0, written into
``flow/grade/floorplan.tcl`` as numbers (die 215.46 x 110.43 um, core 210.06 x
105.03 um), so that the wires of the trial carry over to the grade. The flops
are scan flops, stitched into 16 chains, and the 73 clock gates are in. The
clocks are ideal at this stage, as in 1.0's placement.

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - Netlist
     - Cells
     - LVT
     - Flops
     - Clock gates
     - Cell area (um2)
   * - 1.3, synthesized for 1.0 ns
     - 56,379
     - 7,457
     - 13,763
     - 73
     - 8,233.7
   * - Trial, synthesized for 0.833 ns
     - 58,560
     - 15,874
     - 13,763
     - 73
     - 8,410.8

At 0.833 ns synthesis builds the arithmetic stages faster, for 2.2% more area
and twice as many LVT cells. With 3,651.6 um2 of macros, the trial fills
54.7% of the fixed core. That figure is the grade's floorplan target (G2).

Placement
---------

The trial has been run twice. The first run (commit 97a3285) let the
placer's timing-driven sizing and the port buffers use SLVT. It placed at
+16.9 ps of setup slack at SS under ideal clocks, with 5.5% SLVT: 2,751
cells from the placer and 620 SLVT port buffers, the tool's default. The
grade then kept SLVT for the repairs after the clock trees (``grade.rst``),
and ``make grade_trial`` now runs the placement of release 2.0: no SLVT,
LVT port buffers. That run placed at -7.1 ps (TNS -17.0 ps, three failing
endpoints), within the 5% margin of 41.7 ps. The placed standard cells take
9,710.0 um2 (scan flops, port buffers and the buffers of electrical repair
included), 2,190 um2 under the grade's ceiling of 11,900 um2.

``make grade_trial_classes`` sorts the worst setup path into every endpoint
by class (``scripts/path_classes.tcl``). The classes that the plan expected
are all in the table. Logic and wire are the cell and net delays of each
class's worst path after its launch (the clock-to-output of a register or
macro, or the port's input delay). The margin is 5% of the period (41.7 ps).
The figures are those of the current flow, with the worst slack of the
first run beside them.

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints
     - Failing
     - Within 41.7 ps
     - Worst slack (ps)
     - Logic (ps)
     - Wire (ps)
     - First run (ps)
   * - Segmented scan
     - 6,305
     - 1
     - 15
     - -7.1
     - 677.3
     - 27.9
     - +16.9
   * - Stall copies, from the registered reset and the stall terms
     - 23
     - 2
     - 6
     - -5.0
     - 605.0
     - 71.3
     - not sorted apart
   * - Accumulator
     - 12,686
     - 0
     - 10
     - +10.0
     - 659.5
     - 0.9
     - +35.8
   * - Multiplier stage 1
     - 1,687
     - 0
     - 146
     - +10.9
     - 684.9
     - 3.7
     - +19.1
   * - Multiplier stages 2 to 4
     - 2,126
     - 0
     - 5
     - +18.8
     - 660.6
     - 5.2
     - +35.0
   * - nz_ready and fill_ready out (G3)
     - 2
     - 0
     - 1
     - +38.3
     - 229.8
     - 15.8
     - +93.1
   * - Result port out (G3)
     - 231
     - 0
     - 0
     - +58.5
     - 197.3
     - 36.4
     - +87.5
   * - res_ready and fill_valid into the stall copies (G3)
     - 7
     - 0
     - 0
     - +63.3
     - 268.1
     - 33.1
     - +105.9
   * - Result register inputs, row, mask and data (G1)
     - 1,024
     - 0
     - 0
     - +68.0
     - 638.3
     - 2.3
     - +69.6
   * - Issue stage into the x address
     - 205
     - 0
     - 0
     - +118.6
     - 585.9
     - 2.7
     - +134.9
   * - SRAM and FIFO macro inputs (address, enables, write data)
     - 536
     - 0
     - 0
     - +120.1
     - 517.0
     - 45.8
     - +95.6
   * - x data into the multipliers
     - 817
     - 0
     - 0
     - +166.5
     - 498.0
     - 1.1
     - +147.8
   * - Crossings, core_clk to cfg_clk
     - 30
     - 0
     - 0
     - +178.5
     - 486.7
     - 0.9
     - +307.9
   * - Clock gate enables
     - 58
     - 0
     - 0
     - +182.6
     - 450.7
     - 45.5
     - +339.0
   * - AXI inputs (G4)
     - 117
     - 0
     - 0
     - +202.5
     - 385.6
     - 2.9
     - +240.7
   * - Crossings, cfg_clk to core_clk
     - 64
     - 0
     - 0
     - +266.1
     - 45.7
     - 3.7
     - +248.6
   * - Registered stall fan-out
     - 22
     - 0
     - 0
     - +270.4
     - 396.1
     - 20.1
     - +550.4
   * - Fill bus in
     - 64
     - 0
     - 0
     - +341.7
     - 19.4
     - 0.2
     - +345.2
   * - Fill path into the x copies
     - 71
     - 0
     - 0
     - +343.5
     - 314.9
     - 0.7
     - +348.0
   * - AXI and irq out (G4)
     - 42
     - 0
     - 0
     - +364.9
     - 164.3
     - 13.2
     - +371.5
   * - SRAM read into the x data register
     - 256
     - 0
     - 0
     - +501.0
     - 0.0
     - 26.4
     - +505.1
   * - FIFO read
     - 192
     - 0
     - 0
     - +503.9
     - 0.0
     - 18.0
     - +500.5

The SRAM and FIFO reads show no logic because the macro's clock-to-output
(239.8 ps) is their launch time. The stall copies miss by 5.0 ps from the
registered core reset, which reaches every stall copy from the west. Every
class is logic-bound: wire is under 10% of each worst register-to-register
path but that of the stall copies (71.3 of 676 ps).

The plan expected the multiplier's stage 1 at about -125 ps and the result
register's inputs at -109 and -68 ps, scaled from the slack of 1.0. Those
figures assume the netlist of 1.0. ``make grade_trial_1g`` places the
netlist of 1.3, synthesized for 1.0 ns, in the same flow at 0.833 ns:
-65.4 ps in the segmented scan, -56.9 ps in the multiplier's stages 2 to 4,
-55.3 ps in its stage 1 and -29.3 ps at the result register's inputs, with
195 failing endpoints (in the first run, with SLVT, -16.9 ps). A synthesis
at the grade's own period closes all of them but the two near misses
above.

Decision
--------

The worst class misses by 7.1 ps and every class lies within the 5% margin,
so nothing calls for an RTL change, and every class is left to the flow
(sizing, Vt and hold repair after the clock trees). The grade's RTL is that
of 1.3. The patches that the plan named (moving the row sum one register
earlier, a compressor tree in stage 1, copies of the x data register)
would each cost flops and area against the ceiling of 11,900 um2 for no
failing path. The folder ``grade/`` holds the grade's design description,
and make applies any patch found there to a copy of the 1.3 RTL.

The first run of the trial went on through the clock trees and global
routing with the flow of 1.0 (``make
build/grade_trial/pd/global_route/diaspore_spmm.odb`` at commit 97a3285):
setup +37.5 ps at SS and hold +9.8 ps at FF, with 2,731 hold buffers,
10,103 um2 of standard cells and 14.9% SLVT. That run had no spares, and
only judged whether the flow could close. The grade's own layouts are
recorded in ``grade.rst``.

The placed picture of the trial, from the current flow, is
``doc/images/diaspore_spmm_1200_trial.png`` (``make grade_trial_picture``).
