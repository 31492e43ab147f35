Release 1.2: spare cells on the final database of 1.1
=====================================================

Release 1.2 adds 60 groups of spare cells to the final layout of 1.1 with
``make spares``, for later fixes in the metal and via layers only. The
figures below come from the whole sign-off run of the spares configuration
(``signoff run signoff/diaspore_spmm_spares.toml --record``) on the layout
that commit d30bd98 builds, beside the 1.1 release run, and from ``make
read_views-1.2`` and ``make final_checks-1.2`` on the same layout.

The spares
----------

.. image:: ../doc/images/diaspore_spmm_spares.png
   :alt: Routed layout of release 1.2 with a red box around each spare group

The picture (``make picture-1.2``) marks each group with a red box. Groups
stand in the strip west of the FIFO macros, in the three macro
channels, under the macro row and across the area east of the x copies.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2
   * - Groups, grid
     - 60, from a lattice of 11 x 6 points at 19.1 x 17.5 um over the
       core, two points moved to a row nearby and none added for coverage
   * - Cells
     - 960 spares (16 a group) and 240 TIELOx1 (4 a group), 1,200 in all
   * - Area
     - 148.7 um2 (cell area 9,871.0 to 10,019.7 um2, 1.5%)
   * - Placed cells
     - 64,633 (63,433 in 1.1)
   * - Farthest cell from its grid point
     - 4.63 um, against 5 um
   * - Worst row site to the nearest spare of a kind
     - 21.41 um (OR2x2, at the west edge at y = 89 um), against 25 um
   * - Tie nets
     - 240, on M2 and M3, routed clean in the 22nd round

The spare coverage check also failed, as it must, on copies of the layout
without group 27 (an interior point, "point (107.730, 46.575) has no spare
group") and without the NAND2x1 cells of that group.

Nets and wiring compared
------------------------

Every one of the 69,018 net entries of the 1.1 DEF, wiring included, is
the same text in the 1.2 DEF, and so are the 61,573 wiring lines of the
supply nets. The only new nets are the 240 tie nets. The frozen check of
sign-off agrees::

    PASS  frozen       7 of 7 items passed
    PASS  goals        9 of 9 items passed
    figures: cells_added=1200 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=240

nets_rerouted counts the new tie nets, since their wiring differs from the
start, which has none, so its bound in the configuration is the number of
tie nets. The clock_tree keep counts each spare flop and ICG as a change,
even with its clock pin tied, so the frozen table lists those 180 cells.
It does not list the gates and ties, because a name that matches no change
fails the check ("1020 frozen.except names that match no change" in the
first run).

Timing before and after
-----------------------

Slack in ps from the sign-off command, each mode and corner in a session of
its own.

.. list-table::
   :header-rows: 1

   * - Check
     - 1.1
     - 1.2
   * - Setup, func, SS
     - +42.03
     - +41.98
   * - Setup, shift, SS
     - +2321.5
     - +2321.5
   * - Setup, func, FF
     - +345.5
     - +345.5
   * - Hold, func, SS
     - +16.12
     - +16.12
   * - Hold, func and shift, FF
     - +3.818
     - +3.809

The worst paths are those of 1.1. Setup at SS runs from the x register
``u_xtile.xd_x[9]`` through nine full adders into the first sum row of a
multiplier (``u_mul.s1_sum_row[28]``), and in shift mode from
``axi_awaddr[9]`` into the enable of the NONFINITE_ROW clock gate. Hold at
FF is the accumulator scan hop from ``g_sum_bank[2].sum_q[0][76]`` to the
SI pin of ``g_sum_bank[0].sum_q[2][81]``, in both modes.

The spares took 9 fs of that hold slack. The path's cells and wires are
unchanged, and the slack moved through its clock arrivals alone: the leaf
net
``clknet_leaf_10__014167_`` gained 0.018 fF (20.25 to 20.27 fF), and the
clock gate above it 0.002 fF, from tie wires near the leaf's M3 stubs. This is a miss against the aim that 1.2 lose no hold slack, and
is listed in the README.

Power at the workload's activity is 95.468 mW against 95.464 mW in 1.1,
the spares' leakage and the tie wires' load. Skew (31.3 ps at SS, 21.7 ps
at FF), the crossing slack (51.8 ps at SS, 26.5 ps at FF) and the IR drop
(1.30% on VDD, 1.15% on VSS) are those of 1.1. The SLVT share falls from
3.27% to 3.21%, because every spare is LVT.

How the routing got there
-------------------------

The first layout routed its tie nets on M2 to M4 in seven rounds and
passed every check of its whole sign-off run except the record, which had
no row yet. Its FF hold slack was 3.808 ps: a tie wire of group 17 ran on
the track next to the capture leaf's M3 stub and added 0.017 fF to it.
Most router markers of those rounds were shorts between M2 wires of 1.1
and the M2 shapes inside the spare flops, clock gates and XOR2 gates, which
the plan then kept clear of. After that the plan moves only the spares
that the router names, and the tie nets routed clean in three rounds.

.. list-table::
   :header-rows: 1

   * - Tie routing
     - Rounds
     - FF hold (ps)
   * - M2 to M4, first plan
     - 7
     - +3.808
   * - M2 and M3
     - 7
     - +3.803
   * - M2 and M3, no tie wire on the track next to a clock wire
     - 6
     - +3.795
   * - M2 to M4, plan clear of M2 and V1 wiring
     - 3
     - +3.795
   * - M2 and M3, no tie wire within four tracks of a clock wire on its
       own layer (the committed flow)
     - 22
     - +3.809
   * - Also no tie wire crossing a clock wire on the next layer
     - not routed in 16 rounds
     - not timed
   * - Every clock wire widened by a track as an obstruction
     - global route congested, then 106 violations
     - not timed

The hold slack moved by 9 to 23 fs between these layouts, each time
through tie wires near the same leaf net. Keeping them clear of clock
crossings as well did not converge, so the committed flow takes the
variant with the least loss.

Views and own checks
--------------------

``make read_views-1.2`` and ``make final_checks-1.2``::

    read_views abstract: PASS
    read_views func: PASS
    read_views shift: PASS
    liberty_table: PASS
    views 1.2: LEF equals 1.0's
    views 1.2: pin order equals 1.0's
    views 1.2: ss Liberty has 1.0's 722 pins and buses
    views 1.2: ff Liberty has 1.0's 722 pins and buses
    unchained: 120 tied-off spare flops, 0 listed as unscanned
    check_floorplan: floorplan, pins, macros and scan chains as planned
    vt_mix: slvt_pct 3.21 limit 32.00
    scan_flush: PASS
    reset_xcheck: PASS
    clock_skew SS: PASS: skew 31.3 ps within 80 ps
    crossing_slack SS: PASS: worst crossing slack 51.8 ps covers the pin skew budget of 20 ps
    clock_skew FF: PASS: skew 21.7 ps within 80 ps
    crossing_slack FF: PASS: worst crossing slack 26.5 ps covers the pin skew budget of 20 ps
    spare_coverage: PASS: 60 groups, 1200 cells, worst site distance 21.41 um (kind OR2x2)
    spares_no_group: failed as it should
    spares_no_nand2: failed as it should
    ir_drop: PASS: worst drop 1.30% within 3%

The first read-back of the 1.2 views failed on "LEF differs from 1.0's":
the finish stage reads the spliced DEF, which puts the supply pins first,
and the abstract lists pins in database order. The finish stage now makes
VDD and VSS again after the signal pins, and the LEF equals 1.0's byte for
byte, with the DEF and netlist unchanged.

The spare map
-------------

The map lists 60 grid points, 1,200 cells and 120 leaf rows. Only 52 leaf
nets are ungated (they feed registers or clock gates directly from a
port's tree), so the nearest ungated core_clk leaf is up to 53 um from a
group (13 um on average), and the nearest cfg_clk leaf up to 207 um,
since the cfg_clk domain sits at the west edge. These arrivals come from
the flow's own extraction, one corner in each session.
