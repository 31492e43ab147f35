==========================
Testbench of release 1.3
==========================

Release 1.3 resets CTRL to 0x7 and holds irq low in the cfg cycle after every
write to IRQ_STATUS with wstrb[0] set. The testbench patch
``eco/eco2/tb.patch`` teaches the bench's cycle model both rules, makes the
first read after every cfg reset a read of CTRL, and adds directed tests for
the new rows of the interface's table of requests that meet. This record
shows that the new checks fail on the RTL of 1.1, that the two checks whose
behaviour 1.1 already had fail on a broken copy of the 1.3 RTL, and that the
function bars hold on the RTL of 1.3.

Runs against other RTL
======================

The bench was built with Verilator exactly as sign-off builds it, from
``build/eco2/src/tb`` with the 1.3 patches applied, and each of the twelve
runs of ``eco/eco2/design.json`` was started from the project root. Four
RTL sets were used:

* the RTL of 1.3 (``build/eco2/src/rtl``),
* the RTL of 1.1 (``build/eco1/src/rtl``),
* the 1.3 RTL with irq dropped on any write to IRQ_STATUS, wstrb[0] or not
  (``bad_strobe``),
* the 1.3 RTL with awready no longer held low in a cfg reset (``bad_awready``).

On 1.1 every run stops at its first read, where the power-up reset leaves
CTRL at 0. To see the directed checks behind it, the 1.1 RTL was also run with
a copy of the bench in which the model's irq and CTRL checks and the reset
value checks of CTRL were switched off. That copy was only used for this.

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - RTL
     - Runs failed
     - First message of the new check
   * - 1.3
     - none of 12
     -
   * - 1.1
     - 12 of 12
     - ``CTRL reads 00000000 in the first read after a cfg reset, expected 7``
       at cycle 16 of every run, then ``irq 1 with CTRL 011 and IRQ_STATUS
       011 in the cfg cycle before, which took a W1C`` (workload, cycle 3002)
   * - 1.1, model checks off
     - axi, reset_cfg
     - ``W1C at offset -1 of pass done, CTRL 2: irq first high in cycle 6098,
       expected -1``, ``W1C of 00000000 with strobes 1111, IRQ_STATUS 001 and
       CTRL 001: irq 1 and 1 in the two cfg cycles after it, 0 rises``,
       ``no irq to answer during the random case with cfg resets`` and ``W1C
       of 0 accepted first after a cfg reset, load done set 0 cycles after
       the reset ...: irq 0 in the cfg cycle after the W1C, 0 rises``
   * - bad_strobe
     - axi, reset_cfg
     - ``W1C of ffffffff with strobes 1110, IRQ_STATUS 001 and CTRL 001: irq
       0 and 1 in the two cfg cycles after it, 1 rises; expected 1, 1 and 0``
   * - bad_awready
     - reset_cfg, reset_both
     - ``W1C offered during a cfg reset: offered in 2 cfg cycles and ended
       with -2, expected 4 cycles and no response``, after the assertion
       ``cfg in reset but awready 1``

A write with wstrb[0] clear and a W1C offered during a cfg reset behave in
1.3 as in 1.1, so their checks pass on 1.1, and the two broken copies stand
in for it. The twelve runs also pass in the simulator on the RTL of 1.3, and
fail on that of 1.1 at the same first checks.

Function sign-off on 1.3
========================

The function group of the 1.3 configuration
(``signoff/diaspore_spmm_eco2.toml``, which names ``eco/eco2/design.json``)
was first run on its own with ``--only lock,design,bench,coverage,mutants``
and then in the whole sign-off run of 1.3 (``runs/eco2.rst``). Building the
bench takes most of the run, and the twelve runs simulate in 1.2 s
together. The first figures below are from the run on its own, and the
draws with ``--seed 2`` and ``--seed 3`` were taken with ``--only mutants``
on a patch that differed only in two comments.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - Seed 1
     - Seed 2
     - Seed 3
   * - Lines, branches
     - 100 %, 100 %
     -
     -
   * - Mutants caught, all modules
     - 30 of 30
     - 30 of 30
     - 29 of 30
   * - Mutants caught, control
     - 20 of 20
     - 20 of 20
     - 20 of 20

The bars are 26 of 30 and 14 of 20. The same mutant survives the seed 3 draw
on the 1.1 bench:

.. code-block:: text

   survivor 29 (all): fp_add.sv:175: bit 0 of a constant inverted in
   'exp_result < 10'sd1', in the logic of
   u_datapath.u_accum.g_lane[0].u_loop_add.result

It lets a loop-adder result with biased exponent 0 through unflushed, as
{sign, 8'h00, mantissa}. That value only goes to the loop adder's own input
and to the reduce adders, and fp_add takes every operand with exponent 0 as
a zero of its sign (``zero_a`` and ``zero_b``), which is what the flushed
value is. The proof of ``runs/loop_add_proof.rst`` shows that the
accumulator's outputs never tell the two apart, so no test can catch the
mutant. Sign-off's own proof does not settle it, so its report still counts
it as a survivor.

Not checked
===========

Gate-level simulation with this bench runs in the whole sign-off of 1.3,
not in the runs above. Only load done is steered to the first edges after a
cfg reset, because pass done reaches IRQ_STATUS through the same cfg-side
logic.
