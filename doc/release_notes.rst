===========================
Diaspore-SpMM release notes
===========================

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
ps of hold slack. Every figure is in ``runs/lane1.rst``.

What 3.0 changes for the chip
-----------------------------

* Outline. The die is 165.24 x 85.32 um (14,098 um2, 59% of 1.0's), a 2:1
  rectangle with the long edge south. The LEF and the pin-order file are
  the derivative's own views.
* Pins. The same 566 south pins in the streamer's order on M5, 0.28 um
  apart, and the same west pins on M4. fill_data[127:32] is not read, and
  the lane field and reserved bit of each result slot are constant 0.
* Power at the workload falls from 95.5 to 67.5 mW. The static IR drop is
  1.63% on VDD and 1.09% on VSS.
* Clocks and ports keep 1.0's budgets. The crossing paths have 40.5 ps of
  hold slack at FF beyond the 8 ps of uncertainty, so the 20 ps pin skew
  budget holds.
* The spare map is the derivative's own: 58 groups of the kinds of 1.2.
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
``runs/lane1.rst`` and ``runs/release.rst``.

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
the grade's period, so no register moved and no stage changed. The
layout closes by four changes of the flow: setup repair on failing paths
only, no SLVT before the clock trees (0.7% SLVT in all), the SRAM macros
clocked 30 ps before the registers instead of about 100 ps, and hold
between the two clocks repaired against the 20 ps of pin skew. Every fix and figure is in ``runs/grade_trial.rst``
and ``runs/grade.rst``.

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
  used. Fixes made in metal on 1.3 do not apply to 2.0.
* The scan chains are the grade's, so its test patterns are its own.

Sign-off verdict of 2.0
-----------------------

The configuration ``signoff/diaspore_spmm_1200.toml`` includes the locked
limits of the grade (``signoff/diaspore_spmm_1200.limits.toml``), names the
grade's RTL and bench (those of 1.3), synthesized netlist, final DEF and
GDS, and the grade's constraints by mode. Its verdict and figures are in
``runs/grade.rst`` and ``runs/release.rst``.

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
``eco/eco2``, applied on top of those of ``eco/eco1``, and ``make eco2``
runs the stage on the 1.2 layout, whose scripts are unchanged.

What 1.3 changes for the chip
-----------------------------

* CTRL reads 0x7 after a cfg reset, and irq drops for one cfg cycle after
  each W1C. Software that wrote CTRL at boot and cleared IRQ_STATUS bit by
  bit sees no other difference.
* Masks: M2 to M7 and V1 to V6 change (12 masks). M1, every front-end and
  implant layer, and M8, M9, V7 and V8 of the supply grid are those of 1.2.
  The list is ``masks.tsv`` among the views. M5 to M7 change because the
  rerouted old D nets had wiring there.
* Ports, pin shapes, pin order, outline and LEF are those of 1.0, byte for
  byte, and the Liberty models have 1.0's ports.
* The spare map marks the eight used spares. Every kind still has an
  unused spare within 25 um of every row site.
* Setup at SS and hold at FF are those of 1.2 (+42.0 ps and +3.809 ps).

Sign-off verdict of 1.3
-----------------------

The configuration ``signoff/diaspore_spmm_eco2.toml`` takes the same locked
limits, the patched RTL and testbench of 1.3 and the synthesized netlist of
that RTL, and freezes ports, pins, pin order, outline, base layers and the
clock trees of 1.2. Its goals are no cell added, moved, resized or removed,
and no more rerouted nets than the 21 whose connections differ between the
netlists of 1.2 and 1.3. The verdicts and figures are in ``runs/eco2.rst``
and ``runs/release.rst``.

Release 1.2
===========

Release 1.2 is release 1.1 with spare cells, so that a fix found later can
be made in the metal and via layers alone. The function, ports, pins, pin
order, outline and timing are those of 1.1, and every cell and every wire
of 1.1 stays where it was. The 60 groups of 16 LVT spares and four tie
cells each stand on a grid of about 20 um over the core, in the free sites
nearest their grid points, with every input tied low and every output
open. The integration notes describe where they are and how a metal-only
fix uses them.

The spares come from a scripted stage on the final database of 1.1
(``make spares``), and the 1.0 and 1.1 scripts are unchanged, so ``make``
still builds both. The tie nets are routed in a session of their own, in
which every net of 1.1 is held as special wiring, and only their wiring is
taken back into the layout.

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
removed, and no more rerouted nets than the 240 new tie nets. The verdicts
and figures are in ``runs/spares.rst`` and ``runs/release.rst``.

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
``eco/eco1``, and ``flow/eco1.tcl`` and ``flow/eco1_finish.tcl`` are the ECO
stage on that database.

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
rerouted. The verdicts and figures are in ``runs/eco1.rst`` and
``runs/release.rst``, and the README holds the table of both releases.

Views of 1.1
------------

``make eco1_views`` writes the same set of views as 1.0 into
``build/eco1/views``, from the ECO's final database, and ``make
eco1_read_views`` reads them back and holds them to 1.0's LEF, pin order and
Liberty ports.

Known weaknesses of 1.1
-----------------------

* Everything listed for 1.0 below still holds.
* The hold margins of the ECO's repair (10 ps at new ends, 45 ps at
  crossings, in the estimate) come from the gap seen between estimated and
  extracted wires in one trial, not from a derivation.
* The worst hold slack fell from 7.0 ps to 3.8 ps at FF, on an accumulator
  scan path whose capture buffer now also feeds the new row bank's clock gate.
* The bench judges irq exactly only while CTRL[1:0] is 0, and W1C with a
  partial strobe is not tested.

Release 1.0
===========

Release 1.0 is the first hand-off of ``diaspore_spmm`` to chip integration: a
flat ASAP7 hard block of 215.46 x 110.43 um that multiplies a COO sparse
matrix by a dense tile of 256 rows and two lanes, at 1.0 GHz, with 62,708
placed cells and seven SRAM macros. The release commit is the one that these
notes first appear in. Later work (ECOs, speed grades, derivatives) starts
from its checkout, which builds every result with ``make signoff``.

Contents of 1.0
---------------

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

Sign-off verdict of 1.0
-----------------------

SIGNOFF PASS with the release bars, from ``make signoff
SIGNOFF_ARGS=--release`` in a clean clone (``runs/release.rst``), with
every own check of the final layout passing. Setup slack is +41.9 ps at SS
and hold slack +7.0 ps at FF. The block draws 95.27 mW at the workload's
activity with 1.30% static drop on VDD and 1.15% on VSS. It sustains 1,000
chunks per 1,000 cycles with a row latency of at most 36 cycles. The README
holds the full table of targets and results. Nothing is pending.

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

Listed misses of 1.0
--------------------

None. No test fails and no check is waived.
