Loop adder flush bound
======================

The third draw of mutants (``--seed 3``) on the 1.1 RTL left one survivor.
It sits in ``fp_add.sv`` (line 175 after ``make eco1_src``), in the loop
adder ``u_loop_add`` of the accumulator, where ``exp_result < 10'sd1``
becomes ``exp_result < 10'sd0``. The two differ only for a sum whose
exponent rounds to exactly 0. The released adder writes a zero of the sum's
sign, and the changed one writes exponent 0 with the rounded mantissa, which
is a denormal bit pattern.

We proved that this never reaches an output of ``accum``, so no bench case
can catch it. The loop adder's result goes only to the four partial
registers, back into the loop adder through ``loop_operand``, and into the
reduce adders ``u_add_01`` and ``u_add_23``. Every fp_add reads an operand
whose exponent field is 0 as a zero of that operand's sign (``zero_a`` and
``magnitude_a``), so the denormal pattern and the signed zero load the same
values into stage 1. Nothing outside ``accum`` reads these signals.

How it was proved
-----------------

``tests/formal/loop_add_proof.sh`` copies ``fp_add.sv`` and ``accum.sv``
from ``build/eco1/src/rtl`` and edits them into ``fp_add_loop`` and
``accum_loop``, with the changed bound in the loop adder of both lanes or
of one. Each edit must match exactly once. ``tests/formal/loop_add_pair.sv``
puts ``accum`` (gold) beside ``accum_loop`` (gate) on the same inputs, and
Yosys (``read_slang``, then ``sat`` with MiniSat) checks two things.

.. list-table::
   :header-rows: 1

   * - Check
     - Claim
   * - ``sat -seq 1 -set state_related 1 -prove step_agrees 1``
     - In any pair of related states and for any inputs, ``out_valid``,
       ``out_ctrl``, ``out_closed`` and ``out_sum`` are equal, and so are the
       enable and test pins of all 23 clock gates.
   * - ``sat -tempinduct -set-init-zero -prove state_related 1 -maxsteps 1``
     - The copies are related from a start of zeros, and one clock step
       takes related states to related states (induction at length 1).

Two states are related when every register is equal in both copies, except
the loop adder's ``y`` and the partials ``partial_q`` of each lane, which
only have to be equal once an operand with a zero exponent field is read as
a signed zero. The relation holds for any start in which both copies hold
the same register values, not only for zeros. All inputs of ``accum``
(``rst``, ``scan_en``, ``stall``, ``in_valid``, ``in_ctrl``, ``in_sum``) are
free in every cycle, so nothing is assumed about the stages before it.

The clock gate cell is replaced by ``tests/formal/icg_open.sv``, which passes
every clock, so every register loads in every step of the model. This is
sound because the relation is a separate condition on each register and the
first check shows that every gate opens alike in both copies. A register
that its gate holds therefore keeps its relation, whatever the stalls do.
With all clocks running, ``opt_merge`` would merge the four partial
registers of a lane, which have the same D input, and so hide states that
the real design has. The script keeps every flip-flop and fails unless the
12,702 flip-flop bits are still there after optimization.

Since ``accum`` has one instance (``u_accum`` in ``datapath``) and its outputs
are equal in every cycle, the rest of the design, which is the same in both,
sees the same values. So ``res_data``, ``res_valid``, the non-finite flag
and ``NONFINITE_ROW``, the interrupt and ``axi_rdata`` cannot differ.

Results
-------

Run on the 1.1 RTL at LANES = 2, two or three runs side by side, one thread each.

.. list-table::
   :header-rows: 1

   * - Run
     - Loop adder
     - Result
     - Wall time
   * - ``make loop_add_proof``
     - ``< 0`` in both lanes
     - pass
     - 169 s
   * - ``loop_add_proof.sh --lane 0``
     - ``< 0`` in lane 0
     - pass
     - 176 s
   * - ``loop_add_proof.sh --lane 1``
     - ``< 0`` in lane 1
     - pass
     - 190 s
   * - ``make loop_add_proof_bad``
     - ``< 2`` in both lanes
     - fails as it should, at the induction step
     - 140 s
   * - strict relation, ``y`` compared bit for bit (not kept)
     - ``< 0`` in both lanes
     - fails at the induction step
     - not timed

From the passing run::

    loop_add_proof: [base case 1] Solving problem with 196784 variables and 542691 clauses..
    loop_add_proof: [induction step 1] Solving problem with 384121 variables and 1044344 clauses..
    loop_add_proof: PASS: 12702 flip-flop bits, accum outputs and clock gate pins agree, and the relation is inductive

The bound of 2 also flushes sums with exponent 1, which changes the partials
as an fp_add reads them, and the check reports
``FAIL: the relation is not kept by a step``. The strict run shows that the
changed adder does write other bits into ``y``, so the relaxed relation is
needed and the hierarchical references reach the real registers.

Not checked
-----------

* The proof is two-state. X values from power-up are not modeled.
* LANES = 1 was not run.
* The scan chains are stitched at layout and are not in the RTL. In shift
  mode they would show the loop adder's and the partials' bits, so a scan
  dump of a chip with this change would differ. The claim is about the
  functional outputs.
* Only the loop adder is changed. The same change in every fp_add would
  reach ``res_data`` through the scan sums and is not covered here.
* The sign-off command's own proof gives up after about a minute, so its
  mutant report still lists this mutant as a survivor.
