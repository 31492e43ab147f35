======================================
Power-recovery release (release 4.0)
======================================

Release 4.0 is the function of 1.3 at 1.0 GHz with a three-entry register
head in the nonzero FIFO and a clock gate on every macro clock pin, laid
out from RTL in the outline and pins of 1.0 by the flow in
``flow/lowpower``. At the workload it draws 80.11 mW against 95.47 mW for
1.3 (16.1% less, goal at most 85.9 mW). The layout closed at its first
full run with 0 router violations, and the sign-off passed every check
except the record, whose rows this run wrote. The figures below come from
the working build at commit 81fbd63 (layout, classes and sign-off)
unless a row names another run.

Trial
-----

The trial decided the head's depth and showed where 1.3's power goes
(``runs/power_1.3.rst``). The FIFO of 1.3 holds two chunks in 2,499 of the
2,502 cycles of the workload window and never more, and its three macros
take 16.58 mW there, written and read back in every cycle. The x copies
are accessed on all but three edges of the window, so gating them saves
little at the workload. The head therefore has three entries, and every
macro clock pin has a gate.

Both RTLs went through synthesis and the flow at 1.0 ns in the fixed
outline, with scan flops, clock gates, 5% OCV and the uncertainty in:
1.3's RTL as it is (``make lowpower_trial``, the same netlist as 1.3's own
synthesis) and 4.0's (``make lowpower``).

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.3's RTL (trial)
     - 4.0
   * - Cells, flops, clock gates after synthesis
     - 56,379, 13,763, 73
     - 57,617, 14,322, 87
   * - Cell area after synthesis (um2)
     - 8,233.7
     - 8,481.7
   * - Worst setup at placement, ideal clocks (ps)
     - -9.1
     - -5.5
   * - Worst setup at SS / hold at FF, routed, flow's extraction (ps)
     - +31.8 / +7.9
     - +28.8 / +6.0
   * - Router violations
     - 0
     - 0
   * - Power at the workload, sign-off's power check (mW)
     - 95.49
     - 80.11

The head adds 559 flops (576 head bits less the x tile's held column,
which the gated copies no longer need) and 14 clock gates, 248 um2 of
cells. The worst placed path of both is the first multiplier stage, from
the x data register, whose scan flop drives 16 fF with a slow edge; the
failing-path repair after the trees clears it.

The new paths have wide margins. The classes below are those of the final
layout (``make lowpower_classes``: placement with ideal clocks, global
route and the routed layout on the flow's SS extraction, worst slack in
ps), with the trial of 1.3's RTL at placement (``make
lowpower_trial_classes``) beside them:

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints of 4.0
     - 1.3's RTL, placement
     - Placement
     - Global route
     - Routed
   * - multiplier stage 1
     - 1,688
     - -9.1
     - -5.5
     - +25.4
     - +28.8
   * - segmented scan
     - 6,310
     - +20.8
     - +15.1
     - +27.8
     - +29.6
   * - SRAM and FIFO macro inputs
     - 536
     - +226.7
     - +264.3
     - +187.4
     - +222.4
   * - FIFO head slots' clock gate enables
     - 3
     - new
     - +357.8
     - +187.4
     - +198.0
   * - FIFO macros' clock gate enables
     - 6
     - new
     - +351.0
     - +236.6
     - +257.9
   * - FIFO head register inputs
     - 1,152
     - new
     - +274.6
     - +239.7
     - +246.5
   * - stall fan-out
     - 192
     - +70.5
     - +262.4
     - +251.0
     - +262.6
   * - FIFO head multiplexer into the capture register
     - 227
     - new
     - +348.5
     - +321.1
     - +340.5
   * - x copies' clock gate enables (stall and issue terms)
     - 4
     - new
     - +421.7
     - +359.6
     - +410.3

The classes go by cell names. In the trial the stall's worst path ends in
the issue stage's row register, which the report of 4.0 counts under the
issue stage (+55.8 ps at placement), so the two stall rows do not compare.
The FIFO decisions come from registers (pointers and the backlog), and the
stall is a register, so none of the gate enables is near the period. The
macros keep their row and places: no class that touches them is within
180 ps. The head registers are placed under the FIFO macros (x 13 to
65 um, y 56 to 96 um), and the issue stage stands at the west edge as in
3.0, so no region was added.

Macro clock gates
-----------------

The ``macro_gates`` stage, between placement and the spares, finds the ten
gates whose outputs reach only macro clock pins and fixes each on the first
free site beside its macro's clock pin, 2.3 to 3.3 um away
(``make lowpower_macro_gates``, which fails on a gate moved by 20 um and on
the trial's layout without gates). The RTL's ICGx1 drives a macro's 25 fF
clock pin with 190 ps of delay and a 290 ps edge at SS, which put the
macros 62 ps behind the registers and left 1.6 ps of FF hold into a macro
input in a first run. The stage therefore sizes each of them to ICGx5 in
LVT (about 55 ps and a 52 ps edge). The tree stage hangs the gates' clock
pins on the macro branch of 2.0 and measures the lead at the macro pins,
so the gate's delay counts, and it stops when the macros are less than
15 ps ahead of the registers (``make lowpower_cts_bad`` shows it stopping
with ICGx1 gates). The macros are clocked at 279.6 ps against the
registers' 304.7 ps (placement parasitics), 25 ps ahead, where 2.0 led by
30 ps. The branch can only be delayed, and it arrives late already.

At the routed layout the gate enables keep 257.9 to 485.2 ps of setup at
SS, the x copies' from the stall register 410.3 ps and more, and 104.1 to
152.4 ps of hold at FF (the finish stage's log).

Layout
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Notes
   * - Placement, ideal clocks
     - -5.5
     - not timed
     - multiplier stage 1
   * - Clock trees, before and after repair
     - -40.4, +19.4
     - -46.6, +10.0
     - 2,370 hold buffers
   * - Global route, after repair
     - +25.0
     - +9.4
     - 977 hold buffers, 5 tracks of overflow after the maze passes, 0
       after one extra pass
   * - Routed, filled, extracted
     - +28.8
     - +6.0
     - 0 router violations

Spares follow the rule of 1.2: 60 groups, 1,200 cells, every row site
within 20.06 um of each kind.

No power recovery was run after routing. The goal is met with 5.8 mW to
spare, and leakage is 0.93 mW in all, so swapping Vt by slack could save
well under 1 mW.

Sign-off
--------

``make signoff-4.0`` on the working build: every check of the sign-off
command passed but the record, whose rows were not yet in
``runs/signoff.csv`` (SIGNOFF FAIL, 28 checks passed, failed: record).
The rows were then written from that run.

.. list-table::
   :header-rows: 1

   * - Figure
     - 4.0
     - 1.3
   * - Setup slack at SS, func
     - +35.5 ps
     - +42.0 ps
   * - Hold slack at FF
     - +7.15 ps
     - +3.81 ps
   * - Power at the workload, TT
     - 80.11 mW
     - 95.47 mW
   * - Placed standard cells (um2)
     - 10,312
     - 10,161 (2.0)
   * - Coverage, lines / branches
     - 571 / 571, 214 / 214
     - 100% / 100%
   * - Mutants, all / control
     - 30 / 30, 20 / 20
     - 30 / 30, 20 / 20

Power by group and unit
-----------------------

``make power_table-1.3`` and ``make power_table-4.0`` read the sign-off
runs' instance power. The stalls and idle windows are the records of
``make power_stalls-1.3 power_idle-1.3`` and ``make power_stalls-4.0
power_idle-4.0``, run with ``--only power`` over the same windows (29 to
3,439 ns of the stalls run, and 2,870 to 2,940 ns of the workload run).

.. list-table::
   :header-rows: 1

   * - Group (mW)
     - 1.3 workload
     - 4.0 workload
     - 1.3 stalls
     - 4.0 stalls
     - 1.3 idle
     - 4.0 idle
   * - FIFO macros, Liberty
     - 16.58
     - 0.39
     - 16.57
     - 12.13
     - 16.53
     - 0.39
   * - x copies, Liberty
     - 11.39
     - 11.46
     - 11.36
     - 9.16
     - 11.28
     - 0.52
   * - Macros, stated
     - 22.00
     - 22.00
     - 22.00
     - 22.00
     - 22.00
     - 22.00
   * - Flops
     - 24.48
     - 24.58
     - 17.90
     - 17.99
     - 0.15
     - 0.15
   * - Clock gates
     - 0.82
     - 0.86
     - 0.65
     - 0.74
     - 0.07
     - 0.08
   * - Clock-tree buffers
     - 6.08
     - 6.27
     - 4.57
     - 4.73
     - 0.70
     - 0.75
   * - Other combinational
     - 14.12
     - 14.55
     - 10.27
     - 10.71
     - 0.52
     - 0.52
   * - Total
     - 95.47
     - 80.11
     - 83.32
     - 77.46
     - 51.24
     - 24.39

.. list-table::
   :header-rows: 1

   * - Unit (mW)
     - 1.3 workload
     - 4.0 workload
     - 1.3 stalls
     - 4.0 stalls
     - 1.3 idle
     - 4.0 idle
   * - ``u_datapath``
     - 35.37
     - 35.47
     - 25.65
     - 25.71
     - 0.09
     - 0.07
   * - ``u_xtile`` (16 mW stated)
     - 29.68
     - 29.18
     - 29.10
     - 26.50
     - 27.41
     - 16.65
   * - ``u_nz_fifo`` (6 mW stated)
     - 24.03
     - 8.88
     - 23.70
     - 20.23
     - 22.93
     - 6.82
   * - Clock tree at the top
     - 6.08
     - 6.27
     - 4.57
     - 4.73
     - 0.70
     - 0.75

At the workload the FIFO macros keep only their leakage, because every
chunk stays in the head. In the stalls run the FIFO fills to 128 entries
and the macros are used, but they are clocked only on an access, and the
x copies get no edge while a stall holds them. Idle, every macro clock is
stopped. Neither the stalls nor the idle figure rises. The head, its
gates and the rest of the new logic add 0.1 to 0.4 mW in each group
(flops, clock gates, tree and combinational).

What was not done
-----------------

* No power recovery after routing (see above).
* The class report uses the flow's extraction, whose worst setup is 6.7 ps
  under the sign-off's.
* The stalls window is taken from a Verilator run of the bench (the run
  prints no window), by hand, and no target derives it.
* Power and IR drop rest on typical-only SRAM views, and the activity
  comes from a run without cell delays.
