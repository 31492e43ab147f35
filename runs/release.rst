Release sign-off from a clean checkout
======================================

Complete run of 4f09f77
-----------------------

After 5.0 was signed off, no run of ``make signoff SIGNOFF_ARGS=--release``
had yet ended. We removed the clone folders of earlier runs, cloned commit
4f09f77, which adds the FIFO head proofs to ``make signoff``, into a fresh
folder beside a copy of the locked limits, and started the run there at
21:07. It rebuilt all eight releases, ran each release's sign-off steps in
turn, then the proofs of the loop adder's mutant and of the three FIFO head
mutants with their failing cases, and the moved checks. It ended at 00:56
with exit 0, after 229.2 minutes (13,753 s):

* All eight releases gave SIGNOFF PASS with the release bars: 1.0 29
  checks, 1.1 31, 1.2 31, 1.3 30, 2.0 29, 3.0 29, 4.0 29 and 5.0 29, each
  with its record check passing (22 of 22 figures). The figures in the
  README's table are this run's, equal to those recorded before.
* Every read-back and own check of the eight final layouts passed.
* The loop adder's proof passed, and its bound of 2 failed as it should.
  The three head proofs passed at a FIFO depth of 8 (467, 683 and 527 s,
  side by side), and ``head_end_misses_refill`` failed the same proof as
  it should.
* The moved checks passed: the grade's port comparison and its failing
  copy, the placed constraints, floorplan check on bad inputs and
  equivalence of the grade and of the derivative (with its failing case),
  and 4.0's placed constraints, floorplan check with its bad inputs,
  equivalence and early check. 4.0's joined the moved checks with 5.0 and
  had not run there before.
* 31 checks on bad inputs failed as they should.

The routed DEF files of all eight releases and the spare maps of 1.2 to
5.0 were byte-identical to those of the working build. Commits after
4f09f77 change only documents.

An earlier run of 55ac4e1 was started at the start of the session and
stopped by hand in 1.0's sign-off at 20:34, because that commit had no head
proofs yet. Its results are not used.

CI (``.ci/run``, which runs ``make ci``) passed in a fresh clone of f153c0d,
whose files differ from 4f09f77 only in ``runs/head_proofs.rst``, with an
empty HOME in 18.6 minutes, beside the release run. After the records of
this run were written, it passed again in a fresh clone of 608a677, alone
on the machine, in 21.2 minutes. The commit after it changes only the
wording of the README and the CI figures.

Sign-off command, configuration of 5.0, from this run::

    PASS  lock         3 of 3 items passed
    PASS  placement    4 of 4 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  grid         7 of 7 items passed
    PASS  design       14 of 14 items passed
    PASS  crossings    2 of 2 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  corners      11 of 11 items passed
    PASS  equiv        6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  macros       11 of 11 items passed
    PASS  rtl          6 of 6 items passed
    PASS  bench        16 of 16 items passed
    PASS  routing      6 of 6 items passed
    PASS  coverage     3 of 3 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  power        4 of 4 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  clocks       16 of 16 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          21 of 21 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  goals        5 of 5 items passed
    PASS  record       22 of 22 items passed
    SIGNOFF PASS diaspore_spmm_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Release 5.0
-----------

We removed the clone folders of earlier runs, cloned commit b50fbec into a
fresh folder beside a copy of the locked limits (those of 5.0 included),
and ran ``make signoff SIGNOFF_ARGS=--release`` there at 16:23. It rebuilt
the 1.0 layout from its RTL, ECO 1 on it, the spares of 1.2 on that, ECO 2
on the 1.2 layout, and 2.0 to 5.0 from their own synthesis by the shared
stages and each release's settings, and then ran each release's sign-off
steps in turn.

* All eight releases gave SIGNOFF PASS with the release bars: 1.0 29
  checks, 1.1 31, 1.2 31, 1.3 30, 2.0 29, 3.0 29, 4.0 29 and 5.0 29, each
  with its record check passing.
* Every read-back and own check of the eight final layouts passed, among
  them 5.0's pin order and Liberty ports equal to 1.0's with a LEF of its
  own, its floorplan check with the release's outline, and its macro gate
  placement. The proof of the loop adder's mutant passed and its bound of
  2 failed as it should. 19 checks on bad inputs failed as they should.
* The routed DEF files of all eight releases and the spare maps of 1.2 to
  5.0 were byte-identical to those of the working build, and those of 1.0
  to 4.0 to the ones that the clean-clone run of 2669890 built before the
  flows were merged.

The run was stopped at 19:50, during its last step, so that the session
could land: the moved checks had begun with the grade's port comparison and
had not finished in the clone. The grade's and the derivative's moved
checks passed in the working build after the flow merge (2c7d9ed), with
the final checks of 2.0 to 4.0, and so did 4.0's floorplan check and its
bad inputs. 4.0's placed constraint, equivalence and early checks, which
joined the moved checks with 5.0, were not run this time. They last passed
in CI of 2392aa2, and 4.0's placed database is unchanged since.

A first run in a clean clone of 46136cc was stopped after 1.1. The final
checks of 1.0 and 1.1 failed in the floorplan check, whose new layer rule
took the variable in ``flow/eco2_route.tcl`` for a missing range, while
their sign-offs passed. Commit b50fbec leaves such a line out for the flow
of 1.0, as before the merge, and its run is the one above.

CI (``.ci/run``, which runs ``make ci``) passed in a fresh clone of
874ce73 with an empty HOME in 17.4 minutes. The commits after it change
the floorplan check's layer rule for the flow of 1.0, a comment in
``flow/compact/settings.tcl``, a record target and documents.

Sign-off command, configuration of 5.0 (``signoff/diaspore_spmm_compact.toml``)::

    PASS  lock         3 of 3 items passed
    PASS  placement    4 of 4 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  grid         7 of 7 items passed
    PASS  crossings    2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  macros       11 of 11 items passed
    PASS  equiv        6 of 6 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  corners      11 of 11 items passed
    PASS  lvs          7 of 7 items passed
    PASS  routing      6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  clocks       16 of 16 items passed
    PASS  power        4 of 4 items passed
    PASS  sdc          21 of 21 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  ir           2 of 2 items passed
    PASS  goals        5 of 5 items passed
    PASS  record       22 of 22 items passed
    SIGNOFF PASS diaspore_spmm_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Release 4.0
-----------

We removed the clone folders and scratch builds of earlier runs, cloned
commit 2669890 into a fresh folder beside a copy of the locked limits (those
of 4.0 included), and ran ``make signoff SIGNOFF_ARGS=--release`` there. It
rebuilt the 1.0 layout from its RTL, ECO 1 on it, the spares of 1.2 on
that, ECO 2 on the 1.2 layout, the 1.2 GHz grade, the one-lane derivative
and the power-recovery release from their own synthesis, and then ran each
release's sign-off steps in turn (the whole run of its configuration, the
read-back of its views and its own checks), the proof of the loop adder's
mutant and its failing case, and the checks that had left CI. It took
175.7 minutes and ended with exit 0:

* All seven releases gave SIGNOFF PASS with the release bars: 1.0 29
  checks, 1.1 31, 1.2 31, 1.3 30, 2.0 29, 3.0 29 and 4.0 29, each with its
  record check passing (22 figures).
* Every read-back and own check of the seven final layouts passed, among
  them 4.0's LEF and pin order equal to 1.0's, its macro gate placement
  check with its two failing cases, and its IR drop (0.84%).
* The proof of the loop adder's mutant passed and its bound of 2 failed as
  it should. The moved checks passed: the grade's port comparison and its
  failing copy, its placed constraints, floorplan check on bad inputs and
  equivalence, and the derivative's placed constraints, floorplan check on
  bad inputs and equivalence with its failing case. 24 checks on bad
  inputs failed as they should.

The routed DEF files of all seven releases and the spare maps of 1.2, 1.3,
2.0, 3.0 and 4.0 were byte-identical to those of the working build. Later
commits change only documents and ``tools/README.rst``.

CI (``.ci/run``, which runs ``make ci``) passed in a fresh clone of
2392aa2, whose files differ from 2669890 only in ``tools/README.rst``,
with an empty HOME in 18.0 minutes, beside the release run.

Sign-off command, configuration of 4.0::

    PASS  lock         3 of 3 items passed
    PASS  size         2 of 2 items passed
    PASS  placement    4 of 4 items passed
    PASS  structure    7 of 7 items passed
    PASS  grid         7 of 7 items passed
    PASS  design       14 of 14 items passed
    PASS  crossings    2 of 2 items passed
    PASS  equiv        6 of 6 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  corners      11 of 11 items passed
    PASS  lvs          7 of 7 items passed
    PASS  rtl          6 of 6 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       16 of 16 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          21 of 21 items passed
    PASS  macros       11 of 11 items passed
    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  goals        5 of 5 items passed
    PASS  record       22 of 22 items passed
    SIGNOFF PASS diaspore_spmm_low_power: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Release 3.0
-----------

We removed the clone folders of earlier runs, cloned commit 167ac99 into
a fresh folder beside a copy of the locked limits (those of the
derivative included), and ran ``make signoff SIGNOFF_ARGS=--release``
there. It rebuilt the 1.0 layout from its RTL, ECO 1 on it, the spares of
1.2 on that, ECO 2 on the 1.2 layout, the 1.2 GHz grade and the one-lane
derivative from their own synthesis, and then ran each release's sign-off
steps in turn, the proof of the loop adder's mutant and its failing case,
and the checks that had left CI. It took 144.4 minutes and ended with
exit 2:

* 1.0 to 1.3 and 2.0 gave SIGNOFF PASS with the release bars (29, 31, 31,
  30 and 29 checks), each with its record check passing, and every own
  check of their final layouts, the proof and the moved checks (the
  grade's port comparison and its failing case, its placed constraints,
  floorplan check on bad inputs and equivalence) passed.
* 3.0 failed. Its configuration reads the RTL and bench from the patched
  copy under ``build/lane1/src``, which no build step of 3.0 makes (its
  synthesis reads the copy of 1.3), and ``make signoff`` did not make it
  either. The run's design, bench, coverage, mutants, gatesim, rtl, power,
  ir, goals and record checks stopped on the missing files, its
  layout and timing checks passed (18 checks), and the IR step of its own
  checks stopped on the missing testbench copy. The working build had the
  copy from ``make lane1_src``, so the earlier runs did not show it.

The routed DEF files of all six releases and the spare maps of 1.2, 1.3,
2.0 and 3.0 were byte-identical to those of the working build.

Commit 26afce2 makes ``make signoff`` build that copy (``SOURCES`` of a
release) and gives each release's steps a target of its own
(``signoff-3.0``), which ``make signoff`` runs in turn. In the same clone,
moved to 26afce2, ``make signoff-3.0 SIGNOFF_ARGS=--release`` built the
copy and ran the three steps of 3.0 again in 20.8 minutes, ending with
exit 0: SIGNOFF PASS with the release bars (29 checks, the record check
comparing 22 figures), the read-back of its views and every own check of
its final layout passed.

The whole ``make signoff`` was not run again on 26afce2 from a clean
clone: at 144 minutes it would have ended after this session. The fix
changes no step of 1.0 to 2.0, whose results above stand.

Sign-off command, configuration of the derivative, from the second run::

    PASS  lock         3 of 3 items passed
    PASS  placement    4 of 4 items passed
    PASS  structure    7 of 7 items passed
    PASS  design       14 of 14 items passed
    PASS  slack        36 of 36 items passed
    PASS  equiv        6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  routing      6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  drc          3 of 3 items passed
    PASS  clocks       16 of 16 items passed
    PASS  mutants      2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  power        4 of 4 items passed
    PASS  goals        4 of 4 items passed
    PASS  record       22 of 22 items passed
    figures: ... synth_cells=31804 die_area_um2=14098 cell_area_um2=5812.9
             wire_length_um=1.5602e+05 power_mw=67.508 period_ns=1
             setup_slack_ns=0.055288 hold_slack_ns=0.007096
    SIGNOFF PASS diaspore_spmm_lane1: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Own checks of the 3.0 layout, from the second run::

    read_views abstract: PASS
    read_views func: PASS
    read_views shift: PASS
    liberty_table: PASS
    floorplan: core 159.84 x 79.92 um, cells 4679.8 um2, macros 2247.2 um2, utilization 54.2%
    outline: die 165.240 x 85.320 um, 14098.3 um2
    check_floorplan: floorplan, pins, macros and scan chains as planned
    vt_mix: slvt_pct 0.09 limit 32.00
    scan_flush: PASS
    reset_xcheck: PASS
    clock_skew SS: PASS: skew 19.5 ps within 80 ps
    crossing_slack SS: PASS: worst crossing slack 102.3 ps covers the pin skew budget of 20 ps
    clock_skew FF: PASS: skew 12.9 ps within 80 ps
    crossing_slack FF: PASS: worst crossing slack 40.5 ps covers the pin skew budget of 20 ps
    spare_coverage: PASS: 58 groups, 1160 cells, worst site distance 19.28 um (kind AO22x1)
    spares_no_group: failed as it should
    spares_no_nand2: failed as it should
    ir_drop: PASS: worst drop 1.63% within 3%

``.ci/run`` in a fresh clone of commit 167ac99, with an empty HOME and a
copy of the locked limits beside it, installed its packages and passed
``make ci`` in 13.9 minutes (834.7 s), with the clean run going on
beside it. It ran the function checks of 1.3 and of the derivative side
by side, the derivative's bench targets, its flow through placement with
its constraint and floorplan checks and their bad inputs, the equivalence
check of its placed netlist and its failing case, and its early sign-off.
An earlier CI run of commit 1dc29f7, with the function checks one after
the other and other runs beside it, took 24.5 minutes.

Release 2.0
-----------

We cloned commit d12272f into a fresh folder, beside a copy of the locked
limits (those of the grade included), and ran ``make signoff
SIGNOFF_ARGS=--release`` there. It rebuilt the 1.0 layout from its RTL,
ECO 1 on it, the spares of 1.2 on that, ECO 2 on the 1.2 layout and the
1.2 GHz grade from its own synthesis, and then, for each release in turn,
ran the whole sign-off with the release bars, read the views back and ran
the own checks of the final layout, and last the proof of the loop
adder's mutant and its failing case. It took 130.4 minutes on this machine
and ended with exit 0. All five configurations gave SIGNOFF PASS (29, 31,
31, 30 and 29 checks) and every own check passed. The routed DEF files of
all five releases and the spare map of 2.0 are byte-identical to those of
the working build. Commit d12272f changes only documents after e830519,
whose figures the record check compared. Later commits change only
documents.

An earlier clean run of commit e830519 stopped after the 1.0 sign-off,
when the disk of the machine filled up with old build folders. It was not
counted, and the folders were removed.

The 1.0 to 1.3 configurations passed with their figures unchanged, each
with its record check passing.

Sign-off command, configuration of the grade::

    PASS  lock         3 of 3 items passed
    PASS  design       14 of 14 items passed
    PASS  equiv        6 of 6 items passed
    PASS  slack        36 of 36 items passed
    PASS  lvs          7 of 7 items passed
    PASS  rtl          6 of 6 items passed
    PASS  bench        16 of 16 items passed
    PASS  routing      6 of 6 items passed
    PASS  coverage     3 of 3 items passed
    PASS  drc          3 of 3 items passed
    PASS  clocks       16 of 16 items passed
    PASS  sdc          21 of 21 items passed
    PASS  mutants      2 of 2 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  goals        4 of 4 items passed
    PASS  record       22 of 22 items passed
    figures: ... synth_cells=58560 die_area_um2=23793 cell_area_um2=10161
             wire_length_um=2.9366e+05 power_mw=115.33 period_ns=0.833
             setup_slack_ns=0.029484 hold_slack_ns=0.008083
    SIGNOFF PASS diaspore_spmm_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Own checks of the 2.0 layout::

    read_views abstract: PASS
    read_views func: PASS
    read_views shift: PASS
    liberty_table: PASS
    views 2.0: LEF equals 1.0's
    views 2.0: pin order equals 1.0's
    views 2.0: ss Liberty has 1.0's 722 pins and buses
    views 2.0: ff Liberty has 1.0's 722 pins and buses
    floorplan: core 210.06 x 105.03 um, cells 8410.8 um2, macros 3651.6 um2, utilization 54.7%
    placed: standard cells 10250.7 um2, ceiling 11900.0 um2
    check_floorplan: floorplan, pins, macros and scan chains as planned
    vt_mix: slvt_pct 0.71 limit 32.00
    scan_flush: PASS
    reset_xcheck: PASS
    clock_skew SS: PASS: skew 26.6 ps within 80 ps
    crossing_slack SS: PASS: worst crossing slack 82.8 ps covers the pin skew budget of 20 ps
    clock_skew FF: PASS: skew 24.8 ps within 80 ps
    crossing_slack FF: PASS: worst crossing slack 33.4 ps covers the pin skew budget of 20 ps
    spare_coverage: PASS: 60 groups, 1200 cells, worst site distance 20.01 um (kind AND2x2)
    spares_no_group: failed as it should
    spares_no_nand2: failed as it should
    ir_drop: PASS: worst drop 1.55% within 3%
    loop_add_proof: PASS: 12702 flip-flop bits, accum outputs and clock gate pins agree, and the relation is inductive
    loop_add_bound_2: failed as it should

``.ci/run`` in a fresh clone of commit d12272f, with an empty HOME and a
copy of the locked limits beside it, installed its packages and passed
``make ci`` in 19.4 minutes (1,164.8 s), with the first clean run going
on beside it. It ran the function checks of 1.0 and of the grade, the
grade's port comparison and its failing case, the grade's flow through
placement with its constraint and floorplan checks and their bad inputs,
the equivalence check of its placed netlist and its early sign-off. That
is the CI time that design review G5 asks for.

Release 1.3
-----------

We cloned commit 93732f3 into a fresh folder, beside a copy of the locked
limits, and ran ``make signoff SIGNOFF_ARGS=--release`` there. It rebuilt
the 1.0 layout from its RTL, ECO 1 on it, the spare cells of 1.2 on that
and ECO 2 on the 1.2 layout, and then, for each release in turn, ran the
whole sign-off with the release bars, read the views back and ran the own
checks of the final layout, and last the proof of the loop adder's mutant
and its failing case. It took 101.5 minutes on this machine, with CI
running beside it for the first 19, and ended with exit 0. All four
configurations gave SIGNOFF PASS (29, 31, 31 and 30 checks) and every own
check passed. The routed DEF files of 1.0, 1.1, 1.2 and 1.3, the connection
list that the plan wrote and the mask list are byte-identical to those of
the working build. Later commits change only documents.

The 1.0, 1.1 and 1.2 configurations passed with their figures unchanged,
each with its record check passing.

Sign-off command, ECO 2 configuration::

    PASS  lock         2 of 2 items passed
    PASS  equiv        6 of 6 items passed
    PASS  slack        36 of 36 items passed
    PASS  frozen       6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  bench        16 of 16 items passed
    PASS  routing      6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  coverage     3 of 3 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  power        4 of 4 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  ir           2 of 2 items passed
    PASS  goals        9 of 9 items passed
    PASS  record       22 of 22 items passed
    figures: ... synth_cells=56379 die_area_um2=23793 cell_area_um2=10020
             wire_length_um=3.0006e+05 power_mw=95.469 period_ns=1
             setup_slack_ns=0.041981 hold_slack_ns=0.003809
    SIGNOFF PASS diaspore_spmm_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

Own checks of the 1.3 layout::

    read_views abstract: PASS
    read_views func: PASS
    read_views shift: PASS
    liberty_table: PASS
    views 1.3: LEF equals 1.0's
    views 1.3: pin order equals 1.0's
    views 1.3: ss Liberty has 1.0's 722 pins and buses
    views 1.3: ff Liberty has 1.0's 722 pins and buses
    check_floorplan: floorplan, pins, macros and scan chains as planned
    vt_mix: slvt_pct 3.21 limit 32.00
    scan_flush: unchained: 120 tied-off spare flops, 0 listed as unscanned
    scan_flush: PASS
    reset_xcheck: PASS
    clock_skew SS: PASS: skew 31.3 ps within 80 ps
    crossing_slack SS: PASS: worst crossing slack 53.2 ps covers the pin skew budget of 20 ps
    clock_skew FF: PASS: skew 21.7 ps within 80 ps
    crossing_slack FF: PASS: worst crossing slack 27.2 ps covers the pin skew budget of 20 ps
    netlist_diff: PASS: 21 nets differ, 21 routed
    spare_coverage: PASS: 60 groups, 1200 cells, worst site distance 21.41 um (kind INVx2), 8 used
    mask_diff: PASS: only signal metals and vias differ: M2 drawing 20/0, V1 drawing 21/0, ... M7 drawing 70/0
    mask_real_slvt: failed as it should
    mask_real_moved: failed as it should
    eco2_unconnected: failed as it should
    eco2_west_or2: failed as it should
    eco2_netlist_unchanged: failed as it should
    ir_drop: PASS: worst drop 1.30% within 3%
    loop_add_proof: PASS: 12702 flip-flop bits, accum outputs and clock gate pins agree, and the relation is inductive
    loop_add_bound_2: failed as it should

What binds in 1.3 is what bound in 1.2: the same worst setup path at SS
(+0.0420 ns) and the same accumulator scan path for hold at FF
(+0.0038 ns, 3.809 ps in both). ``runs/eco2.rst`` gives the paths into the
rewired flops.

``.ci/run`` in a fresh clone of commit 93732f3, with an empty HOME and a
copy of the locked limits beside it, installed its packages and passed
``make ci`` in 19.4 minutes, with the release run going on beside it. It
ran the function checks of 1.0 and 1.3 and the mask comparison's
generated cases.

Release 1.2
-----------

We cloned commit 0830552 into a fresh folder, beside a copy of the locked
limits, and ran ``make signoff SIGNOFF_ARGS=--release`` there. It rebuilt
the 1.0 layout from its RTL, ECO 1 on it and the spare cells of 1.2 on
that, and then, for each release in turn, ran the whole sign-off with the
release bars, read the views back and ran the own checks of the final
layout. It took 77 minutes on this machine, with CI running beside it
for the first 18, and ended with exit 0. All three configurations gave
SIGNOFF PASS and every own check passed. The routed DEF files of 1.0, 1.1
and 1.2 are byte-identical to those of the working build, so the
refactored per-release targets rebuilt 1.0 and 1.1 as before. Later
commits change only documents.

The 1.1 configuration ran the extended bench of 1.1 (exact irq under every
CTRL, W1C with every strobe, the row of merged pass-end beats) and passed
with 31 checks and the figures of 1.1 below, unchanged. The base
configuration passed with 29 checks and the figures of 1.0.

Sign-off command, spares configuration::

    PASS  rebuilt      1 of 1 items passed
    PASS  frozen       7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  slack        36 of 36 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  goals        9 of 9 items passed
    PASS  record       22 of 22 items passed
    figures: ... synth_cells=56300 die_area_um2=23793 cell_area_um2=10020
             wire_length_um=2.999e+05 power_mw=95.468 period_ns=1
             setup_slack_ns=0.041981 hold_slack_ns=0.003809
    SIGNOFF PASS diaspore_spmm_spares: 31 passed; not applicable: antenna, levels, faults

Own checks of the 1.2 layout::

    read_views abstract: PASS
    read_views func: PASS
    read_views shift: PASS
    liberty_table: PASS
    views 1.2: LEF equals 1.0's
    views 1.2: pin order equals 1.0's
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

What binds in 1.2 is what bound in 1.1: the same worst setup path at SS
(+0.0420 ns) and the same accumulator scan path for hold at FF, now
+0.0038 ns (3.809 ps against 3.818 ps). ``runs/spares.rst`` shows why.

``.ci/run`` in a fresh clone of commit 0830552, with an empty HOME and a
copy of the locked limits beside it, installed its packages and passed
``make ci`` in 18 minutes, with the release run going on beside it.

Release 1.1
-----------

The figures of 1.1 below come from its own release run. The run of 1.2
above repeated them.

We cloned commit cd9d0ea into a fresh folder, beside a copy of the locked
limits, and ran ``make signoff SIGNOFF_ARGS=--release`` there. It rebuilt
the 1.0 layout from its RTL, signed it off with the release bars, read its
views back and ran its own checks, and then built ECO 1 on that database,
signed off the ECO configuration with the release bars, read the 1.1 views
back against 1.0's and ran the own checks of the ECO layout. It took 46 minutes on this
machine and ended with exit 0. Both configurations gave SIGNOFF PASS and
every own check passed. Later commits change only documents.

An earlier clean clone of commit 93e3231, whose 1.1 testbench lacked only
the rounding case, ran the same command in 51 minutes with exit 0 and the
same verdicts and figures. Both clones and the working build gave routed
DEF files of 1.0 and of 1.1 that are byte-identical to each other.

``.ci/run`` in a fresh clone of commit cd9d0ea, with an empty HOME and a
copy of the locked limits beside it, installed its packages and passed
``make ci`` in 18 minutes, with the release run going on beside it. The
function checks of the patched design took 9 of them.

Sign-off command, ECO configuration::

    PASS  rebuilt      1 of 1 items passed
    PASS  frozen       7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  goals        8 of 8 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  record       22 of 22 items passed
    figures: ... synth_cells=56300 die_area_um2=23793 cell_area_um2=9871
             wire_length_um=2.9895e+05 power_mw=95.464 period_ns=1
             setup_slack_ns=0.042032 hold_slack_ns=0.003818
    SIGNOFF PASS diaspore_spmm_eco1: 31 passed; not applicable: antenna, levels, faults

The base configuration gave SIGNOFF PASS with 29 checks and the figures of
release 1.0 below, unchanged.

Own checks of the 1.1 layout::

    read_views abstract: PASS
    read_views func: PASS
    read_views shift: PASS
    liberty_table: PASS
    eco1_views: LEF equals 1.0's
    eco1_views: pin order equals 1.0's
    check_floorplan: floorplan, pins, macros and scan chains as planned
    vt_mix: slvt_pct 3.27 limit 32.00
    scan_flush: PASS
    reset_xcheck: PASS
    clock_skew SS: PASS: skew 31.3 ps within 80 ps
    crossing_slack SS: PASS: worst crossing slack 51.8 ps covers the pin skew budget of 20 ps
    clock_skew FF: PASS: skew 21.7 ps within 80 ps
    crossing_slack FF: PASS: worst crossing slack 26.5 ps covers the pin skew budget of 20 ps
    ir_drop: PASS: worst drop 1.30% within 3%

What binds in 1.1: the worst setup path at SS is the 1.0 path from the x
register through nine full adders into a multiplier's first sum row
(+0.0420 ns). The worst hold path at FF is an accumulator scan path
(+0.0038 ns), in both modes. Next come the result register, from the
second-beat register (+0.0046 ns, whose capture clock the new leaf buffer
on the same gated net delays a little), and, from a port, the AXI write data
into the LOAD_ROWS staging register again (+0.0072 ns). Shift mode at SS: from axi_awaddr[9]
through the write decode into the enable of the new NONFINITE_ROW clock gate
(+2.3215 ns). ``runs/eco1.rst`` shows the paths through the new logic.

Release 1.0
-----------


We cloned commit 61952ca into a fresh folder and ran ``make signoff
SIGNOFF_ARGS=--release`` there. It rebuilt everything from the RTL to GDS and
the hand-off views, ran the whole sign-off with the release bars, read the
views back and ran the own checks of the final layout. It took about 25
minutes and ended with exit 0. Since 61952ca only documents and the
equivalence script in ``tools/`` have changed, which ``make signoff`` does
not read.

Sign-off command, 1.0::

    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  goals        4 of 4 items passed
    PASS  record       22 of 22 items passed
    figures: bench_chunks_per_kcycle=1000 bench_row_latency_max=36 bench_load_stall_max=256 ...
             synth_cells=56914 die_area_um2=23793 core_area_um2=22063 cell_area_um2=9776.2
             wire_length_um=2.7832e+05 power_mw=95.267 period_ns=1 setup_slack_ns=0.041851
             hold_slack_ns=0.007023 timed_endpoints=56380 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS diaspore_spmm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Own checks::

    read_views abstract: PASS
    read_views func: PASS
    read_views shift: PASS
    liberty_table: PASS
    check_floorplan: floorplan, pins, macros and scan chains as planned
    vt_mix: slvt_pct 3.17 limit 32.00
    scan_flush: PASS
    reset_xcheck: PASS
    clock_skew SS: PASS: skew 25.8 ps within 80 ps
    clock_skew FF: PASS: skew 19.8 ps within 80 ps
    ir_drop: PASS: worst drop 1.30% within 3%

The routed DEF is byte-identical to the one built from commit 5cbd22c, and
KLayout's layout comparison found the two GDS files equal (they differ only
in bytes outside the geometry).

Release commit
~~~~~~~~~~~~~~

The release commit 13ae167 adds only documents to 61952ca and the
equivalence script. The same ``make signoff SIGNOFF_ARGS=--release`` in a
clean clone of it gave the same result: SIGNOFF PASS with 29 checks passed,
the same figures line as above, every own check passing (skew 25.8 ps at SS
and 19.8 ps at FF, SLVT 3.17%, 1.30% drop in the own IR check), and a routed
DEF byte-identical to the earlier one.

CI
~~

``.ci/run`` in a fresh clone of commit 5307a56, with an empty HOME, installed
its packages and passed ``make ci`` in 8 minutes 6 seconds.

What binds
~~~~~~~~~~

We read the worst paths of the sign-off command's timing reports in a
whole run of ``signoff run signoff/diaspore_spmm.toml --release`` on the
database built from commit e47d884 (SIGNOFF PASS, the same figures as
above). Times are in ns, as the reports give them.

Worst setup path, func mode at SS, +0.0419 ns. It runs from the x data
register into the first partial-product row of a multiplier, through a
chain of nine full adders::

    Startpoint: u_xtile.xd_x[9]$_DFF_P_
    Endpoint: u_datapath.g_mul_lane[0].g_mul_slot[0].u_mul.s1_sum_row[28]$_DFF_P_
      0.2704 ^ u_xtile.xd_x[9]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
      0.3913 v rebuffer1511/Y (BUFx3_ASAP7_75t_SL)      fanout 21
      0.4905 ^ _075948_/CON (FAx1_ASAP7_75t_L)         first of nine FAx1
      1.1382 ^ _075979_/SN (FAx1_ASAP7_75t_R)          last of nine FAx1
      1.1801   data required time
      0.0419   slack (MET)

Worst hold paths, func mode at FF. The worst runs along a scan chain between
two banks of the open-row accumulator (+0.0070 ns). The worst from a port
runs from the AXI write data into the LOAD_ROWS staging register, with a
minimum input delay of 0 (+0.0077 ns)::

    Startpoint: u_datapath.u_accum.g_lane[0].g_sum_bank[2].sum_q[0][19]$_DFF_P_
    Endpoint: u_datapath.u_accum.g_lane[0].g_sum_bank[1].sum_q[2][28]$_DFF_P_ (SI)
      0.1424 ^ clkbuf_leaf_2__014154_/Y (BUFx6f_ASAP7_75t_L)   launch leaf
      0.1822 v ...sum_q[2][28]$_DFF_P_/SI, QN straight to SI
      0.1613 ^ clkbuf_leaf_4__014158_/Y (BUFx6f_ASAP7_75t_L)   capture leaf
      0.0070   slack (MET)

    Startpoint: axi_wdata[8] (input port clocked by cfg_clk)
    Endpoint: u_cfg_regs.g_load_byte[1].load_rows_byte_q$_DFF_P_
      0.1470 v axi_wdata[8] (in)
      0.1612 v input2441/Y (BUFx2_ASAP7_75t_R)
      0.1795 v _089676_/Y (AND2x2_ASAP7_75t_R)
      0.0077   slack (MET)

Shift mode at SS, +2.4417 ns: from axi_awaddr[9] through the write decode
into the enable of the LOAD_ROWS clock gate. Shift mode at FF has the same
worst hold path as func mode, +0.0070 ns, since that path is a scan path.

Not checked
~~~~~~~~~~~

* The DRC deck ran on 53 of the die's 264 windows, as the command draws them
  at a release too.
* Power, IR drop and every path through a macro rest on typical-only SRAM
  views.
