Hand-off views read back
========================

``make views`` wrote the views from the final layout (built from the flow of
commit 5cbd22c, byte-identical at 950c6c7) with the scripts of commit f87f4f0.
``make read_views`` then read them in fresh sessions of the layout tool, one
for the abstract and one for each mode, and tabulated the Liberty models with
``scripts/liberty_table.py``. All four steps passed.

What was read
-------------

LEF abstract, beside the routed DEF::

    read_views abstract: 215.460 x 110.430 um, 710 signal pins (566 south on M5), supplies VDD VSS on M8 and M9, 7 macros under obstructions
    read_views abstract: PASS

* The abstract is a BLOCK of exactly the die's size.
* Each of the 710 signal pins has one shape, equal in layer and box to the
  routed block's pin. The 566 south pins are on M5 and follow the pin-order
  file from west to east, and the other 144 are on M4 on the west edge.
* VDD and VSS are on M8 (10 shapes each) and M9 (20 shapes each), as
  ``flow/pdn.tcl`` declares them. The sign-off command feeds the IR analysis
  over the M9 shapes only.
* Every layer from M1 to M9 is obstructed over the whole block, so each of the
  seven macros is covered on M1 to M4, the layers it uses.

Netlist, both Liberty models and each mode's SDC::

    read_views func: 65783 instances and 710 ports as in the DEF, both models have every port, clocks core_clk cfg_clk
    read_views shift: 65783 instances and 710 ports as in the DEF, both models have every port, clocks core_clk cfg_clk

* The netlist has the same 65,783 instances, by name and cell, as the DEF
  without its 271,731 filler cells. The 3,068 tap cells are in both.
* Both models have exactly the 710 signal ports of the netlist.
* Each mode's SDC loads on the linked netlist with no object that matches
  nothing, defines core_clk and cfg_clk, and leaves no endpoint unconstrained.

The sessions print three kinds of warning, all expected. The tap cells have
no Liberty view. Ten res_data pins have no timing group, because they are the
constant outputs that ``signoff/diaspore_spmm.toml`` lists. Both models
define the same cell, which the session reads only to compare ports.

Liberty models
--------------

From ``build/views/read/liberty_table.txt``, worst per interface at 10 ps
clock and data edges and the SDC's output loads, in ps at the pins::

    Interface         Corner Clock            Ports Setup Hold Clock to out (max) Clock to out (min)
    AXI4-Lite         SS     cfg_clk          93    244   214  669                406
    Resets            SS     cfg_clk core_clk 2     -65   197
    Streamer fill     SS     core_clk         66    59    179  497                448
    Interrupt         SS     cfg_clk          1                449                427
    Streamer nonzeros SS     core_clk         194   19    180  554                481
    Result            SS     core_clk         232   57    188  550                378
    Scan              SS     cfg_clk core_clk 32    -11   171  478                372
    AXI4-Lite         FF     cfg_clk          93    98    130  349                224
    Resets            FF     cfg_clk core_clk 2     -60   124
    Streamer fill     FF     core_clk         66    17    118  273                255
    Interrupt         FF     cfg_clk          1                238                230
    Streamer nonzeros FF     core_clk         194   -12   123  313                267
    Result            FF     core_clk         232   26    117  313                213
    Scan              FF     cfg_clk core_clk 32    -43   118  259                214

Every input has a setup and a hold arc and every output a rising-edge arc to
its own clock. The unread inputs and scan_en, which the functional constraints
hold at 0, have none. The integration notes set these figures beside the port
budgets, after taking off the mean clock arrival at the registers. Every
interface stays inside its budget with at least 219 ps to spare at SS (nz_ready, 301 of 520 ps).

Failing inputs
--------------

``make read_views_bad`` damages copies of the views with
``scripts/damage_views.py`` and runs the same reads on them::

    views_swapped_pins: failed as it should      nz_data[0] and nz_data[1] swapped in the LEF
    views_stray_port: failed as it should        a set_input_delay on a missing port added to the func SDC
    views_lost_arc: failed as it should          every timing group of nz_valid dropped from the SS model

Not checked
-----------

* The SPEF and GDS files are copies of the sign-off's inputs and were not
  read again.
* The Liberty models were not compared with flat timing of the block inside a
  top, because there is no top in this project.
* All timing through the SRAM macros rests on their typical-only views, so the
  models' arcs through them are estimates.

Crossing slack
--------------

The integration notes give the chip a skew budget of 20 ps between the
core_clk and cfg_clk pins. ``make crossing_slack`` (``scripts/crossing_slack.tcl``,
one corner per session, the flow's extracted parasitics) reads the worst
paths between the two clocks on the final layout::

    crossing_slack SS: core_clk to cfg_clk hold slack 45.2 ps, u_pass_done_event.toggle$_DFF_P_/QN to u_cfg_regs.pass_seen_q$_DFF_P_/D
    crossing_slack SS: cfg_clk to core_clk hold slack 100.3 ps, u_cfg_regs.commit_toggle_q$_DFFE_PP_/QN to u_issue.commit_seen_q$_DFF_P_/D
    crossing_slack SS: PASS: worst crossing slack 45.2 ps covers the pin skew budget of 20 ps
    crossing_slack FF: core_clk to cfg_clk hold slack 21.2 ps, u_pass_done_event.toggle$_DFF_P_/QN to u_cfg_regs.pass_seen_q$_DFF_P_/D
    crossing_slack FF: cfg_clk to core_clk hold slack 32.4 ps, u_cfg_regs.g_stage_byte[2].start_row_byte_q[4]$_DFF_P_/QN to u_issue.pend_start_row_q[20]$_DFF_P_/D
    crossing_slack FF: PASS: worst crossing slack 21.2 ps covers the pin skew budget of 20 ps

Setup slack is 261 ps or more each way at SS. With ``PIN_SKEW_PS=25`` the
script failed at FF as it should (``worst crossing slack 21.2 ps is below
the pin skew budget of 25 ps``). ``make signoff`` does not run this target.

Views of release 1.1
--------------------

``make eco1_read_views`` reads the views that ``make eco1_views`` writes from
the ECO's final database, in the same fresh sessions, and then holds them to
1.0's with ``make eco1_views_match``::

    read_views abstract: 215.460 x 110.430 um, 710 signal pins (566 south on M5), supplies VDD VSS on M8 and M9, 7 macros under obstructions
    read_views func: 66508 instances and 710 ports as in the DEF, both models have every port, clocks core_clk cfg_clk
    read_views shift: 66508 instances and 710 ports as in the DEF, both models have every port, clocks core_clk cfg_clk
    liberty_table: PASS
    eco1_views: LEF equals 1.0's
    eco1_views: pin order equals 1.0's
    eco1_views: ss Liberty has 1.0's 722 pins and buses
    eco1_views: ff Liberty has 1.0's 722 pins and buses

``make eco1_views_match_bad`` runs the match on three damaged copies of the
1.1 views (an extra LEF pin, two south pins swapped in the pin order, an
extra input in the SS model), and each failed as it should. The port
timing of both models against 1.0's is in ``runs/eco1.rst``.
