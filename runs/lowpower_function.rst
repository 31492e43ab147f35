===============================================
Function of release 4.0: the FIFO register head
===============================================

Release 4.0 keeps the oldest ``FIFO_HEAD`` entries of the nonzero FIFO in
registers (R below), writes an entry to the three macros only when R entries
already wait or older entries still sit in the macros, and reads macro words
back into the head in order. Every macro clock pin is gated. This record
covers rows L1 and L2 of the design review: which states of the head the
bench reaches, and how the bench fares on coverage and mutants.

``lowpower/rtl.patch`` set R to 4 when this work started and sets it to 3
now. Every figure below is for R = 3 unless the table says otherwise.

States of the head (L1)
=======================

``scripts/head_monitor.sv`` is bound into the bench like the port trace and
reads R from the package. It samples at every rising edge of ``core_clk``
outside reset and counts six cases. The cycle is the bench's own
``core_cycle``, which its error lines also use.

=================== ==========================================================
Case                Counted when
=================== ==========================================================
stall_r_minus_1     ``u_nz_fifo.stall`` was high for exactly R-1 edges in a
                    row, with ``nz_valid`` high at each of them (a)
stall_r             the same for exactly R edges (a)
token_at_r          the issue stage sends a pass-end token (``u_issue.token``)
                    while the FIFO level is exactly R (b)
backlog_drained     the backlog flag (``head_end_q != write_ptr_q``) rose,
                    so words went to the macros, and fell again with no
                    reset between, so all were read back (c)
load_with_accept    a fill beat and a nonzero beat are accepted in one cycle,
                    counted once per tile load (d)
load_with_waiting   a fill beat is accepted while the FIFO level is above 0,
                    which during a load can only be chunks of the next pass,
                    counted once per load (d)
=================== ==========================================================

The monitor also judges the head. At every edge where a slot loads (from
the input register or from a refill), the entry it held must already have
gone to the capture register, at an earlier edge or at this one, and the
word loaded must be the one written for that entry. At every capture, the
slot read must hold the next entry with its written word. It tracks entries
by their own count since reset, not by the RTL's pointers.

``make lowpower_head_cases`` runs ``scripts/head_cases.py`` over the twelve
runs of ``lowpower/design.json`` with 4.0's bench. It fails when a run fails
the bench, leaves no complete report, raises a monitor error, or when any
case is reached in no run::

    head_cases: R = 3 (FIFO_HEAD of the package)
    head_cases: stall_r_minus_1: first in 02_stalls_workload at bench cycle 488, 435 times in 11 runs
    head_cases: stall_r: first in 02_stalls_workload at bench cycle 323, 214 times in 11 runs
    head_cases: token_at_r: first in 06_passes_passes at bench cycle 7181, 14 times in 1 runs
    head_cases: backlog_drained: first in 02_stalls_workload at bench cycle 3526, 207 times in 11 runs
    head_cases: load_with_accept: first in 02_stalls_workload at bench cycle 55, 173 times in 11 runs
    head_cases: load_with_waiting: first in 02_stalls_workload at bench cycle 55, 352 times in 11 runs
    head_cases: PASS: every case reached, 12 of 12 runs passed with no monitor error (3.8 s wall, --jobs 4)

Every slot load and capture of the twelve runs passed the monitor's checks
(2,503 loads and captures in the workload run, 1,414 in the passes run). The
workload run alone never fills the head, so its backlog never rises.

The same count with the bench of 1.3:

============================== ================== ================== ==================
Case                           1.3 bench, R = 4   1.3 bench, R = 3   4.0 bench, R = 3
============================== ================== ================== ==================
stall_r_minus_1                214 in 11 runs     435 in 11 runs     435 in 11 runs
stall_r                        64 in 8 runs       214 in 11 runs     214 in 11 runs
token_at_r                     **not reached**    7, passes run      14, passes run
backlog_drained                167 in 11 runs     184 in 11 runs     207 in 11 runs
load_with_accept               173 in 11 runs     173 in 11 runs     173 in 11 runs
load_with_waiting              346 in 11 runs     346 in 11 runs     352 in 11 runs
============================== ================== ================== ==================

A probe run that printed the FIFO level at every token showed why. Over
the twelve runs of 1.3's bench no token met a level of 4 or 5, and the
passes run's 332 tokens saw 0 to 3 and then 6 and above. At R = 3 the seven
level-3 tokens are stalls that happen to fall on a pass end, in rounds A, B
and C of the passes test. 4.0's bench therefore adds round D below.

Bad inputs
----------

``make lowpower_head_cases_bad`` runs two copies that must fail for the
reason named:

* the runs without ``+test=passes``, which gives no ``token_at_r``
  (``not reached: token_at_r``),
* a copy of 4.0's RTL whose room test reads ``<=`` where it reads ``<``,
  so a fourth entry goes into a head of three. The monitor reports, for
  example, ``bench cycle 35: slot 1 reloaded from the input register with
  entry 4, but its entry 1 is not yet captured``, and 11 of 12 runs fail.

Bench of 4.0 (lowpower/tb.patch)
================================

The patch applies after the two locked patches and adds round D to the
passes test, after round C, on a fresh core with the merges case. Every
pass ends by a token while 1 to 12 chunks of the next pass wait behind it,
swept over the passes that are long enough. res_ready is held low while the
old pass is committed and its rest and the waiting chunks go in. Nothing
arrives once it rises, so the FIFO level at the token sweeps 0 to 11 (the
number waiting, or one less where the read stage was full as the hold
began). The same probe saw levels 0 to 11 at round D's 57 tokens, level 3
seven times and level 4 five times.

Round D checks three things: the FIFO level in STATUS during every hold
equals the chunks held minus the one in the capture register, no pass end
merges, and every number of waiting chunks from 1 to 12 was used. All
results are judged by the bench's usual beat checks. The passes run grows
from 34,482 to 39,536 cycles.

=============================================== ===============================
Command                                         Result
=============================================== ===============================
``make lowpower_own_bench``, on 1.3's RTL        12 of 12 runs pass
``make lowpower_own_bench``, on 4.0's RTL        12 of 12 runs pass
``make lowpower_own_bench``, port comparison     164,268 cycles identical on
                                                 every output port
``make lowpower_own_bench_bad``                  a copy expecting one more
                                                 chunk in STATUS fails
                                                 (``FIFO level 7, expected 8``),
                                                 and one sweeping to 16 fails
                                                 (``expected 1 to 16``)
``make lowpower_bench lowpower_ports``           still pass with 1.3's bench
                                                 (159,214 port cycles)
=============================================== ===============================

``lowpower/design.json`` already names ``build/lowpower/src/tb``, and the
Makefile applies every ``lowpower/*.patch`` there, so sign-off of 4.0 runs
this bench once the patch is in the tree.

Coverage and mutants (L2)
=========================

We ran ``signoff run signoff/diaspore_spmm_low_power.toml --only
lock,design,bench,coverage,mutants -j 4`` after ``make lowpower_src
eco2_src``, three times:

============================ ================= ================= =================
Figure                       1.3 bench, R = 4  1.3 bench, R = 3  4.0 bench, R = 3
============================ ================= ================= =================
lock, design, bench          pass              pass              pass
Lines                        571 of 571        571 of 571        571 of 571
Branches                     214 of 214        214 of 214        214 of 214
Mutants, all modules         30 of 30          30 of 30          30 of 30
Mutants, control             20 of 20          20 of 20          20 of 20
Set aside by rule            1                 1                 1
Function group time          17.8 min          18.6 min          19.2 min
============================ ================= ================= =================

The bars are 90% of lines and branches, 26 of 30 and 14 of 20. No mutant
survived. The one set aside (number 11) holds the test pin of a clock gate
in the datapath at 0, which only scan mode can show. The draw is the same
for both benches at R = 3. At R = 4 it differed in two mutants of
``nz_fifo``, both caught.

Mutants in the blocks that 4.0 changed, all caught:

====== ======= =================================================================
Number Draw    Change
====== ======= =================================================================
2      all     ``ram_move`` inverted as the condition of ``ram_valid_next``
4      all     ``xd_value[116]`` stuck at 0 (xtile)
15     all     ``input_data_q[185]`` stuck at 1 at ``wdata_in`` of macro 2
16     all     x copy 0's gate enable inverted at ``ce_in``
26     all     ``read_ctrl_q[50]`` stuck at 1 (xtile)
29     all     ``u_gate_capture.enable`` stuck at 0 in ``capture | rst``
90     control ``backlog`` inverted
92     control ``fill_write_q`` stuck at 0
96     control ``input_valid_q & ~backlog`` inverted in ``to_head``
99     control ``~to_head`` inverted in ``to_macro``
100    control ``refill_slot_q == 1`` inverted in ``from_macro`` of slot 1
105    control ``rows_left_q[7]`` stuck at 1
107    control ``load_active_q`` inverted
====== ======= =================================================================

Sign-off refuses ``--only`` together with ``--release``, so we ran the
whole sign-off with ``--release`` (``--out build/signoff/lowpower-release``,
19.5 minutes) on the same tree as the last column. Its function group gave
the same figures and draw under the release bars::

    PASS  bench        16 of 16 items passed, 1083 s
    PASS  coverage     3 of 3 items passed, 1084 s
    PASS  mutants      2 of 2 items passed, 1168 s
    SIGNOFF FAIL diaspore_spmm_low_power (not signed off): 5 passed; failed: gatesim, size, equiv, ...

Every other check failed because 4.0 has no netlist, layout or row in
``runs/signoff.csv`` yet (``there is no file
build/lowpower/synth/diaspore_spmm.v``). Gate-level simulation is among
them, so the bench has not run on a netlist of 4.0.

Mutants of the head by hand
---------------------------

Sign-off's draw reaches the head only a few times, so
``tests/unit/head_mutants.tsv`` lists 16 changes to the room test, the
backlog and refill logic, the slot counters, the head end's clock and the
macro gates. ``make lowpower_head_mutants`` runs 4.0's bench over each,
without the RTL's assertions as sign-off does, and needs every mutant to go
as listed. An earlier run of the same changes by hand, with 1.3's bench,
gave the same verdicts.

================================ =========== =================================================
Mutant                           Verdict     First failure
================================ =========== =================================================
room_more (``<=`` for ``<``)     killed      stalls/workload, cycle 358, wrong sum
room_less (R-1 for R)            killed      workload, cycle 349, res_valid X
to_head_past_backlog             killed      stalls/workload, cycle 510, res_valid X
refill_without_room              killed      stalls/workload, cycle 365, wrong sum
to_macro_on_backlog_only         killed      stalls/workload, cycle 356, res_valid X
slot_wrap_early                  killed      stalls/workload, cycle 358, wrong sum
refill_slot_next                 killed      stalls/workload, cycle 359, wrong sum
read_slot_stuck                  killed      workload, cycle 352, wrong sum
refill_never_lands               killed      stalls/workload, cycle 549, wrong sum
refill_reads_read_ptr            killed      stalls/workload, cycle 356, res_valid X
head_end_misses_refill           killed      stalls/workload, cycle 549, wrong sum
x_copy_clocked_in_stall          killed      stalls/workload, cycle 367, wrong sum
x_gate_open                      killed      stalls/workload, cycle 367, X in the sum
slot_source_order                equivalent  survives, proved equal
macro_takes_every_write          equivalent  survives, proved equal
fifo_read_gate_open              equivalent  survives, proved equal
================================ =========== =================================================

No output can tell the three survivors from 4.0:

* ``slot_source_order`` swaps the priority of the slot's two sources. A
  slot's clock runs only when one of ``from_input`` and ``from_macro`` is
  set, and never both. A refill lands in the slot that ``head_slot_q`` named
  a cycle earlier, and the refill moved ``head_end_q`` and ``head_slot_q``
  on, so ``to_head`` in the landing cycle names the next slot (R is at least
  3).
* ``macro_takes_every_write`` writes every entry to the macros. The macros
  are read only by a refill, at ``head_end_q``, which is an entry that went
  to the macros. An extra write lands at ``write_ptr_q``, whose entry of 128
  writes before has left the FIFO, because the level is below 128 at every
  write (the RTL's first assertion). A refill never reads the address being
  written, because ``write_ptr_q - head_end_q`` lies between 1 and 127 while
  the backlog is up.
* ``fifo_read_gate_open`` clocks the macros' read port in every cycle. Its
  word is loaded into a slot only at the edge after a refill read, before a
  later edge can change it, and the X of a cycle without a read reaches no
  slot.

``make lowpower_head_mutants_bad`` must fail on a list that calls
``slot_source_order`` killed (``went against the list: slot_source_order``),
and does.

The three survivors are now proved equal to 4.0's ``nz_fifo`` at all of its
outputs by induction over a miter of the two (``make head_proofs``, part of
``make signoff``, record ``runs/head_proofs.rst``). The proof runs at a FIFO
depth of 8 entries with the head, the entry width and the logic as released,
and the same proof on ``head_end_misses_refill`` fails as it should (``make
head_proofs_bad``). A proof at the released depth of 128 did not finish and
is listed as a miss there.

Other values of R
-----------------

We also ran ``scripts/head_cases.py`` with 4.0's bench on copies of 4.0's
RTL with ``FIFO_HEAD`` set to 4, 5, 6, 8 and 12 by sed. Every run passed the
bench with no monitor error, and every case was reached:

===== ============== ============== ================= ==============
R     stall R-1      stall R        token at R        backlog drained
===== ============== ============== ================= ==============
4     214, 11 runs   64, 8 runs     5, passes run     185, 11 runs
5     64, 8 runs     41, 7 runs     3, passes run     180, 11 runs
6     41, 7 runs     17, 6 runs     4, passes run     174, 11 runs
8     15, 4 runs     8, 5 runs      3, passes run     167, 11 runs
12    11, 4 runs     3, 3 runs      1, passes run     153, 11 runs
===== ============== ============== ================= ==============

The two load cases do not depend on R (173 and 352 times in 11 runs).

Not checked
===========

The monitor, the hand mutants and the runs at other values of R used the
project's simulator only, not Verilator. No gate-level run was made, since
4.0 has no netlist yet. Only the default draw of sign-off's mutants was
taken, not ``--seed 2`` or ``--seed 3``. The level-at-token figures of
round D come from a probe module that was not kept.
