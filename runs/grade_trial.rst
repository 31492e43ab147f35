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

The trial placed at +16.9 ps of setup slack at SS under ideal clocks, with no
failing endpoint. The placed standard cells take 9,676.4 um2 (scan flops,
port buffers and the buffers of electrical repair included), 2,224 um2 under
the grade's ceiling of 11,900 um2. SLVT is 5.6% of the cells, all from the
port buffers and electrical repair.

``make grade_trial_classes`` sorts the worst setup path into every endpoint
by class (``scripts/path_classes.tcl``). The classes that the plan expected
are all in the table. Logic and wire are the cell and net delays of each
class's worst path after its launch (the clock-to-output of a register or
macro, or the port's input delay). The margin is 5% of the period (41.7 ps).

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints
     - Within 41.7 ps
     - Worst slack (ps)
     - Logic (ps)
     - Wire (ps)
   * - Segmented scan
     - 6,303
     - 10
     - +16.9
     - 634.9
     - 13.8
   * - Multiplier stage 1
     - 1,685
     - 51
     - +19.1
     - 682.7
     - 21.0
   * - Multiplier stages 2 to 4
     - 2,127
     - 2
     - +35.0
     - 642.8
     - 1.8
   * - Accumulator
     - 12,687
     - 4
     - +35.8
     - 645.5
     - 0.8
   * - Result register inputs, row, mask and data (G1)
     - 1,024
     - 0
     - +69.6
     - 649.4
     - 2.4
   * - Result port out (G3)
     - 231
     - 0
     - +87.5
     - 151.6
     - 54.1
   * - Ready port out, nz_ready and fill_ready (G3)
     - 2
     - 0
     - +93.1
     - 151.0
     - 16.3
   * - SRAM and FIFO macro inputs (address, enables, write data)
     - 536
     - 0
     - +95.6
     - 548.2
     - 53.1
   * - res_ready and fill_valid into the stall copies (G3)
     - 18
     - 0
     - +105.9
     - 146.3
     - 60.4
   * - Issue stage into the x address
     - 206
     - 0
     - +134.9
     - 506.0
     - 45.4
   * - x data into the multipliers
     - 814
     - 0
     - +147.8
     - 516.5
     - 1.7
   * - Clock gate enables
     - 56
     - 0
     - +339.0
     - 326.1
     - 19.8
   * - AXI inputs (G4)
     - 119
     - 0
     - +240.7
     - 341.4
     - 5.2
   * - Crossings, cfg_clk to core_clk
     - 68
     - 0
     - +248.6
     - 429.4
     - 14.8
   * - Crossings, core_clk to cfg_clk
     - 28
     - 0
     - +307.9
     - 31.2
     - 13.3
   * - Fill bus in
     - 64
     - 0
     - +345.2
     - 16.1
     - 0.2
   * - Fill path into the x copies
     - 69
     - 0
     - +348.0
     - 311.6
     - 0.7
   * - AXI and irq out (G4)
     - 42
     - 0
     - +371.5
     - 168.2
     - 10.4
   * - FIFO read
     - 192
     - 0
     - +500.5
     - 0.0
     - 21.2
   * - SRAM read into the x data register
     - 256
     - 0
     - +505.1
     - 0.0
     - 32.6
   * - Registered stall fan-out
     - 12
     - 0
     - +550.4
     - 0.0
     - 0.7

The SRAM and FIFO reads show no logic because the macro's clock-to-output
(239.8 ps) is their launch time. The stall's fan-out lies in the endpoints
of the classes it feeds (macro enables, clock gates), whose worst paths start
elsewhere. Every class is logic-bound: wire is under 10% of each worst
register-to-register path.

The plan expected the multiplier's stage 1 at about -125 ps and the result
register's inputs at -109 and -68 ps, scaled from the slack of 1.0. Those
figures assume the netlist of 1.0. ``make grade_trial_1g`` places the netlist
of 1.3, synthesized for 1.0 ns, in the same flow at 0.833 ns: the placer's
repair brings it to -16.9 ps, in the multiplier (stages 2 to 4 at -16.9 ps, 2
failing endpoints, and stage 1 at -14.8 ps, 5 failing), with the result
register's inputs at +22.1 ps. A synthesis at the grade's own period closes
both.

Decision
--------

No class misses at placement, and every class is within the 5% margin with
room to spare, so nothing calls for an RTL change and every class is left to
the flow (sizing, Vt and hold repair after the clock trees). The grade's RTL
is that of 1.3. The patches that the plan named (moving the row sum one
register earlier, a compressor tree in stage 1, copies of the x data
register) would each cost flops and area against the ceiling of 11,900 um2
for no failing path. The folder ``grade/`` holds the grade's design
description, and make applies any patch found there to a copy of the 1.3 RTL.

The same trial went on through the clock trees and global routing
(``make build/grade_trial/pd/global_route/diaspore_spmm.odb``): setup +37.5
ps at SS and hold +9.8 ps at FF, with 2,731 hold buffers, 10,103 um2 of
standard cells and 14.9% SLVT. That run used the trial's clock tree stage
without spares, and only judged whether the flow could close. The grade's
own layout is recorded in ``grade.rst``.

The placed picture of the trial is ``doc/images/diaspore_spmm_1200_trial.png``
(``make grade_trial_picture``).
