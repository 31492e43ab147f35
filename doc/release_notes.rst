==========================
Diaspore-SpMM release 1.0
==========================

Release 1.0 is the first hand-off of ``diaspore_spmm`` to chip integration: a
flat ASAP7 hard block of 215.46 x 110.43 um that multiplies a COO sparse
matrix by a dense tile of 256 rows and two lanes, at 1.0 GHz, with 62,708
placed cells and seven SRAM macros. The release commit is the one that these
notes first appear in. Later work (ECOs, speed grades, derivatives) starts
from its checkout, which builds every result with ``make signoff``.

Contents
========

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Where
   * - RTL, frozen at f052f37
     - ``rtl/``, with LANES = 2 in ``rtl/diaspore_pkg.sv``
   * - Specification, interface and integration notes
     - ``doc/spec.rst``, ``doc/interface.rst``, ``doc/integration.rst``
   * - Testbench, reference model and vectors
     - ``tb/``, ``model/``, ``tests/``
   * - Constraints
     - ``constraints/func.sdc``, ``constraints/shift.sdc``
   * - Layout flow and pin order
     - ``flow/``, ``flow/pin_order.txt``
   * - Sign-off configuration and locked limits
     - ``signoff/``
   * - Run table and records
     - ``runs/``

Sign-off verdict
================

SIGNOFF PASS with the release bars, from ``make signoff
SIGNOFF_ARGS=--release`` in a clean clone (``runs/release.rst``), with
every own check of the final layout passing. Setup slack is +41.9 ps at SS
and hold slack +7.0 ps at FF. The block draws 95.27 mW at the workload's
activity with 1.30% static drop on VDD and 1.15% on VSS. It sustains 1,000
chunks per 1,000 cycles with a row latency of at most 36 cycles. The README
holds the full table of targets and results. Nothing is pending.

Views
=====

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

Known weaknesses
================

* SRAM timing and power rest on typical-only macro views and stated macro
  figures, so every path through a macro, the power and the IR drop are
  estimates.
* Equivalence with the checker's control rule on is undecided after three
  attempts (``tools/README.rst``). The check that passes keeps the rule off
  and scan_en low.
* The idle term is judged to the cycle only with res_ready high, and a fault
  that holds it during a load is caught at one COMMIT offset only.
* The IR figure is the block's own drop. The chip's drop to its pins adds to
  it.
* The placed cell count is 25% above the early estimate of about 50,000,
  because LANES = 2 was chosen from counted cells.

Listed misses
=============

None. No test fails and no check is waived.
