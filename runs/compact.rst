====================================
Area-recovery release (release 5.0)
====================================

Release 5.0 is the RTL of 4.0 at 1.0 GHz in a die of 204.12 x 104.76 um
(21,383.6 um2), 10.1% under the 23,793 um2 of 1.0, with the pin order of
1.0 on a shorter south edge. It closed at its first full layout with no
overflow at global route and 0 router violations, and no ECO stage was
needed. The figures below come from the working build at commit 874ce73
(layout, classes, area table and sign-off) unless a row names another
run.

Outline
-------

The core stays exactly 2:1 with the margin of 1.0 (2.7 um, ten rows)
around it. The largest such core under the goal has 368 rows, 198.72 x
99.36 um (19,744.8 um2), which with the margin gives the die above. A 369th
row would give 21,495 um2. The 566 south pins keep 1.0's order on M5 at a
pitch of 0.351 um (0.371 um in 1.0), and the west pins keep their order
on M4. The synthesized cells and macros of 4.0 fill 61.5% of this core
(8,481.7 + 3,651.6 um2), against 55.0% in 1.0's.

Trial
-----

The trial (``make compact_trial``, settings in
``flow/compact_trial/settings.tcl``) runs 4.0's netlist through the stages
of 4.0 to global route in the new outline, with 4.0's macro row: 12 um
channels, 2 um halos, groups centred over their south pins.

The plan expected the placer to stop at 4.0's density of 0.65. It does
not. In a scratch copy of the flow with only the outline changed, it
reported a utilization of 66.9%, warned and raised the target itself::

    [INFO GPL-0019] Utilization:                    66.905 %
    [WARNING GPL-0302] Target density 0.6500 is too low for the available free area.
    Automatically adjusting to uniform density 0.6700.

That scratch run is not kept in the repository. The trial takes the
reported utilization plus a margin, 0.72, and 5.0 does the same with its
own floorplan (65.9% reported, 0.71).

The worst classes at placement and global route are those of 4.0's own
layout: the first multiplier stage, the segmented scan, the accumulator and
the other multiplier stages, each with 700 to 840 ps of logic and under
15 ps of wire (``make compact_trial_classes``). The floorplan does not
drive them. The first global routes of the trial overflow on 97 gcell
edges after the maze passes, spread over the core, east of the last x
copy and along the west and south pins, and none in a channel
(``make compact_trial_congestion``, the picture below). Every overflowing
edge is horizontal but a few, and every one has free tracks. The router's
extra passes leave no overflow.

.. image:: ../doc/images/diaspore_spmm_compact_trial_congestion.png
   :alt: The trial's placement with the overflowing gcells of its first
         global routes marked in red

Cell area over free site area at legal placement, in bins of about
20 um with north at the top (``make compact_density``, soft channel
blockages left out of the sites, '-' for a bin mostly under macros),
shows the trial evenly filled, from 0.60 to 0.73 by bin and 0.69 over the
core, against 0.37 to 0.66 and 0.59 for 4.0 in 1.0's core::

    y \ x    12.6   32.5   52.4   72.3   92.1  112.0  131.9  151.7  171.6  191.5
      92.1   0.60      -      -      -      -      -      -   0.65   0.71   0.64
      72.3   0.71      -      -      -      -      -      -   0.71   0.67   0.69
      52.4   0.70   0.72   0.69   0.64   0.71   0.68   0.69   0.73   0.70   0.65
      32.5   0.69   0.71   0.67   0.64   0.70   0.71   0.63   0.64   0.69   0.68
      12.6   0.65   0.72   0.70   0.70   0.73   0.68   0.73   0.72   0.70   0.68

No region stands out, so the floorplan has no crowded corner to relieve.
5.0's grid runs from 0.60 to 0.72 by bin and 0.68 over the core, within
0.09 of the trial's in every bin.

Vertical guides across the channels, counted in the scratch copy, filled
0.30 to 0.52 of the tracks at the busiest mouth and under 0.2 further up,
so the channels of 4.0 are wider than the wires leaving the pins need.

Floorplan
---------

5.0 narrows the three channels to the plan's floor of 10 um, which gives
the placer about 236 um2 more free area (118 um2 for each micron on all
three). The macro stage leaves the 0.108 um gap of each back-to-back pair
out of a group's width, so the setting is 10.2 um and the channels come
out at 10.09 um. Halos, margins, macro order and orientation stay as in
4.0.

.. list-table::
   :header-rows: 1

   * - Figure
     - 4.0
     - Trial
     - 5.0
   * - Channels, halos (um)
     - 12, 2
     - 12, 2
     - 10.09, 2
   * - Utilization reported by the placer, density given
     - 57.6%, 0.65
     - 66.9%, 0.72
     - 65.9%, 0.71
   * - Free area at placement (um2)
     - 16,531.9
     - 14,220.8
     - 14,431.0
   * - Legal placement utilization
     - 61.3%
     - 68.5%
     - 68.4%
   * - Worst setup at placement, ideal clocks (ps)
     - -5.5
     - +1.1
     - +30.3
   * - Trees, setup before / after repair (ps)
     - -40.4 / +19.4
     - -32.5 / +19.5
     - -6.7 / +21.7
   * - Global route, setup / hold after repair (ps)
     - +25.1 / +9.4
     - +25.5 / +9.4
     - +27.0 / +9.3
   * - First routes: overflow (tracks on edges), after the maze passes
     - 1,983 on 1,625, 103 on 102
     - 1,882 on 1,499, 109 on 104
     - 2,273 on 1,726, 64 on 64
   * - Extra passes to no overflow
     - 2
     - 3
     - 2
   * - Tightest area at global route
     - 81%
     - 84%
     - 84%
   * - Spare groups
     - 60
     - 90
     - 90

Cells added by the flow
-----------------------

``make compact_area`` gives the standard cells by stage, taps included and
fillers left out, in cells and um2:

.. list-table::
   :header-rows: 1

   * - Stage
     - 4.0
     - Trial
     - 5.0
   * - Synthesis
     - 57,617 / 8,481.7
     - 57,617 / 8,481.7
     - 57,617 / 8,481.7
   * - Scan swap and taps
     - 60,685 / 9,614.2
     - 60,456 / 9,607.5
     - 60,456 / 9,607.5
   * - Placement, port buffers and repair
     - 63,401 / 9,856.4
     - 63,170 / 9,852.9
     - 63,143 / 9,846.9
   * - Spares
     - 64,601 / 10,005.2
     - 64,970 / 10,076.0
     - 64,943 / 10,070.0
   * - Trees and hold repair
     - 67,672 / 10,319.2
     - 67,802 / 10,370.5
     - 67,943 / 10,374.0
   * - Global route and its repair
     - 68,656 / 10,401.6
     - 68,877 / 10,453.7
     - 68,966 / 10,460.4
   * - Final
     - 68,656 / 10,401.6
     - not routed
     - 68,966 / 10,460.4

The spare plan on the new rows gives 90 groups, 46 of them added where a
site lay more than 19 um from the lattice, against 60 in 4.0: its 20 um
lattice comes out at 19.9 um on this core, as on 3.0's. They cost 74 um2
more than 4.0's, and no saving is booked from spares. The floorplan check
of 5.0 holds the placed standard cells under 10,600 um2, the trial's
10,454 um2 at global route and 150 um2 for repair at detailed routing and
an ECO, in place of the grade's 11,900 um2.

The other means of the plan were not needed, since the goal's outline
closed with 4.0's cells: planning hold repair from extracted wires,
smaller cells in repair and synthesis for area. In scratch runs the kit's
small delay cells in hold repair saved 75 um2, and narrower halos would
give back about 130 um2. Neither is in 5.0.

Layout and sign-off
-------------------

``make compact`` runs the flow of 4.0 with the settings of
``flow/compact/settings.tcl``: spares by the rule of 1.2 before the
trees, setup repair on failing paths only, the macro clocks led from the
registers' mean, crossing hold against 8 + 20 ps, no SLVT before the
trees, and each macro clock gate beside its macro (3.24 um at most). The
global route had no overflow after two extra passes and the placed slack
was positive, so detailed routing went ahead and ended with 0
violations.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, ``signoff/diaspore_spmm_compact.toml``)
     - 4.0
     - 5.0
   * - Die (um2)
     - 23,793.2
     - 21,383.6
   * - Setup at SS / hold at FF (ps)
     - +35.5 / +7.15
     - +42.4 / +7.91
   * - Placed cells, standard-cell area (um2), utilization
     - 65,588, 10,312.2, 63.7%
     - 66,127, 10,377.6, 71.5%
   * - Wire length (um), vias
     - 295,545, 538,045
     - 291,281, 545,314
   * - Power at the workload (mW), in the macros
     - 80.11, 33.85
     - 80.14, 33.87
   * - Static IR drop
     - 0.85%
     - 0.88%
   * - Router and DRC violations
     - 0, 0
     - 0, 0

.. image:: ../doc/images/diaspore_spmm_compact.png
   :alt: The routed layout of 5.0

The routed layout of 5.0 (``make picture-5.0``). Its first global routes
overflow on 82 gcell edges after the maze passes, again none in a channel
(``make compact_congestion``, ``doc/images/diaspore_spmm_compact_congestion.png``).

The first sign-off of 5.0 (``make signoff-5.0 SIGNOFF_ARGS=--release``)
passed 28 checks and failed only the record, because
``runs/signoff.csv`` had no rows for the new configuration yet. A run with
``--record`` wrote them. Every own check of that first run passed:
floorplan and scan targets with the release's 61.5% and 10,600 um2 (placed
10,460.4 um2), Vt mix (0.08% SLVT), scan flush through 16 chains of 134 to
946 flops, the four-state reset check, core_clk skew of 17.5 ps at SS and
19.3 ps at FF, crossing slack of 95.4 ps at SS and 38.2 ps at FF against
the 20 ps budget, IR drop of 0.88% on VDD and 0.62% on VSS, spare coverage
of 20.49 um (ICGx1) and the macro gate placement. The views read back with
1.0's pin order and 722 Liberty pins and buses, and a LEF of their own.

Power
-----

The power check of the sign-off and the records of the stalls run and the
idle window (``make power_table-5.0 power_stalls-5.0 power_idle-5.0``,
beside the same targets of 4.0) give the same power as 4.0 within 0.05
mW, since the cells and their activity are 4.0's and the wires are
slightly shorter. The stalls window is now printed by the run (29 to
3,439 ns), the same as the window read by hand for 4.0.

.. list-table::
   :header-rows: 1

   * - mW at TT
     - Workload, 4.0
     - Workload, 5.0
     - Stalls, 4.0
     - Stalls, 5.0
     - Idle, 4.0
     - Idle, 5.0
   * - Total
     - 80.11
     - 80.14
     - 77.46
     - 77.46
     - 24.39
     - 24.34
   * - Macros by Liberty and stated
     - 33.85
     - 33.87
     - 43.29
     - 43.31
     - 22.90
     - 22.90
   * - Flops and latches
     - 24.58
     - 24.58
     - 17.99
     - 17.98
     - 0.15
     - 0.15
   * - Clock-tree buffers and gates
     - 7.13
     - 7.13
     - 5.47
     - 5.45
     - 0.82
     - 0.76
   * - Other combinational
     - 14.55
     - 14.56
     - 10.71
     - 10.71
     - 0.52
     - 0.54
   * - By unit: u_datapath, u_xtile, u_nz_fifo
     - 35.47, 29.18, 8.88
     - 35.57, 29.15, 8.86
     - 25.71, 26.50, 20.23
     - 25.78, 26.47, 20.22
     - 0.07, 16.65, 6.82
     - 0.08, 16.64, 6.84

Failed attempts
---------------

* The first layout of 5.0 had its channel setting at 10.0 um. It routed
  with +25.5 ps of setup and +7.9 ps of hold, but the floorplan check
  found two channels of 9.89 um, under the plan's 10 um floor, because of
  the back-to-back gap. The setting went to 10.2 um and the layout was
  made again from the macro stage.
* The congestion target first looked in the log for a line that the
  router writes only when a gcell is short of tracks. It now counts the
  report's entries and fails when the report is missing.

Not run or not checked
----------------------

* The channels at 10 um were not tried with a detailed route at 12 um in
  the same outline, so the gain of the narrower channels is seen only in
  the free area and the placement figures above.
* Hold at FF (+7.91 ps) is the thinnest margin, as in 4.0.
* The trial scratch runs at density 0.65 and 0.68 and with delay cells in
  hold repair are not kept in the repository.
