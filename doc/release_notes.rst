===========================
Diaspore-SpMM release notes
===========================

Releases 5.1 and 3.1
====================

Releases 5.1 and 3.1 are 5.0 and 3.0 with one fix in the register block.
A STATUS read sampled at the first cfg_clk edge of a core reset returned
core in reset beside descriptor pending, loading, pass open and the FIFO
level as they stood before the reset (0x0000300C, for example, where
0x00000008 was due), because the core's registers clear at that same edge.
In 5.1 and 3.1 those bits read 0 from the reset's first cfg_clk edge, as
the interface document gives it, and a COMMIT answered OKAY at that edge
still shows descriptor pending one edge later (0x00000009). Nothing else
changes at the ports, and the benches of 5.0 and 3.0 pass on them with
the new test.

Both are new layouts from synthesis with the settings, outline, pins and
pin order of 5.0 and 3.0. Their LEF, pin order and Liberty ports equal
those of 5.0 and 3.0, so each takes the slot of the release that it mends,
but every mask is new. The sign-off gave
+37.3 ps of setup and +7.89 ps of hold slack and 79.96 mW on 5.1, and
+43.6 ps, +7.42 ps and 67.52 mW on 3.1. The record is
``runs/eco3.rst``, and the pictures of the final layouts are
``doc/images/diaspore_spmm_eco3.png`` (``make picture-5.1``) and
``doc/images/diaspore_spmm_eco3_lane1.png`` (``make picture-3.1``).

Releases 1.0 to 5.0 are not mended. Their RTL, layouts and figures stay
as released, and each lists the fault among its known weaknesses.

Sources and build of 5.1 and 3.1
--------------------------------

The patch ``eco/eco3/rtl.patch`` changes ``cfg_regs.sv`` and applies after
the patches of 5.0 and of 3.0, whose register blocks are the same. The
bench patches (``eco/eco3/tb.patch`` for the bench of 5.0 and
``eco/eco3/lane1/tb.patch`` for that of 3.0) add the STATUS test at the end
of the reset_core run. ``make eco3`` and ``make eco3_lane1`` synthesize the
patched copies as 5.0 and 3.0 were synthesized and lay them out under
``build/eco3`` and ``build/eco3_lane1`` with the settings in ``flow/eco3``
and ``flow/eco3_lane1``, which source those of 5.0 and 3.0. The
configurations ``signoff/diaspore_spmm_eco3.toml`` and
``signoff/diaspore_spmm_eco3_lane1.toml`` include the locked limits of 5.0
and 3.0 and name the design descriptions ``eco/eco3/design.json`` and
``eco/eco3/lane1/design.json``.

The clock-tree stage takes the buffer of each macro on the clock branch
from the settings by its number of sinks, with BUFx4 where the settings
name none, and 3.1 gives the FIFO macros, with a read and a write clock
pin each, a BUFx6f. Built with the changed stage, 2.0 to 5.0 give routed
DEFs and spare maps byte for byte as before.

What 5.1 and 3.1 change for the chip
------------------------------------

* STATUS during a core reset, as above. Software needs no change.
* Every mask, with the LEF, pin order and Liberty ports of 5.0 and 3.0.
  The port timing of their own models is in the integration notes.
* Their own spare maps, scan chains and test patterns.

Sign-off verdict of 5.1 and 3.1
-------------------------------

The configurations include the locked limits of 5.0 and 3.0 unchanged.
``make signoff-5.1`` and ``make signoff-3.1`` in the working build passed
every check (28 each) and every read-back and own check, including the
STATUS test on the RTL of 5.0 and 3.0, where it must fail. In a clean
clone of 2851c68 the same targets with the release bars gave SIGNOFF PASS
on both (29 checks each, the record among them), with routed DEFs equal to
the working build's, and every read-back, own check and ``make
moved_checks`` passed. The whole ``make signoff`` over all ten releases
has not run from one clean clone. The runs and their figures are in
``runs/eco3.rst``.

Checks in CI and in make signoff from 5.1 on
--------------------------------------------

``make ci`` runs the function checks of 1.3, 5.1 and 3.1 side by side, the
STATUS test on 5.1 and 3.1 and on the RTL of 5.0 and 3.0, where it must
fail, and 5.1's flow through placement with its constraint, floorplan,
equivalence and early checks. The function checks of 3.0 and 4.0 left CI
and stay in their whole sign-offs, and the placed checks of 5.0 and 3.1
run in ``make moved_checks``. ``.ci/run`` installs the Python packages in
a virtual environment, since a system Python may refuse them.

Known weaknesses of 5.1 and 3.1
-------------------------------

* The weaknesses of 5.0 and 3.0 that concern the method hold for 5.1 and
  3.1.
* The STATUS test reads in one reset phase only, where core_rst_q rises
  in the core cycle just before the read's cfg_clk edge. In the other
  phase the core's registers have cleared before the first cfg_clk edge
  that shows core in reset, and that phase is not tested.
* Hold at FF is the thinnest margin (+7.89 ps on 5.1, +7.42 ps on 3.1).
  Setup slack is +37.3 ps on 5.1 against +42.4 ps on 5.0, on a path of
  the scan adders, and +43.6 ps on 3.1 against +55.3 ps on 3.0, from an
  accumulator control register to the non-finite row register.
* The macro clock branch of 3.1 leads the registers by 21.8 ps, where the
  tree stage aims at 30 ps and requires 15 ps.

Release 5.0
===========

Release 5.0 is the function of 4.0 at 1.0 GHz in a smaller die, for a
chip whose streamers are laid out to its pins. The die is 204.12 x
104.76 um (21,383.6 um2), 10.1% under the 23,793 um2 of 1.0 (goal at most
21,400 um2). It is a new set of base layers, laid out from the RTL of 4.0
as it stands, so at every port it is cycle for cycle the same as 1.3 and
4.0, and the interface document, register map and software hold as they
are. It is not a drop-in for the slot of 1.0: the LEF is its own, and the
south pins keep 1.0's order at a pitch of 0.351 um.

The recovery comes from the floorplan alone. The core keeps 1.0's 2:1
shape and margin at 368 rows, the macro channels go from 12 to 10 um, and
the placement density is the release's own (0.71). The cells are 4.0's
with 30 more spare groups, which the spare rule of 1.2 gives on this core.
The layout closed at its first full run with no overflow at global route
and 0 router violations. The sign-off gave +42.4 ps of setup and +7.91 ps
of hold slack and 80.14 mW at the workload (goal at most 85.9 mW). Every
figure is in ``runs/compact.rst``, and the picture of the final layout is
``doc/images/diaspore_spmm_compact.png`` (``make picture-5.0``).

Sources and build of 5.0
------------------------

Release 5.0 shares its RTL, bench and design description with 4.0
(``lowpower/``), and its constraints (``constraints/lowpower/``, those of
1.0). Its layout settings are ``flow/compact/settings.tcl`` and its
configuration ``signoff/diaspore_spmm_compact.toml``, over the locked
limits. ``make compact`` synthesizes the RTL of 4.0 by the same script and
lays it out under ``build/compact``. ``make compact_trial`` places and
globally routes 4.0's netlist in the same outline with 4.0's macro row.
The function checks of the sign-off run the bench of 4.0 on 5.0's
netlists.

From 5.0 on, every release from 2.0 runs the same stage files
(``flow/stages/``), each with a settings file of its own
(``flow/grade``, ``flow/lane1``, ``flow/lowpower``, ``flow/compact``).
The settings hold the outline, routing layers, macro channel and halo,
placement density, port buffer, repair options, spare grid, the hold and
setup margins of the tree and global-route stages, and the spare map's
header. The routed DEFs of 1.0 to 4.0 and the spare maps of 1.2 to 4.0
came out byte for byte as before the merge. The ECO stage of 1.1 now
takes its in-place setup repair from the hook file in ``tools/``, with
the same result.

What 5.0 changes for the chip
-----------------------------

* The outline and the pin positions. The die is 204.12 x 104.76 um, the
  566 south pins sit at 0.351 um on M5 in 1.0's order, and the west pins
  in their order on M4. The streamers and the chip's pin map must be
  laid out to the LEF of 5.0 (``doc/integration.rst``).
* The Liberty models have 1.0's 722 pins and buses, and the port timing
  of 5.0's own models is in the integration notes.
* Power at the workload is 80.1 mW, as for 4.0. The block has its own
  spare map (90 groups) and scan chains.

Sign-off verdict of 5.0
-----------------------

The configuration ``signoff/diaspore_spmm_compact.toml`` includes the
locked limits (``signoff/diaspore_spmm_compact.limits.toml``: every bar
of 1.0, 4.0's power goal and the die goal) and a common part that its
stalls and idle records share. The first sign-off in the working build
(commit 874ce73) passed 28 checks and failed the record, which had no
rows for the new configuration. A run with ``--record`` wrote them. The
release run in a clean clone of b50fbec rebuilt all eight releases with
routed DEFs and spare maps byte-identical to the working build's and gave
SIGNOFF PASS with the release bars on all eight, 5.0 with 29 checks
(``runs/release.rst``).

Checks in CI and in make signoff from 5.0 on
--------------------------------------------

``make ci`` places 5.0 in place of 4.0: its synthesis and flow through
placement, the constraint, floorplan, equivalence and early checks, and
the floorplan check's bad inputs (1.0's die, a target 5 points off,
swapped pins, an area ceiling under the placed cells, settings with M8
for signals or without clock layers). The function checks still cover
every released RTL configuration (1.3, 3.0, 4.0). The placed checks of
4.0 moved to ``make moved_checks``.

The power records of 4.0 and 5.0 take the stalls run's window from the
run's own output, as the workload's window is taken: a patch for the
records (``power/stalls_window.patch``) has the bench print the stalls
run's first and last accepted chunk, and the configurations name those
figures. For 4.0 it gives 29 to 3,439 ns, the window read by hand before,
and the same 77.46 mW.

Checks added after the sign-off of 5.0
--------------------------------------

These change no RTL, layout or locked file, and no figure of a release.

* The three hand-made mutants of 4.0's FIFO head that the bench does not
  kill (``slot_source_order``, ``macro_takes_every_write``,
  ``fifo_read_gate_open``) are proved equal to 4.0's ``nz_fifo`` at all
  of its outputs, by induction over a miter of the two on the solver
  (``make head_proofs``, record ``runs/head_proofs.rst``). The same proof
  on ``head_end_misses_refill``, which the bench kills, fails as it should
  (``make head_proofs_bad``). Both run in ``make signoff`` after the loop
  adder's proof. The proof holds at a FIFO depth of 8 entries (in ``make
  signoff``) and of 16 (by hand), with the head, the entry width and the
  logic as released. At the released depth
  of 128 it did not finish, and that proof is a miss. The equivalence
  checker proves none of the three (``tools/README.rst``).
* The stalls power record of 1.3 takes its window from the stalls run's
  own output, as those of 4.0 and 5.0 do, through a copy of 1.3's bench
  with ``power/stalls_window.patch``. The window (29 to 3,439 ns) and the
  power (83.32 mW) are as before.
* ``make signoff SIGNOFF_ARGS=--release`` ran to its end in a clean clone
  of 4f09f77, which adds the head proofs, with exit 0 in 229.2 minutes. It
  rebuilt all eight releases with routed DEFs and spare maps byte-identical
  to the working build's, gave SIGNOFF PASS with the release bars on all
  eight, and every read-back, own check, proof and moved check passed,
  4.0's placed constraint, equivalence and early checks among them
  (``runs/release.rst``). CI passed on f153c0d in 18.6 minutes and on
  608a677, with these records, in 21.2 minutes.
* The spare maps of 2.0, 3.0 and 4.0 name in their header the stage file
  that wrote them at release (``flow/grade/spare_map.tcl``, and the same
  under ``flow/lane1`` and ``flow/lowpower``). The flow merge of 5.0
  removed those files. The header is kept as a setting of each release, so
  that the released maps rebuild byte for byte.

Known weaknesses of 5.0
-----------------------

* Not mended: a STATUS read sampled at the first cfg_clk edge of a core
  reset shows descriptor pending, loading, pass open and the FIFO level as
  they stood before the reset, beside core in reset. Software should ignore
  the other bits of a STATUS read that shows core in reset. Releases 5.1
  and 3.1 mend it (``runs/eco3.rst``).
* Those of 4.0 that concern the method and the power (typical-only SRAM
  views, activity without cell delays) hold for 5.0.
* Hold at FF is the thinnest margin (+7.91 ps at sign-off).
* The die is 16.4 um2 under its goal. A 369th row does not fit, so any
  growth must come out of the rows.
* The spare rule of 1.2 gives 90 groups on this core against 60 on 1.0's,
  74 um2 more.
* The trial runs that led to the density and channel (density 0.65 and
  0.68, delay cells in hold repair) were made in a scratch copy of the
  flow and are not kept.

Release 4.0
===========

Release 4.0 is the function of 1.3 at 1.0 GHz with less power, for the
power budget of the 32-engine array, dropped into the slot of 1.0. At the
sustained workload it draws 80.11 mW at TT against 95.47 mW for 1.3, 16.1%
less (goal at most 85.9 mW). It is a new set of base layers, laid out from
the RTL of 1.3 with one patch, in the outline, pins, pin layers, pin order
and LEF of 1.0. At every port it is cycle for cycle the same as 1.3, so
the interface document, the register map and the software of 1.3 hold as
they are.

Two things change inside (``doc/spec.rst``). The nonzero FIFO keeps its
three oldest entries in registers, so that during a sustained stream no
chunk is written into the FIFO macros and read back, which in 1.3 cost
16.6 mW. Every macro clock pin has a clock gate, enabled only in a cycle
with an access, so an idle or stalled macro gets no clock edge. The head's
depth comes from a trace of 1.3's FIFO level, which is 2 in the workload
window (``runs/power_1.3.rst``).

The layout closed at its first full run with 0 router violations. The
sign-off gave +35.5 ps of setup and +7.15 ps of hold slack. Every figure
is in ``runs/lowpower.rst``, the function of the head in
``runs/lowpower_function.rst``, and the picture of the final layout with
its spare groups is ``doc/images/diaspore_spmm_low_power.png`` (``make
picture-4.0``).

Sources and build of 4.0
------------------------

Release 4.0 has its own RTL and bench patches, design description
(``lowpower/``), constraints (``constraints/lowpower/``, those of 1.0),
flow (``flow/lowpower/``, that of 2.0 at 1.0 ns with a stage that places
the macro clock gates) and configuration
(``signoff/diaspore_spmm_low_power.toml``, over the locked limits).
``make lowpower_src`` applies the two locked patches and then those of
``lowpower/`` to a copy under ``build/lowpower/src``, and ``make
lowpower`` builds the layout under ``build/lowpower``. ``make
lowpower_trial`` lays out 1.3's RTL by the same flow, for comparison.

The bench of 1.3 runs on 4.0 unchanged and passes all twelve runs (``make
lowpower_bench``), and every output port of 4.0 equals that of 1.3 in all
159,214 cycles of those runs (``make lowpower_ports``, which fails on a
copy with one stage added). The main bench of 4.0 is the bench of 1.3
with ``lowpower/tb.patch``, which only adds a sweep of pass ends with 0 to
11 chunks of the next pass waiting, so that a pass end meets a full head
in a run of its own. It passes on the RTL of 1.3 as on that of 4.0
(``make lowpower_own_bench``). ``make lowpower_head_cases`` locates each
state of the head that the design review names in the twelve runs and
checks every slot load and capture.

What 4.0 changes for the chip
-----------------------------

* Nothing at the edge. The outline, pins, pin layers, LEF and pin order
  are those of 1.0 byte for byte, and the Liberty models have 1.0's 722
  pins and buses.
* Power at the workload falls from 95.5 to 80.1 mW, in the stalls run
  from 83.3 to 77.5 mW and idle with both clocks running from 51.2 to
  24.4 mW. The 22 mW that the limits state for the macros is in each
  figure.
* The block has its own Liberty models, spare map and scan chains. The
  metal-only fixes and test patterns of 1.3 do not carry over.

Sign-off verdict of 4.0
-----------------------

The configuration ``signoff/diaspore_spmm_low_power.toml`` includes the
locked limits (``signoff/diaspore_spmm_low_power.limits.toml``: every bar
of 1.0 and the power goal) and a common part that the stalls and idle
records share (``signoff/diaspore_spmm_low_power.common.toml``). It names
the design description ``lowpower/design.json``, the synthesized netlist,
final DEF and GDS, and the constraints by mode. Coverage (571 of 571
lines, 214 of 214 branches) and mutants (30 of 30, 20 of 20) are drawn
with the main bench of 4.0.

The sign-off of 4.0 in the working build (commit 81fbd63) passed every
check but the record, whose rows it then gave. The release run was ``make
signoff SIGNOFF_ARGS=--release`` in a clean clone of commit 2669890. That
one command rebuilt all seven releases (1.0 from its RTL, the ECOs and
spares on it, and 2.0, 3.0 and 4.0 from their own synthesis) in 175.7
minutes, with every routed DEF and spare map byte-identical to the working
build's. It gave SIGNOFF PASS with the release bars on all seven
configurations (29, 31, 31, 30, 29, 29 and 29 checks), and every read-back
and own check, the proof of the loop adder's mutant and the moved checks
passed (``runs/release.rst``). CI passed on commit 2392aa2 in 18.0
minutes.

Checks in CI and in make signoff from 4.0 on
--------------------------------------------

``make ci`` runs the sign-off command's function checks on three RTL
configurations side by side, five jobs each: 1.3's and the derivative's,
as released, and 4.0's. It runs the bench targets of the derivative and
of 4.0 (``make lowpower_benches``: the bench of 1.3 on 4.0, the per-cycle
port comparison with 1.3 and its failing copy, the macro models behind
their gates and a copy with the gates open, the patched bench on both
RTLs and its failing copies, the head's states with a run list and an RTL
copy that must fail, the hand-made head mutants, and the FIFO level trace
with a bench that prints no window), and 4.0's synthesis and flow through
placement with its constraint, floorplan, equivalence and early checks
and the floorplan check's bad inputs (3.0's die, a 60% target, swapped
pins). CI passed on commit 2392aa2 in a fresh clone with an empty HOME in
18.0 minutes.

To stay near 20 minutes, the derivative's placed constraint check, its
floorplan check on bad inputs and its equivalence check with its failing
case moved to ``make moved_checks``, the last step of ``make signoff``.
The derivative's function checks and bench targets stay in CI.

Other changes to the project with 4.0:

* The clock tree builder's slew aim and skew bound, options of the layout
  tool, moved out of ``flow/cts.tcl`` and ``flow/grade/cts.tcl`` into the
  hook file in ``tools/``, which every flow now calls. The routed DEFs of
  1.0 to 3.0 came out byte for byte as before (``tools/README.rst``).
* The recipes of ``make signoff`` keep every make call on a line of its
  own, so ``make -n signoff`` starts no tool (``make dry_run_check``,
  which fails on the Makefile of 994df5b). Every step still runs after a
  failure, and the target fails at the end, naming the failed steps.
* The README was cut to a block's README. The history of each release and
  the known weaknesses are in these notes and the integration notes.

Known weaknesses of 4.0
-----------------------

* Not mended: a STATUS read sampled at the first cfg_clk edge of a core
  reset shows descriptor pending, loading, pass open and the FIFO level as
  they stood before the reset, beside core in reset. Software should ignore
  the other bits of a STATUS read that shows core in reset. Releases 5.1
  and 3.1 mend it (``runs/eco3.rst``).
* The weaknesses of 1.0 that concern the method (SRAM views, equivalence
  rule, idle term, IR figure, DRC windows) hold for 4.0 as well. Power
  rests on the macros' typical-only views, which charge only their clock
  pins, and on activity from a run without cell delays.
* Its thinnest margin is hold at FF (+7.15 ps at sign-off). Setup has
  +35.5 ps, on the first multiplier stage.
* The macros are clocked about 20 ps before the registers' mean, against
  30 ps in 2.0, because the gates' delay comes on top of the macro branch,
  which cannot be made earlier.
* No power recovery was run after routing. The goal is met with 5.8 mW to
  spare and leakage is 0.93 mW in all.
* The sign-off's own mutant draw reaches the head only a few times, so the
  head has hand-made mutants as well. Three of them survive. They were
  argued equivalent in ``runs/lowpower_function.rst``, and since the
  sign-off of 5.0 they are proved equal at FIFO depths of 8 and 16, not
  at the released 128 (``runs/head_proofs.rst``).
* The stalls window of the power records (29 to 3,439 ns) was read from a
  run of the bench by hand. Since 5.0 the run prints it, for the records of
  1.3 as well.
* The ECO stage of 1.1 (``flow/eco1.tcl``) still gave its setup repair
  two options of the layout tool beyond OpenROAD's, outside ``tools/``.
  They moved into the hook file with 5.0.

Release 3.0
===========

Release 3.0 is a one-lane derivative of the engine for a smaller solver
chip: the function of 1.3 with one right-hand-side lane (LANES = 1), at
1.0 GHz, in an outline of its own. It is a new set of base layers, laid
out from the RTL of 1.3 elaborated at LANES = 1 through the package
define, with no source change. Each x copy is one 256x32 macro, a chunk is
four multiply-adds, and a chunk's results always leave in one beat, so
there are no split chunks. Throughput (one chunk a cycle), row latency
(36 cycles at most) and the tile-load stall (256 cycles) are those of 1.3,
and the register map is unchanged except that ID reads LANES = 1.

The layout closed at its first run: placement at +52.0 ps under ideal
clocks, 0 router violations, and sign-off at +55.3 ps of setup and +7.10
ps of hold slack. So it has no fix by class and no ECO stage on its routed
database. Every figure is in ``runs/lane1.rst``, and the picture of the
final layout with its spare groups is ``doc/images/diaspore_spmm_lane1.png``
(``make picture-3.0``).

Sources and build of 3.0
------------------------

The derivative has its own constraints (``constraints/lane1/``), flow
(``flow/lane1/``), design description and bench patch (``lane1/``) and
cases (``tests/cases/lane1/``), and ``make lane1`` builds it under
``build/lane1``. It runs the RTL of 1.3 with ``DIASPORE_LANES`` set to 1
and no source change. Its bench is the bench of 1.3 with
``lane1/tb.patch``, which ``make lane1_src`` applies after the two locked
patches under ``build/lane1/src``. ``make lane1_bench_match`` shows the
patched bench at LANES = 2 printing the same lines and driving the same
port values as the bench of 1.3 in all twelve runs.

``make lane1_place`` runs the derivative's flow through placement, ``make
lane1_place_classes`` and ``make lane1_classes`` sort its worst paths into
classes, ``make lane1_congestion`` marks the overflow of its first global
routes, and ``make lane1_benches`` runs its bench targets
(``runs/lane1.rst``). The flow takes the clock tree builder's slew aim and
skew bound from its hook file in ``tools/``.

What 3.0 changes for the chip
-----------------------------

* Outline. The die is 165.24 x 85.32 um (14,098 um2, 59% of 1.0's), a 2:1
  rectangle with the long edge south, fixed in its floorplan against a
  goal of at most 14,800 um2. The LEF and the pin-order file are the
  derivative's own views.
* Pins. The same 566 south pins in the streamer's order on M5, 0.282 um
  apart, and the same west pins on M4. fill_data[127:32] is not read, and
  the lane field and reserved bit of each result slot are constant 0.
* Power at the workload falls from 95.5 to 67.5 mW. The static IR drop is
  1.63% on VDD and 1.09% on VSS.
* Clocks and ports keep 1.0's budgets. The crossing paths have 40.5 ps of
  hold slack at FF beyond the 8 ps of uncertainty, so the 20 ps pin skew
  budget holds.
* The spare map is the derivative's own: 58 groups of the kinds of 1.2,
  each within 4.55 um of its grid point. Every row site lies within
  19.28 um of a spare of each kind.
* The scan chains and test patterns are the derivative's own.
* Software must expect ID = 0x53504101 and results in lane 0 only. Vectors
  written for LANES = 2 do not apply.

Sign-off verdict of 3.0
-----------------------

The configuration ``signoff/diaspore_spmm_lane1.toml`` includes the
locked limits of the derivative (``signoff/diaspore_spmm_lane1.limits.toml``),
names the design description ``lane1/design.json`` (the RTL of 1.3 at
LANES = 1 and the bench of 1.3 with ``lane1/tb.patch`` on the cases of
``tests/cases/lane1``), the synthesized netlist, final DEF and GDS, and the
derivative's constraints by mode. Its verdict and figures are in
``runs/lane1.rst`` and ``runs/release.rst``. The placed cells (36,904) are
the derivative's own count at LANES = 1, against its own estimate of about
34,000 and ceiling of 68,000. The own checks of 3.0 add its fixed outline
and its spare coverage to those of 1.1, and its read-back holds the placed
south pins to its own pin-order file.

The release run was ``make signoff SIGNOFF_ARGS=--release`` in a clean
clone of commit 167ac99. That one command rebuilt the 1.0 layout from its
RTL, ECO 1 on it, the spares of 1.2 on that, ECO 2 on the 1.2 layout, and
the 1.2 GHz grade and the one-lane derivative from their own synthesis, in
144.4 minutes, and rebuilt the routed DEF of each of the six releases byte
for byte. It gave SIGNOFF PASS with the release bars on 1.0 to 1.3 and
2.0, and their own checks, the proof of the loop adder's mutant and the
checks that left CI passed. The sign-off of 3.0 failed in that run,
because ``make signoff`` did not build the patched copy of the RTL and
bench that its configuration reads. Commit 26afce2 fixes that. In the same
clone, moved to 26afce2, ``make signoff-3.0 SIGNOFF_ARGS=--release`` gave
SIGNOFF PASS on 3.0 and passed its read-back and own checks. The whole
command was not run again from a clean clone of 26afce2
(``runs/release.rst``). CI passed on commit 167ac99 in 13.9 minutes.

Checks in CI and in make signoff from 3.0 on
--------------------------------------------

``make ci`` runs the model's self-tests (the one-lane cases regenerated
and held to LANES = 1 among them), each of the project's own checks on a
good and a bad input, the mask comparison on a small generated layout with
its good and bad copies, and the sign-off command's lock, design, bench,
coverage and mutants checks on both released RTL configurations, side by
side with seven jobs each: 1.3's RTL at LANES = 2 and the derivative's at
LANES = 1. It runs the derivative's bench targets (the bench of 1.3
failing at one lane, the patched bench passing, its LANES = 2 match with
the bench of 1.3 and its failing copy, and the ID check failing on the
wrong root and on the LANES = 2 RTL), the derivative's synthesis and
layout through placement with its constraint and floorplan checks and
their bad inputs (1.0's die, a 53% target, swapped pins), the equivalence
check of its placed netlist against its LANES = 1 RTL and its failure on
the LANES = 2 netlist of 1.3, and the sign-off command's early check on
its placed design. The bad inputs also include a generated layout without
an interior spare group and without one kind of a group, a spare flop on
the clock, an unscanned flop that no list names and a list entry without
a reason.

To keep CI near 20 minutes, checks have moved out of it as releases came
in, and ``make signoff`` runs them instead. With 3.0 the function checks
of the grade's RTL and of 1.0's gave way to those of 1.3 and of the
derivative, and the grade's flow through placement, its constraint and
floorplan checks, its equivalence check, its early check and its
per-cycle port comparison with 1.3 gave way to the derivative's. ``make
signoff`` still rebuilds and signs off every release, whose whole
sign-offs run all function checks, and its last step, ``make
moved_checks``, runs the grade's port comparison with its failing case,
its placed constraint check, its floorplan check on bad inputs and its
equivalence check. ``make ci_function``, ``make ci_eco1_function``,
``make ci_grade_function``, ``make place equiv ci_early`` and ``make
grade_place ci_grade_early`` run the others alone.

Known weaknesses of 3.0
-----------------------

* Not mended: a STATUS read sampled at the first cfg_clk edge of a core
  reset shows descriptor pending, loading, pass open and the FIFO level as
  they stood before the reset, beside core in reset. Software should ignore
  the other bits of a STATUS read that shows core in reset. Releases 5.1
  and 3.1 mend it (``runs/eco3.rst``).
* The weaknesses of 1.0 that concern the method (SRAM views, equivalence
  rule, idle term, IR figure, DRC windows) hold for 3.0 as well.
* Its thinnest margin is hold at FF (+7.10 ps at sign-off), on the reset
  input's path into its first register at the external minimum delay of 0,
  as in 1.0 (+7.0 ps). Setup has +55.3 ps, on the multiplier.
* The placer was given no regions, and it put the issue stage at the west
  edge next to the AXI registers, not in the channel between the FIFO and
  the x copies where the plan draws it. Its paths into the x address keep
  154.7 ps at global route and its own worst path is logic, so it was not
  fenced (``runs/lane1.rst``).
* The patched bench at LANES = 2 prints the same lines and drives the same
  ports as the bench of 1.3, which cannot show that a check that prints
  nothing when it passes still runs. The one-lane flags case carries a
  pass, added for a mutant of the first draw, that the LANES = 2 cases do
  not have.
* Its equivalence check on a LANES = 2 netlist fails as undecided (an x
  macro with no partner), not as a proved difference.

Release 2.0
===========

Release 2.0 is a faster grade of the engine: the function of 1.3 with
core_clk at 1.2 GHz (0.833 ns) and cfg_clk at 600 MHz (1.666 ns). It is a
new set of base layers, laid out from the RTL of 1.3 with its own
synthesis, constraints and flow, in the outline, pins and pin order of 1.0.
At every port it is cycle for cycle the same as 1.3: the latency, the tile
load stall, the interrupt and done timing and the register map do not
change, and the bench of 1.3 passes on it unchanged.

The trial at 0.833 ns found no path class that misses after synthesis at
the grade's period, so no register moved and no stage changed. The RTL
changes that the plan of the grade named (the row sum one register
earlier, a compressor tree in the multiplier's stage 1, copies of the x
data register) were not made, because the trial showed no path that
needed them and each would have cost area against the ceiling. The
layout closes by four changes of the flow: setup repair on failing paths
only, no SLVT before the clock trees (0.7% SLVT in all), the SRAM macros
clocked 30 ps before the registers instead of about 100 ps, and hold
between the two clocks repaired against the 20 ps of pin skew. Nothing
failed after routing, so no ECO stage on the routed database of 2.0 was
needed. Every fix and figure is in ``runs/grade_trial.rst`` and
``runs/grade.rst``, and the picture of the final layout with its spare
groups is ``doc/images/diaspore_spmm_1200.png`` (``make picture-2.0``).

Sources and build of 2.0
------------------------

The grade has its own constraints (``constraints/grade/``), synthesis
script, flow (``flow/grade/``) and design description (``grade/``), and
``make grade`` builds it under ``build/grade``, with the die of 1.0 fixed
in its floorplan. ``make grade_src`` applies the patches of 1.1 and 1.3,
and any in ``grade/``, to a copy under ``build/grade/src``. ``make
grade_ports`` runs the per-cycle port comparison, which shows the grade's
RTL equal to that of 1.3 at every port in every cycle of the bench's runs.
``make grade_trial`` places the RTL of 1.3 at 0.833 ns, and ``make
grade_trial_classes`` and ``make grade_classes`` sort the worst paths into
classes. The 1.0 scripts and the stages of 1.1 to 1.3 are unchanged, so
their targets still build the 1.0 to 1.3 databases as before.

What 2.0 changes for the chip
-----------------------------

* The clocks run 20% faster, and the block's Liberty models are those of
  2.0, at 0.833 ns. The port budgets inside the block are 403 ps after a
  south input, 353 ps before a south output and 636 ps each way on AXI,
  counted from the mean clock arrival (269.7 ps for core_clk at SS).
* Power at the workload rises from 95.5 to 115.3 mW, and the static IR
  drop from 1.30% to 1.56% on VDD.
* Ports, pin shapes, pin order, outline and LEF are those of 1.0 byte for
  byte, and the Liberty models have 1.0's ports.
* The spare map is the grade's own: 60 groups of the kinds of 1.2, none
  used, each within 3.31 um of its grid point, with every row site within
  20.01 um of a spare of each kind. Fixes made in metal on 1.3 do not apply
  to 2.0.
* The scan chains are the grade's, so its test patterns are its own.

Sign-off verdict of 2.0
-----------------------

The configuration ``signoff/diaspore_spmm_1200.toml`` includes the locked
limits of the grade (``signoff/diaspore_spmm_1200.limits.toml``), names the
grade's RTL and bench (those of 1.3), synthesized netlist, final DEF and
GDS, and the grade's constraints by mode. Its verdict and figures are in
``runs/grade.rst`` and ``runs/release.rst``. The own checks of 2.0 add the
grade's floorplan target, its area ceiling and its spare coverage to those
of 1.1, and its read-back holds the LEF, the pin order and the Liberty
ports to 1.0's.

Known weaknesses of 2.0
-----------------------

* Not mended: a STATUS read sampled at the first cfg_clk edge of a core
  reset shows descriptor pending, loading, pass open and the FIFO level as
  they stood before the reset, beside core in reset. Software should ignore
  the other bits of a STATUS read that shows core in reset. Releases 5.1
  and 3.1 mend it (``runs/eco3.rst``).
* The weaknesses of 1.0 that concern the method (SRAM views, equivalence
  rule, idle term, IR figure, DRC windows) hold for 2.0 as well.
* Its RTL is that of 1.3, so the per-cycle port comparison compares two
  equal RTL trees. It shows that the released bench runs as it is and
  that the check fails on a copy with one stage added. What differs in 2.0
  is its synthesis and layout, which the equivalence checks (the placed
  netlist in CI and the final netlist in sign-off) compare with the RTL.
* Its thinnest margins are hold at FF (+8.08 ps at sign-off) and the
  datapath's arithmetic stages: the multiplier's stage 1 has 135 ends
  within 41.7 ps of the limit on the flow's extraction (worst +29.3 ps
  there), and the segmented scan holds the worst path (+23.7 ps there,
  +29.5 ps at sign-off).
* The SRAM macros are clocked 30 ps before the registers' mean. Their input
  hold of 50 ps and their read timing rest on the typical-only macro views,
  as in 1.0.
* The class report of the grade (``make grade_classes``) uses the flow's
  extraction, whose worst setup slack is 5.8 ps under the sign-off's.
  Layout 2 of ``runs/grade.rst`` was not committed or signed off.
* The spare groups are planned by the planner of 1.2 on the placed DEF,
  whose header the Makefile rewrites for 2.0. No spare of 2.0 has been
  used, and the leaf arrivals of its map come from the flow's extraction.
* The flows of 1.0 and 2.0 set the clock tree builder's slew aim and skew
  bound, which are options of the layout tool, in ``flow/cts.tcl`` and
  ``flow/grade/cts.tcl``, outside ``tools/``. They are left there so that
  the signed-off layouts rebuild byte for byte. The flow of 3.0 takes them
  from its hook file.

Release 1.3
===========

Release 1.3 changes two things in the interrupt logic. CTRL now resets to
0x7, so boot software that never writes CTRL still gets load done, pass
done and non-finite interrupts. And irq is low in the cfg cycle after every
accepted write to IRQ_STATUS with wstrb[0] set, whatever its data, and
follows the enabled bits again from the cycle after. The chip's interrupt
collector takes rising edges, and with the level rule of 1.1 a W1C that
cleared one bit while another enabled bit stayed set gave no new edge. The
interface document gives the new rows of the table of requests that meet
and the cycle of every IRQ_STATUS bit.

The change is ECO 2, made in the metal and via layers only on the final
layout of 1.2, so the base-layer masks of 1.2 are kept. Eight spare gates
of four spare groups at the west edge (a NOR2x1 and an INVx2 from each)
build the new next state of the three CTRL flops and of the irq flop, and
21 nets are routed. The RTL and testbench changes are the patches in
``eco/eco2``, which ``make eco2_src`` applies on top of those of
``eco/eco1`` under ``build/eco2/src``, while the patches of 1.1 stay as
released. ``make eco2`` runs the stage on the 1.2 layout, whose scripts are
unchanged, with the pin connections of ``eco/eco2/connections.tsv``. The
run records are ``runs/eco2.rst`` and ``runs/eco2_bench.rst``. The picture
of the west part with the used spares and the new wires is in
``runs/eco2.rst`` (``make picture-1.3``), and the rest of the base layers
look as in the picture of 1.2.

What 1.3 changes for the chip
-----------------------------

* CTRL reads 0x7 after a cfg reset, and irq drops for one cfg cycle after
  each W1C. Software that wrote CTRL at boot and cleared IRQ_STATUS bit by
  bit sees no other difference.
* Masks: M2 to M7 and V1 to V6 change (12 masks). M1, every front-end and
  implant layer, and M8, M9, V7 and V8 of the supply grid are those of 1.2.
  The list is ``masks.tsv`` among the views. The new wires use M2 to M4,
  and M5 to M7 change because the old D nets, rerouted whole, had wiring
  up to M7.
* Ports, pin shapes, pin order, outline and LEF are those of 1.0, byte for
  byte, and the Liberty models have 1.0's ports.
* The spare map marks the eight used spares. Every kind still has an
  unused spare within 25 um of every row site (worst 21.41 um).
* Setup at SS and hold at FF are those of 1.2 (+42.0 ps and +3.809 ps).

Sign-off verdict of 1.3
-----------------------

The configuration ``signoff/diaspore_spmm_eco2.toml`` takes the same locked
limits, the patched RTL and testbench of 1.3 and the synthesized netlist of
that RTL, and freezes ports, pins, pin order, outline, base layers and the
clock trees of 1.2. Its goals are no cell added, moved, resized or removed,
and no more rerouted nets than the 21 whose connections differ between the
netlists of 1.2 and 1.3. ECO 2 added no cell, moved, resized or removed
none, and rerouted 21 nets. The verdicts and figures are in
``runs/eco2.rst`` and ``runs/release.rst``, from the release run of commit
93732f3.

The own checks of 1.3 add to those of 1.2 the nets that differ from 1.2,
the coverage left by the unused spares with every used spare connected as
listed, and the mask list against 1.2. ``make final_checks-1.3`` also runs
their bad inputs (``make eco2_checks_bad`` and ``make mask_checks_bad``),
and ``make eco2_paths`` reports the slack into the rewired flops on 1.2 and
1.3.

Listed misses of 1.3
--------------------

One rule is met only in part. New wires keep four tracks from clock wires
on M2 to M4, except within 0.3 um of the pins that they connect, where the
keep-outs are cut back so that the pins stay reachable. There, 51 wire
pieces pass a clock wire, mostly at the D pins of the CTRL and irq flops,
whose CLK pins lie next to them. Keep-outs added round by round did not
converge there (``runs/eco2.rst``).

Known weaknesses of 1.3
-----------------------

* Everything listed for 1.2 below still holds, and 1.3 keeps 1.2's FF hold
  slack (+3.809 ps).
* The interface document now gives the core-cycle timing of
  IRQ_STATUS[1:0], and the 1.3 bench judges it to the cycle. The 1.1 bench
  stays as released and takes it from the specification. In the 1.3 bench
  only load done is steered to the first edges after a cfg reset, since
  pass done reaches IRQ_STATUS through the same cfg-side logic.
* A third draw of mutants (``--seed 3``) on the 1.1 and the 1.3 RTL leaves
  one survivor, an exponent bound of the loop adder (``exp_result < 1``
  made ``< 0``). It is proved equal at the accumulator's outputs by an
  inductive proof over both lanes (``tests/formal/loop_add_proof.sh``,
  ``make loop_add_proof``, record ``runs/loop_add_proof.rst``), so no test
  can catch it. The sign-off command's own proof gives up on it, and its
  report still counts it as a survivor. The proof covers functional
  outputs from a start of equal registers, two-state, at LANES = 2. Two
  other survivors of that draw have tests. The second draw catches 30 of
  30.
* Metal-only fixes: 1.3 has tried the method with spare gates, a proved
  connection list and routing of the changed nets with every other net
  held. Spare flops and clock gates have not been used, so the clock rules
  of the integration notes (a flop on its bank's gated net, a new bank on a
  spare ICG with SE on scan_en) are untried, and so is stitching a used
  spare flop into a chain by metal.
* The mask comparison names the GDS merge's placement-blockage layer
  (31/0, which the kit's layer map lacks) on its command line and compares
  it as a base layer. It compares geometry only, so a cell swap that draws
  the same shapes would not show. Each comparison of the full GDS takes
  about 3.5 minutes.
* The leaf arrivals in its spare map are those of 1.2. The change adds no
  clock sink and the skew is unchanged, but they were not recomputed.

Release 1.2
===========

Release 1.2 is release 1.1 with spare cells, so that a fix found later can
be made in the metal and via layers alone. It changes no RTL. The function,
ports, pins, pin order, outline and timing are those of 1.1, and every cell
and every wire of 1.1 stays where it was. The 60 groups of 16 LVT spares
and four tie cells each stand on a grid of about 20 um over the core, in
the free sites nearest their grid points, with every input tied low and
every output open. The integration notes describe where they are and how a
metal-only fix uses them.

The spares come from a scripted stage on the final database of 1.1
(``make spares``, which builds the GDS of 1.2), and the 1.0 and 1.1
scripts are unchanged, so ``make`` still builds both. The tie nets are
routed in a session of their own, in which every net of 1.1 is held as
special wiring, and only their wiring is taken back into the layout. The
run record is ``runs/spares.rst``. The picture of the routed layout with a
red box around each spare group is the README's (``make picture-1.2``).

What 1.2 changes for the chip
-----------------------------

* Ports, pin shapes, pin order, outline and LEF are those of 1.0, byte for
  byte, and the Liberty models have 1.0's ports.
* The views gain the spare map, ``spare_map.tsv``, which gives every grid
  point, every spare and tie with its place, and each group's nearest
  ungated clock leaf of each clock with its SS and FF arrival.
* The 120 spare flops are on no scan chain, and the chains are those of
  1.1.
* Setup and hold are those of 1.1 within 0.1 ps (FF hold +3.809 ps against
  +3.818 ps), and power at the workload's activity rose by 0.004 mW.

Sign-off verdict of 1.2
-----------------------

The spares configuration ``signoff/diaspore_spmm_spares.toml`` takes the
same locked limits and the patched RTL and testbench of 1.1, and freezes
ports, pins, pin order, outline, placement and the clock trees of 1.1. Its
goals are 1,200 cells added at most, no cell of 1.1 moved, resized or
removed, and no more rerouted nets than the 240 new tie nets. The stage
added 1,200 cells, moved, resized or removed none, and rerouted 240 nets.
The verdicts and figures are in ``runs/spares.rst`` and
``runs/release.rst``, from the release run of commit 0830552.

The own checks of 1.2 add the coverage of the spare cells
(``scripts/spare_coverage.py``) to those of 1.1.
Every group lies within 4.63 um of its grid point (at most 5 um), and
every row site within 21.41 um of a spare of each kind (at most 25 um).
``make final_checks-1.2`` also runs the coverage check on two damaged
copies of the layout (``make spare_checks_bad``), which must fail.

Listed misses of 1.2
--------------------

One aim is missed by a small margin. The spares were not to cost any FF
hold slack, and they cost 9 fs of it (3.818 to 3.809 ps), because tie
wires near the capture leaf's M3 stubs added 0.018 fF to it. Every cell
and wire of the path is that of 1.1. Tie routes kept four tracks from
clock wires on their own layer gave the least loss of the variants tried,
and keeping them off clock crossings too did not route
(``runs/spares.rst``).

Known weaknesses of 1.2
-----------------------

* Everything listed for 1.1 below still holds.
* The coverage check takes the grid points from the spare map. A group
  missing from both the map and the layout shows only through the 25 um
  site bound. The arrivals in the map come from the flow's own extraction.
* The tie routing session counts only router markers that name a tie net
  or a spare, since the keep-outs that it adds are not part of the layout.
  The final layout is judged by the sign-off's routing, DRC and LVS checks.

Release 1.1
===========

Release 1.1 adds one feature to 1.0: a non-finite result flag. The solver's
firmware can now learn that a pass produced an infinity or a NaN, and which
row did so first, without reading the results back. IRQ_STATUS[2] is set
when a beat leaves the result register with a valid slot whose sum has an
all-ones exponent, CTRL[2] enables it onto irq, and NONFINITE_ROW (0x030)
gives the row of the first such beat since the bit was last clear. The
interface document gives the exact cycles and the outcome of every meeting
of requests, and doc/spec.rst the structure.

The change is ECO 1, made on the routed 1.0 database rather than by a new
implementation, so that the block's placement, clock trees, pins and
outline stay those of 1.0, which the chip has already integrated. The 1.0
RTL, testbench and layout scripts are unchanged and ``make`` still builds
the 1.0 database. The RTL and testbench changes are the patches in
``eco/eco1``, which ``make eco1_src`` applies to copies under
``build/eco1/src``, and ``flow/eco1.tcl`` and ``flow/eco1_finish.tcl`` are
the ECO stage on that database, which ``make eco1`` runs to the GDS of 1.1.
The run record is ``runs/eco1.rst``, and ``make picture-1.1`` draws the
layout.

What 1.1 changes for the chip
-----------------------------

* Ports, pin shapes, pin order, outline and LEF are those of 1.0, byte for
  byte, and the Liberty models have no new port.
* The map gains NONFINITE_ROW at 0x030, so 0x030 no longer answers DECERR.
  Addresses 0x034 and up still do.
* The result port's clock-to-output moved by up to 17 ps at SS (378 to 550
  ps at the pin in 1.0, 395 to 564 ps in 1.1), and the AXI read data's by
  43 ps, both well inside their budgets.
* The crossing slack at FF grew from 21.2 ps to 26.5 ps, so the 20 ps pin
  skew budget of the integration notes has more margin than in 1.0.

Sign-off verdict of 1.1
-----------------------

The ECO configuration ``signoff/diaspore_spmm_eco1.toml`` takes the same
locked limits, names the patched RTL and testbench, takes the synthesized
patched RTL as the synthesis netlist, and freezes ports, pins, pin order,
outline, placement and the clock trees of 1.0. Its own goals are at most
1,000 cells added, no start cell moved or resized and at most 2,000 nets
rerouted. The ECO added 820 cells, moved or resized none, removed 95 dead
gates and rerouted 1,683 nets. The verdicts and figures are in
``runs/eco1.rst`` and ``runs/release.rst``, from the release run of commit
cd9d0ea, and the README holds the table of every release. The own checks
of 1.1 add the crossing slack against the pin skew budget to those of 1.0.

Views of 1.1
------------

``make eco1_views`` writes the same set of views as 1.0 into
``build/eco1/views``, from the ECO's final database, and ``make
eco1_read_views`` reads them back and holds them to 1.0's LEF, pin order and
Liberty ports. The targets of every release end in its number,
as ``views-1.1``, ``read_views-1.1``, ``views_match-1.1``,
``final_checks-1.1``, ``crossing_slack-1.1``, ``ir_drop-1.1`` and
``picture-1.1``, and the names ``eco1_views``, ``eco1_read_views`` and
``eco1_final_checks`` still work. ``make
eco1_views_match_bad`` and ``make eco1_cones_bad`` show the match of 1.1
with 1.0 and the cone script's list of changed registers failing on bad
inputs, and ``make signoff`` does not run them.

Known weaknesses of 1.1
-----------------------

* Everything listed for 1.0 below still holds.
* The hold margins of the ECO's repair (10 ps at new ends, 45 ps at
  crossings, in the estimate) come from the gap seen between estimated and
  extracted wires in one trial, not from a derivation.
* The worst hold slack fell from 7.0 ps to 3.8 ps at FF, on an accumulator
  scan path whose capture buffer now also feeds the new row bank's clock gate.
* The bench of the 1.1 release judged irq exactly only while CTRL[1:0] was
  0 and did not test W1C with a partial strobe. Commit 0830552 extended it
  to judge irq exactly under every CTRL and to test W1C with every strobe,
  and the 1.1 configuration passed with it (``runs/release.rst``).
* The cone script decides which registers changed from 65,536 random
  patterns. A change that shows only on rarer inputs would be missed there,
  and then caught by the sign-off equivalence check of the ECO netlist
  against the patched synthesis.
* A second draw of mutants (``--seed 2``) on the 1.1 RTL left two
  survivors in the datapath of 1.0, which the rounding case of the 1.1
  bench catches. The 1.0 bench stays as released and does not run the
  case, so these two faults stay untested on 1.0.

Release 1.0
===========

Release 1.0 is the first hand-off of ``diaspore_spmm`` to chip integration: a
flat ASAP7 hard block of 215.46 x 110.43 um that multiplies a COO sparse
matrix by a dense tile of 256 rows and two lanes, at 1.0 GHz, with 62,708
placed cells and seven SRAM macros. The release commit is the one that these
notes first appear in (13ae167). Later work (ECOs, speed grades, derivatives)
starts from its checkout, which builds every result with ``make signoff``.

RTL freeze
----------

The RTL of 1.0 is frozen at commit f052f37 with LANES = 2: 56,914 cells
after synthesis and 62,708 placed, in a die of 215.46 x 110.43 um (23,793
um2) around a core of 210.06 x 105.03 um, which the floorplan sized for 54%
utilization from the synthesized area. It has not changed since, and the
released RTL and testbench are locked. A change goes in as a patch under
``eco/``, as ECO 1 did.

Contents of 1.0
---------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Where
   * - RTL, frozen at f052f37
     - ``rtl/``, one module per file, with LANES = 2 in
       ``rtl/diaspore_pkg.sv``
   * - Simulation models of the SRAM macros
     - ``sim/``
   * - Specification, interface and integration notes
     - ``doc/spec.rst``, ``doc/interface.rst``, ``doc/integration.rst``
   * - Testbench, reference model and vectors
     - ``tb/``, ``model/``, ``tests/`` (vectors in ``cases/``, unit benches
       in ``unit/``)
   * - Constraints
     - ``constraints/func.sdc``, ``constraints/shift.sdc``
   * - Layout flow and pin order
     - ``flow/``, ``flow/pin_order.txt``
   * - The project's own checks, with their good and bad inputs
     - ``scripts/``, ``tests/cases/checks/``
   * - Sign-off configuration and locked limits
     - ``signoff/``
   * - Everything that names a particular tool
     - ``tools/``
   * - Run table and records
     - ``runs/``

Later releases add to these the ECO patches of the RTL and testbench with
each ECO's design file and list of changed registers (``eco/``, and the
pin connections of ECO 2), the ECO 1, spare and ECO 2 stages in
``flow/``, the frozen tables of 1.1 and 1.2 and the record of figures in
``signoff/``, the proof of the loop adder's mutant (``tests/formal/``),
the grade's design description (``grade/``), constraints and flow, and the
derivative's design description and bench patch (``lane1/``), constraints,
flow and cases (``tests/cases/lane1/``).

Sign-off verdict of 1.0
-----------------------

SIGNOFF PASS with the release bars, from ``make signoff
SIGNOFF_ARGS=--release`` in a clean clone (``runs/release.rst``), with
every own check of the final layout passing. The configuration is
``signoff/diaspore_spmm.toml``. Setup slack is +41.9 ps at SS and hold
slack +7.0 ps at FF. The block draws 95.27 mW at the workload's activity
with 1.30% static drop on VDD and 1.15% on VSS. It sustains 1,000 chunks
per 1,000 cycles with a row latency of at most 36 cycles. The README holds
the full table of targets and results. Nothing is pending.

The own checks of the final layout are the floorplan and scan targets, the
Vt mix, the scan flush through all 16 chains, the four-state reset, the
core_clk skew and the IR drop. ``make picture-1.0`` draws the layout. The
names ``views``, ``read_views``, ``final_checks``, ``crossing_slack``,
``ir_drop`` and ``picture`` still work beside ``views-1.0`` and the rest,
and ``make read_views_bad`` shows the read-back failing on bad inputs,
which ``make signoff`` does not run.

Views of 1.0
------------

``make views`` writes these into ``build/views`` from the final routed
database, and ``make read_views`` reads them back:

* ``diaspore_spmm.gds``: layout, the cells merged, the SRAM macros as the
  kit's black boxes
* ``diaspore_spmm.lef``: abstract with edge pins, M8 and M9 supply pins and
  obstructions
* ``diaspore_spmm_ss.lib`` and ``diaspore_spmm_ff.lib``: timing models, each
  written with only its corner loaded
* ``diaspore_spmm.v``: final netlist with scan
* ``diaspore_spmm_ss.spef`` and ``diaspore_spmm_ff.spef``: parasitics
* ``diaspore_spmm_func.sdc`` and ``diaspore_spmm_shift.sdc``: constraints of
  each mode as the timer holds them on the final layout
* ``pin_order.txt``: the order of the south-edge pins

Known weaknesses of 1.0
-----------------------

* Not mended: a STATUS read sampled at the first cfg_clk edge of a core
  reset shows descriptor pending, loading, pass open and the FIFO level as
  they stood before the reset, beside core in reset. Software should ignore
  the other bits of a STATUS read that shows core in reset. Releases 5.1
  and 3.1 mend it (``runs/eco3.rst``).
* SRAM timing and power rest on typical-only macro views and stated macro
  figures, so every path through a macro, the power and the IR drop are
  estimates.
* Equivalence with the checker's control rule on is undecided after three
  attempts on the placed netlist (``tools/README.rst``). The check that
  passes, in CI too, keeps the rule off and scan_en low. Glitches on clocks
  and resets and the crossings between the two clocks therefore rest on
  static timing, the testbench's gate-level runs and the scan flush.
* The idle term's checks keep res_ready high, so idle stalls together with
  res_ready drops are not judged to the cycle. A fault
  that holds the idle term during a load is caught at one COMMIT offset
  only.
* The IR figure is the block's own drop from its pins. The chip's drop to
  those pins adds to it.
* The DRC deck of the sign-off command ran on 53 of the die's 264 windows,
  as it draws them. Markers in the 14 rules that stock blocks also break
  are not judged.
* The placed cell count is 25% above the early estimate of about 50,000,
  which came before the first synthesis, because LANES = 2 was chosen from
  the cells counted at both values (``runs/lanes_trial.rst``). It is well
  under the ceiling of 100,000.

Listed misses of 1.0
--------------------

None. No test fails and no check is waived.
