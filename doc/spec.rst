=================================
Diaspore-SpMM block specification
=================================

Diaspore-SpMM multiplies a sparse matrix A by a dense tile x. A arrives as COO
nonzeros sorted by row, four to a chunk, and x holds 256 rows of LANES columns.
Each nonzero is multiplied by the x row that its column selects, and a segmented
scan adds up the products of each matrix row. Every row and lane that closes
leaves the block as one result of row number, lane and FP32 sum. The block takes
one chunk per cycle at 1.0 GHz while its ports keep up, which is four
multiply-adds per cycle at one lane.

The block is hardened flat in ASAP7 as the level ``diaspore_spmm``. It has about
50,000 placed cells and seven SRAM macros, and it abuts its panel streamer on
the south edge. The chip holds 32 of these engines. Ports, field layouts and
registers are specified in the interface document (interface.rst).

LANES is 1 or 2. The plan was 1, and the first synthesis set it to 2 (see
`Lanes`_). Cycle counts below hold at both values. Where a count of results
or an area differs, the paragraph says which value it is for.


Data flow
=========

A chunk is one 192-bit beat with four slots. Each slot holds an FP32 value, an
8-bit column into the x tile and an 8-bit row increment. An increment other
than zero starts a new row. The streamer sends a row gap larger than 255 as extra
nonzeros of value zero, and each of them closes as a row of its own. A pad's
sum is zero when its column selects a finite x element in every lane.
Otherwise it is NaN and sets the non-finite flag like any result, so the
streamer gives pads such a column.

A beat is registered at the port and written into the nonzero FIFO, which is
three 128x64 macros side by side, 128 chunks deep. The FIFO absorbs the
streamer's bursts. The issue stage looks at the chunk at the FIFO head, works
out its row-change flags and row numbers, and sends its four columns to the x
copies. Each slot reads its own copy of the tile, so four single-port macros
deliver four x rows in one cycle. Four multipliers per lane form the products,
the scan forms the segment sums of the chunk, and the accumulator closes rows,
including rows carried in from earlier chunks. The result register packs the
rows that one chunk closes into one beat.

The pipeline below counts unstalled core_clk cycles from the edge that accepts
the beat. The x read ends in the x data capture register (stage ``xd``), which
is the boundary between the control side and the datapath.

.. list-table::
   :header-rows: 1
   :widths: 18 8 60

   * - Stage
     - Cycles
     - Work
   * - Input register
     - 1
     - Register the beat at the port.
   * - FIFO
     - 3
     - Write the three macros, read the head, capture the read data.
   * - Issue
     - 0
     - Flags, row numbers and columns, combinational into the x address and
       control registers.
   * - x read
     - 2
     - Each slot reads its copy at its column. The data is captured in ``xd``.
   * - Multiply
     - 4
     - Four FP32 multipliers per lane.
   * - Scan
     - 8
     - Two levels of four-stage FP32 adders, four adders per lane.
   * - Carry wait
     - 4
     - The carried row's last contribution leaves the loop adder.
   * - Reduce
     - 8
     - Add the four partial sums of the carried row, two levels.
   * - Close
     - 4
     - Add the closing segment.
   * - Result register
     - 1
     - Pack the beat at the port.
   * - Total
     - 35
     -

We give every FP32 adder four stages. The loop adder of the carried row keeps
four interleaved partial sums, and a partial is used again at the earliest four
cycles after its last add started, so the loop never waits.

Latency
-------

A chunk's beat leaves 35 cycles after the chunk was accepted. A row closes when
the flag of the next row arrives. When a row's last nonzero is in slot 3, the
flag is in the next chunk, which the streamer sends one cycle later, so the row
leaves 36 cycles after the beat with its last nonzero. The limit is 40 cycles,
which leaves a margin of 4.

The nonzero format cannot mark the end of a row. When the input has a gap after
a row's last nonzero, the row waits for the next beat and leaves 35 cycles
after the beat that carries its closing flag. The last row of a pass is closed
by the pass end that issues directly behind the pass's last chunk (see
`Passes and descriptors`_), so it also leaves within 36 cycles. Stalled cycles
add to all of these figures.

Throughput
----------

The issue stage sends one chunk per cycle while the FIFO has one. A pass end
costs no issue slot when the next pass follows at once, because it rides on the
next pass's first chunk, and a separate pass-end token only goes in a cycle in
which no chunk could issue. At LANES = 1 a chunk closes at most four results,
which fit in one beat, so the result port keeps up whenever res_ready is high.
The workload run of the testbench measures the rate (1,000 chunks per 1,000
cycles is the target).


Arithmetic
==========

The results are bit-exact. The reference model in ``model/`` implements this
section and the testbench compares every result beat with it.

Number format
-------------

* IEEE binary32, rounded to nearest even after every multiply and every add.
  There is no fused operation.
* A subnormal input (a value or an x element) is taken as a zero of the same
  sign.
* A result is first rounded to 24 bits with an unbounded exponent. If its
  magnitude is then below 2^-126, it is flushed to a zero of the same sign.
  For example, an exact result of 2^-126 x (1 - 2^-25) rounds up to 2^-126 and
  is kept, while 2^-127 is flushed.
* Overflow after rounding gives an infinity of the result's sign.
* Every NaN result is 0x7FC00000. This covers NaN inputs, infinity times zero
  and infinity minus infinity.
* The sign of a product is the XOR of the operand signs, zero and infinite
  products included. An exact zero sum is +0 (x + (-x) and (+0) + (-0)),
  except that (-0) + (-0) is -0.

Flags and rows
--------------

The product of slot i is ``p_i = value_i * x[column_i][lane]``. The flag of
slot i, f(i), is set when the slot's row increment is not zero, and also on the
first nonzero of a pass. The row of slot i is the row of the slot before plus
its increment, modulo 2^24. The row before the first nonzero of a pass is the
pass's START_ROW. The first nonzero of a pass normally carries increment 0, so
it falls in row START_ROW.

Scan
----

Each lane has a segmented Sklansky scan over p0 to p3:

.. code-block:: text

   level 1:  s1 = p0 (+) p1       t3 = p2 (+) p3
   level 2:  s2 = s1 (+) p2       s3 = s1 (+) t3
             s0 = p0

Here ``a (+) b`` is b when a flag lies in any slot that b covers, and a + b
otherwise. Operand p1 covers slot 1, p2 slot 2, p3 slot 3 and t3 slots 2 and 3.
A flag at slot 0 never takes part. Then s_i is the sum of the segment that ends
at slot i. A chunk without flags gives ``s3 = (p0 + p1) + (p2 + p3)``, and with
flags at slots 1 and 3 it gives ``s2 = p1 + p2`` and ``s3 = p3``.

Closing rows
------------

A row that starts and ends inside one chunk is closed by the flag at slot i
that follows it, and its result is s_(i-1). The row of slot 3 is always still
open at the end of the chunk. It becomes the carried row, and its tail s3 is
its contribution 0.

The carried row keeps four partial sums a[0] to a[3], all starting at +0.
Contribution j goes to partial a[j mod 4] as a real add,
``a[j mod 4] = a[j mod 4] + contribution``, so a first contribution of -0
leaves +0. Each later chunk without any flag adds its s3 as the next
contribution. When a chunk's first flag is at slot f, the carried row closes
with

.. code-block:: text

   ((a0 + a1) + (a2 + a3)) + s_(f-1)     for f = 1, 2, 3
   ((a0 + a1) + (a2 + a3))               for f = 0

Partials that the row never wrote are +0. The carried row's number is the row
of slot 3 of the chunk issued before. Because j counts the row's own chunks,
gaps and stalls in the input never change a result.

The order matters, and we keep the model to it. A row carried over four chunks
with contributions 2^24, 1, 1 and -2^24 and closed at f = 0 of the fifth gives
(2^24 + 1) + (1 - 2^24) = 2^24 + (-16777215) = 1, not the exact sum 2.
The first add rounds to even.

Results of a chunk
------------------

The flags of a chunk are taken in slot order:

* The first flag, when a row is carried in, closes the carried row as above.
* Any other flag at slot i >= 1 closes the row of slot i-1 with s_(i-1).
* A flag at slot 0 with no row carried in (the first chunk after reset or
  after a pass-end token) closes nothing.

The results of one chunk are packed from result slot 0 upward in slot order,
then lane order, so the rows of a pass leave in ascending order. At LANES = 1 a
chunk closes at most four results, which is one beat. A chunk that closes
nothing makes no beat. At LANES = 2 a chunk can close eight results, and only a
chunk with more than four takes a second beat.

For example, take START_ROW = 100 and a pass whose first chunk has increments
0, 0, 2, 0. Its rows are 100, 100, 102 and 102, and its flags are set at slots
0 and 2. The flag at slot 2 closes row 100 with s1 = p0 + p1. Row 101 has no
nonzeros and gets no result. Row 102 is carried with contribution p2 + p3.


Passes and descriptors
======================

A pass is a run of chunks that share one START_ROW. Software describes each
pass with a descriptor of three values: PASS_CHUNKS (24 bits), START_ROW (24
bits) and LOAD_ROWS (0 for no load, or 1 to 256). It writes three staging
registers and commits them with one write to COMMIT. The committed descriptor
waits in a one-entry pending slot on the core side, and a second commit is
refused while that slot is full. Staging writes never touch the running pass.

The issue stage takes the pending descriptor when no pass is open, and the slot
is then free again. If LOAD_ROWS is not zero the tile load runs first, and the
pass's chunks issue after it. A descriptor with PASS_CHUNKS = 0 only loads the
tile and opens no pass. The issue stage counts the chunks it issues against
PASS_CHUNKS. The first chunk of a pass stays at the FIFO head until its
descriptor is committed, so the stream may run ahead of software. With
LOAD_ROWS = 0 and the pass's first chunk at the FIFO head, that chunk issues in
the cycle of the take.

The pass ends right behind its last chunk, in one of two ways.

* **Merged.** In the first unstalled cycle after the last chunk issues, the
  next pass's first chunk is at the FIFO head and its descriptor is pending
  with PASS_CHUNKS above 0 and LOAD_ROWS = 0. The issue stage takes the
  descriptor and issues that chunk at once, marked as a pass end. Its forced
  slot-0 flag closes the old pass's last row.
* **Token.** Otherwise a pass-end token issues in that cycle. The token is a
  chunk with no products (values +0) and a flag at slot 0 only, and it closes
  the open row. After a token no row is open.

After either, the row counter restarts at the new descriptor's START_ROW. An
issue-stage bit records whether a row is open, and a chunk carries it down the
pipeline as ``carry_open``. A token or first chunk with no row open closes
nothing. Every pass leaves one row open at its end, so in practice this guards
the first chunk after reset and after a token.

A descriptor with both PASS_CHUNKS and LOAD_ROWS zero is taken like any other
and does nothing.


Tile load and the stall
=======================

The tile load writes LOAD_ROWS rows into all four x copies, starting at row 0.
It waits until the last pass end has passed the x read, that is until no valid
chunk is presented to the x macros. Then fill_ready rises, and each accepted
fill beat writes its row into the four copies one cycle after acceptance. Issue
stays blocked until the last row is written. Chunks of the next pass are
accepted into the FIFO during the load and wait there.

The stall is one registered signal, copied near its loads as equal registers.
Its next value is the OR of three terms:

* **Result term.** res_ready is low, or, at LANES = 2, a chunk with more than
  four results is about to reach the result register. That split hold is
  decided one stage before the result register, which then holds the first
  beat while a second-beat register holds the rest.
* **Load term.** A fill beat is accepted in this cycle, so the stall is high
  in the cycle in which that row is written. The x copies' single port is busy
  with the write in that cycle.
* **Idle term.** The input register, the FIFO and the chunk captured at its
  head hold no beat, nothing has issued for more than 40 unstalled cycles, and
  no pass end, load or pending descriptor is waiting. It only saves clock power
  on an empty pipeline. It clears as soon as a beat is in the input register,
  so the first chunk after an idle period is not delayed.

In a stalled cycle, every pipeline register from the FIFO read side to the
result register holds. Every macro on the compute side keeps its enable and
reads again at its last unstalled address (the FIFO at the read pointer before
it advanced, each x copy at a held copy of its column), so its read data is
valid again in the first cycle after the stall. A FIFO entry is freed only once
its word has been captured in an unstalled cycle. The open-row accumulator
holds, and res_valid is low, except that in a split-hold cycle the chunk's
first beat leaves when res_ready was high in the cycle before (the top
registers res_ready for this), and the result register then takes the second
beat, which leaves in the next unstalled cycle. While res_ready was low in the
cycle before, the split hold is set again in the next cycle. A split chunk thus
costs one extra cycle with res_ready high, and every beat leaves exactly once.
The input register, the FIFO write port and the fill writes are not held,
because they have their own flow control.

The idle term is exact to the cycle, because it can hold a descriptor. The
issue stage counts unstalled cycles since its last issue (a chunk or a pass-end
token). The count restarts after each issue and stops at 41. A core reset sets
the count to 0. With the cycle after the issue as the first, the term can first
be set in the 42nd unstalled cycle, and it stays set until one of its
conditions goes away. The stall is high in the cycle after each cycle with the
term set. A descriptor is taken in the first cycle in which it is pending, no
pass is open or ending, no load is running and the stall is low. A descriptor
that becomes pending in the 43rd quiet cycle or later is therefore taken one
cycle later than one that becomes pending earlier. With LOAD_ROWS above 0,
fill_ready then rises one cycle later too, and this is the only place where the
term shows at the ports. A load holds the term off up to and including the
cycle in which its last row is written. After a quiet period of 41 cycles or
more, a descriptor that becomes pending in the first cycle after that is taken
at once, and one that becomes pending a cycle later is taken one cycle late.

A COMMIT write flips the commit toggle at the cfg_clk edge that accepts it.
The descriptor is pending from the next core_clk edge. When nothing holds it,
it is taken in that cycle and fill_ready rises at the third core_clk edge after
the accepting cfg_clk edge, or at the fourth behind an idle stall.

Because the load term is set only in write cycles, the pipeline drains in
every cycle without a fill write. A streamer that holds back fill data until
the previous pass's last results arrive therefore gets them, and a gap in the
fill stream costs no stalled cycles. A load of N rows stalls the pipeline for
exactly N cycles, at most 256.


Flow control
============

nz_ready is a register, so a beat can still arrive in the cycle in which it
falls. It therefore falls while the FIFO still has room for that beat, and the
interface document gives the exact rule. While the FIFO is empty and chunks are
still in flight, the issue stage sends bubbles and the pipeline keeps moving.

fill_ready is high only during a tile load, until the load's last row has been
accepted.

The result port has a ready latency of one cycle, because the stall is
registered and the datapath has no skid buffer. res_ready low in one cycle
raises the stall in the next, which holds the result register and keeps
res_valid low. The exact rule is in the interface document.


Memories
========

.. list-table::
   :header-rows: 1
   :widths: 14 22 14 8 42

   * - Memory
     - Macro
     - Size (um)
     - Count
     - Use
   * - Nonzero FIFO
     - fakeregfile_128x64 (1R1W)
     - 8.36 x 33.6
     - 3
     - 128 chunks of 192 bits. Read and write clocks are both core_clk,
       ungated.
   * - x copies
     - fakeram_256x64 (single port)
     - 16.72 x 42.0
     - 4
     - One copy per slot, clocked by core_clk. At LANES = 1 they would be
       fakeram7_256x32 (8.36 x 42.0 um).

Each macro sits behind a wrapper, ``fifo_ram`` for the FIFO and ``x_ram`` for
the x copies. The kit's own models do not match the macros' ports, so the
project writes the behavioural models in ``sim/``. They give X on the read data
after a cycle without a read and do not OR colliding writes. A read of the
address that the 1R1W macro writes in the same cycle returns the old data. The
single-port macro writes when ce and we are high and reads when ce is high and
we is low.

The macros have typical-corner timing models only (0.7 V, 25 C), which give
218 ps from clock to read data and 50 ps setup and hold on every input. All SRAM timing
in this document and in the timing reports is therefore an estimate.


Clocks
======

core_clk runs at 1.0 ns. cfg_clk runs at 2.0 ns and rises on every other
core_clk rising edge, phase aligned (cfg_clk edges at 0, 2 and 4 ns, core_clk
edges at 0, 1 and 2 ns). The two clocks come from one source in the chip and
enter on their own pins. They are synchronous and related, so there are no
synchronizers. Every path between the domains is a timed single-cycle path of
1.0 ns, from a core_clk edge to the next cfg_clk edge or from a cfg_clk edge to
the next core_clk edge. The two trees are balanced at the crossing registers.

Events cross as toggles. A commit on the cfg side flips a toggle register, and
the core side compares it with its own copy, so it sees each commit once. Load
done and pass done cross the other way in the same manner. Levels that software
only reads (the counters, descriptor pending, FIFO level, loading, pass open and
core in reset) are read directly over the timed path, as they stand at the
cfg_clk edge.


Resets
======

core_rst_n and cfg_rst_n are active low and released synchronously by the chip.
Each is registered at its pin on its own clock (``core_rst_q <= ~core_rst_n``,
and likewise for cfg), because ASAP7 has no scan flop with an asynchronous
reset. Only control state is reset: valid bits, pointers, counters, state
machines and handshake registers. Data registers and the macros are not reset,
and the x copies keep their contents.

A core reset alone empties the FIFO, clears every pipeline valid bit, closes
any pass or load and drops the pending descriptor. It clears the stall and the
counters. A load cut short leaves a partly written tile, which software loads
again. On the cfg side STATUS shows the core in reset, the pending flag clears
and COMMIT is refused. Toggles from the core are resynchronised without an
event, so a load done or pass done in flight is lost.

A cfg reset alone clears the registers, the AXI state and IRQ_STATUS, and irq
goes low. From release 1.3, CTRL instead resets to 0x7, with every interrupt
enabled. The core keeps streaming its current pass and keeps any pending
descriptor. The core side copies the cfg toggles without an event, so a commit
that is on its way at the reset may be lost. The pending flag that software
reads still shows a descriptor held by the core.

Each side treats the other side's registered reset as a signal to resynchronise
its toggle copies. The minimum length of each reset is four cycles of its own
clock (4 ns for core_rst_n, 8 ns for cfg_rst_n). Four core cycles span two
cfg_clk edges, and at the second one the core's toggles already hold their
reset values, so the cfg side resynchronises to settled values. Four cfg cycles
span eight core edges, which is ample the other way. The ready outputs and
res_valid of a domain are forced low while its registered reset is active
(for example ``nz_ready = nz_ready_q & ~core_rst_q``), so no port accepts a
transfer while the logic behind it is in reset. The interface document lists
what each reset shows at the ports and registers.


Modes and clock gating
======================

There are two modes. In func mode scan_en is low and both clocks run at speed.
In shift mode both clocks run at 5.0 ns (200 MHz) and scan_en is high.

Every multi-bit register bank with a load enable (pipeline stages, data
registers, configuration registers and counters) sits on a gated clock from a
``clock_gate`` wrapper around ICGx1_ASAP7_75t_R, and has no enable mux. One
gate serves a bank of a unit for one stall copy. Single-bit control state may
use next-state logic instead. The gate's test enable is scan_en, so every gated
bank is clocked during shift. The FP32 adders and multipliers take the gated
clock of their parent and have no enable.

Scan uses 16 chains of about equal length, and each chain holds flops of one
clock only. The RTL ties scan_out low and leaves scan_in unread. After the
floorplan a script swaps the flops to SDFHx1, which has only a QN output, so the
chains invert. The chains are stitched by location after the first global
placement, and their lengths come from that run.


Floorplan
=========

Core size
---------

The plan estimated 7,700 to 8,500 um2 of standard cells (about 50,000 cells,
of which 8,000 to 10,000 are flip-flops as SDFHx1). The first synthesis at
LANES = 2 gave 8,177 um2 and 13,581 flops. The macros take 3,652 um2 (three
FIFO macros of 281 um2 and four x copies of 702 um2). At a starting
utilization of 54%, counting the macros, the core needs 8,177 + 3,652 =
11,829 um2 / 0.54 = 21,905 um2, and as a 2:1 rectangle with the long edge
south that is 209.5 x 104.8 um (209.5 x 104.8 = 21,956 um2 after snapping to
rows and sites). The routed layout reports a core of 210.06 x 105.03 um inside
a die of 215.46 x 110.43 um, which leaves 2.7 um on each side for the pins.
Taps, the clock trees, scan and repair then bring the utilization to 61%.

Macros and channels
-------------------

We put the macros in one row, flush against the north edge, so the south half
stays free for the wide buses and their registers. The three FIFO macros sit
above the nonzero pins and the four x copies above the fill pins. Each macro
has its pins on one long side, and that side faces a channel at least 10 um
wide for the address logic and the hold buffers that the 50 ps hold time needs.
Each macro has its pins on one long side, so the macros stand in
back-to-back pairs whose pin sides face 12 um channels. The row is
3 x 8.36 + 4 x 16.72 + 3 x 12 = 128 um wide against a core of 210 um. The x
copies are 42 um tall, which leaves about 63 um below them for the datapath.
Pairs stand 108 nm apart, not abutted, because the obstructions inside two
abutted macros break the wide-metal spacing rule.

Data flows west to east along the south half, from the nonzero pins to the
result pins. The AXI registers and the control sit at the west edge. The column
indices and the stall both start near the FIFO at the north-west, which keeps
their one-cycle paths to the x copies short.

Pins and layers
---------------

All streamer pins are on the south edge on M5, in the streamer's order from west
to east with each bus bit-ascending:

.. code-block:: text

   nz_data[0..191] nz_valid nz_ready fill_data[0..127] fill_valid fill_ready
   res_data[0..239] res_valid res_ready

That is 192 + 1 + 1 + 128 + 1 + 1 + 240 + 1 + 1 = 566 pins. A 210 um edge has
4,375 M5 tracks at the 48 nm pitch. The pins would fill 27.2 um at one per
track, so they are spread evenly over the whole edge, about 0.37 um (seven to
eight tracks) apart, and lie below the units they feed. The project writes this order once
as the pin-order file, and the pin placement reads it.

Clocks, resets, AXI4-Lite, irq and scan use the west edge on M4, 144 pins on
about 2,000 M4 tracks. The north and east edges have no pins. Signals route on
M1 to M7. The power grid has M1 and M2 rails, straps whose size the IR analysis
sets, and M8 and M9 straps that carry the block's supply pins.


Budgets and margins
===================

.. list-table::
   :header-rows: 1
   :widths: 20 38 42

   * - Item
     - Figure
     - Derivation or source
   * - Latency
     - 36 cycles worst case, limit 40
     - 35 stage cycles, plus 1 when the closing flag is in the next chunk.
       Measured by the workload run (row_latency_max).
   * - Tile load
     - LOAD_ROWS stalled cycles, at most 256
     - The load term is set only in write cycles. Measured by the workload
       run (load_stall_max).
   * - Throughput
     - one chunk per cycle
     - Merged pass ends take no issue slot. Measured by the workload run.
   * - Streamer inputs
     - 570 ps inside the block
     - 1,000 ps minus 400 ps external and 30 ps uncertainty, for the pin to its
       register. Input registers are placed next to their pins.
   * - Streamer outputs
     - 520 ps inside the block
     - 1,000 ps minus 450 ps external and 30 ps uncertainty, for clock to Q of
       the port register and the wire to the pin.
   * - res_ready to stall
     - 570 ps
     - res_ready enters at the east end of the south edge and must reach every
       stall copy across the block, so this input path is watched first.
   * - AXI4-Lite
     - 970 ps in, 970 ps out
     - 2,000 ps minus 1,000 ps external and 30 ps. An input-to-output path
       would have no time left, so every AXI output comes from a register.
   * - Domain crossings
     - 1,000 ps
     - Single-cycle paths between phase-aligned clocks.
   * - Clock skew
     - 80 ps within core_clk
     - Measured on the final layout by the project's skew script.
   * - Vt mix
     - SLVT at most 32% of cells
     - At 62,708 placed cells that is 20,066 SLVT cells. LVT is unrestricted.
       Measured by the project's Vt mix script.
   * - IR drop
     - 3% per rail
     - 21 mV on VDD and on VSS at the typical corner's 0.7 V, at the workload
       run's activity. Each 128x64 macro counts 2 mW. The specification
       gives 2 mW for a 256x32 macro, so each 256x64 x copy counts 4 mW as
       two of them (22 mW for the seven macros). Cell power comes from the
       workload run (runs/ir_drop.rst).
   * - Area
     - 54% starting utilization
     - See `Core size`_. Fixed by the first synthesis.

Figures that will come from later runs are the cell and flip-flop counts, the
core size, the cell power and IR drop, the skew, the Vt mix and every timing
slack. Until those runs exist, the core size above is an estimate, and SRAM
timing stays an estimate even after them.


Lanes
=====

LANES is a parameter of the RTL package, set by the define ``DIASPORE_LANES``
(default 2). The first synthesis and placement ran at both values with the
same scripts. LANES = 1 gave 31,568 cells after synthesis and 32,435 placed,
and LANES = 2 gave 56,273 and 57,956 (run record lanes_trial.rst in runs/).
LANES takes the value whose placed count is nearest 50,000, which is 2.

At LANES = 2 the x copies become fakeram_256x64, the fill port uses bits 0 to
63, a chunk can close eight results and the result term gains the split hold.
The port widths do not change. The macro area grows to 3,652 um2 and the cell
area to 8,177 um2, which sizes the core at 54% to 209.5 x 104.8 um.


RTL freeze
==========

The RTL is frozen with LANES = 2. Synthesis gives 56,914 cells and the routed
layout holds 62,708. The outline is fixed at a die of 215.46 x 110.43 um
(23,793 um2) and a core of 210.06 x 105.03 um, sized for 54% utilization from
the synthesized cell area and the macros. After the freeze an RTL change needs
a reason from a report, a review or a failing test.


ECO 1: non-finite result flag (release 1.1)
===========================================

Release 1.1 lets the solver's firmware learn that a pass produced an
infinity or a NaN, and at which row, without reading the results back. What
software sees (IRQ_STATUS[2], CTRL[2], NONFINITE_ROW and the exact cycles) is
in the interface document, section "Non-finite results". The change is made
as an ECO on the routed 1.0 database, so the released RTL, testbench and
layout scripts stay as they are. The RTL and testbench changes are the
patches ``eco/eco1/rtl.patch`` and ``eco/eco1/tb.patch``, which ``make
eco1_src`` applies to copies under ``build/eco1/src``.

Structure
---------

The result unit judges the slots that the result register is about to
take. A slot is non-finite when its valid bit is set and its exponent is all
ones. A 4-bit mask and the row of the lowest flagged slot are registered
beside the result register, on its gated clock, so the flops that drive
res_data get no new load and no reroute. At LANES = 2 this follows each beat
of a split chunk, because the mask and row of the second beat come from the
second-beat register in the cycle in which hold_q loads it.

The rows of a first beat arrive late, from the row adders behind the
accumulator (about 50 ps of setup slack at SS in 1.0). We therefore judge
the first beat and the second-beat register separately and let hold_q pick
between the two results last. Choosing the row after the hold_q mux instead
left the row register 290 ps short at SS in the first ECO trial.

On the core side, ``nonfinite_event`` holds a pending bit and a 24-bit row
register. Every cycle with res_valid high and a non-zero mask sets pending,
and the row register takes the beat's row while pending is clear or being
cleared by the acknowledge. The row register is a bank behind its own clock
gate. The cfg side reads pending and the row over the timed 1.0 ns crossing,
like the counters, and answers with an acknowledge toggle, which the core
compares with a copy taken at every core edge. NONFINITE_ROW is a bank behind
a clock gate too, loaded only when the event is taken while IRQ_STATUS[2] is
clear or being cleared.

A core reset clears pending and the core's row register. A cfg reset clears
IRQ_STATUS, CTRL and NONFINITE_ROW and the acknowledge toggle, and the core
clears pending in every cycle in which it sees cfg_rst_q high. So no event
from before a reset is reported after it.

The patch adds 81 flops (54 on core_clk, 27 on cfg_clk) and two clock gates.
Synthesis of the patched RTL gives 56,300 cells.

The ECO on the routed database
------------------------------

``flow/eco_cones.py`` compares the final netlist of 1.0 with the synthesized
patched RTL. Each register's next-state function is simulated on 65,536
random patterns of the register outputs and inputs, and the registers whose
function changed must match the list in ``eco/eco1/changed_registers.txt``
(read data, read and write responses, irq). The fan-in cones of the new and
changed registers are copied, except where a net of the cone has the same
function as a net of the 1.0 layout. Such a net is taken from the layout
only once a SAT proof (z3) shows the two equal, because random patterns can
pair nets that differ only on one read address. The first trial without the
proof reused a write-decode net of the wrong address for pending.

``flow/eco1.tcl`` then edits the filled 1.0 database. It removes the fill,
copies the cones, connects the changed registers, and removes every gate
left driving nothing. The new cells are placed at the mean of the pins they
connect to and legalized with every start cell locked. New flops become
SDFHx1 of their own Vt. Each joins a leaf net of its clock's tree, at most
three to a leaf, and the 28 flops beside the result register get a leaf
buffer of their own on the same net as the result register's leaves. Each
new clock gate is fed from the last-level tree net of its port at which its
bank is clocked closest to the median of the release's flops. The new core
flops are shared over the 15 core_clk chains (three or four each), each
stitched ahead of the nearest flop of its chain, and the cfg flops go into
the cfg_clk chain. Timing repair then works on the new cells alone, with
every start cell marked dont_touch and locked. Hold is padded with buffers
to 10 ps at every new end and to 45 ps at every crossing between the clocks
(the 20 ps pin skew budget of the integration notes, plus the 20 ps by which
the estimated wires of the new banks were seen to be pessimistic). Only the
nets whose pins changed lose their wires, and the router routes them again.
``flow/eco1_finish.tcl`` fills, extracts and writes the final files into
``build/eco1/final``.

The stage also writes the frozen table of the sign-off configuration, with
every removed gate and new clock sink by name, and sign-off checks that the
committed copy ``signoff/diaspore_spmm_eco1_frozen.toml`` equals it.


Spare cells (release 1.2)
=========================

Release 1.2 adds spare cells to the final database of 1.1, so that a fix
found after the base layers are made can be built in the metal and via
layers alone. Nothing else changes: the function, the ports, pins, pin
order and outline, the place and size of every cell of 1.1, the wiring of
every net of 1.1 and the clock trees stay. Where the spares are and how a
metal-only fix uses them is in the integration notes, section "Spare
cells".

Groups and grid
---------------

A group holds 16 LVT spares of drive x1 or x2: two INVx2, one BUFx2, two
NAND2x1, two NOR2x1, one AND2x2, one OR2x2, one XOR2x1, one AOI22x1, one
OAI22x1, one AO22x1, two SDFHx1 and one ICGx1. Every input, the flops'
CLK, D, SI and SE and the clock gate's CLK, ENA and SE included, sits on
one of four tie nets, each driven by a TIELOx1 of the group, and every
output is open. So a spare draws leakage only and is no clock sink.

``flow/spare_plan.py`` derives the grid from the rows of the 1.1 layout. A
lattice of 11 x 6 points (19.1 x 17.5 um) covers the core. A point off the
rows moves to the nearest row site, and one that lands within 10 um of a
point already taken is dropped, which leaves 60 points. The rows already
leave out the macros and their halos, so groups stand in the strip west of
the FIFO macros, in the macro channels, under the macro row and east of the
x copies. Each cell takes the free site nearest its grid point, with every
cell of 1.1 where it was, as long as its own M2 and V1 shapes keep the M2
spacing from the wiring of 1.1 and it is not next to a contact of a routed
net. A group that does not fit within 5 um moves its point by 2 um steps.
The ties stand among the spares that they feed.

The stage
---------

``flow/spares.tcl`` removes the fill and places the spares and ties as
planned. No placer runs, so no cell of 1.1 moves. The tie nets are routed
by ``flow/spares_route.tcl`` in a session read from the placed DEF, in
which every net of 1.1 becomes special wiring, a fixed obstruction to the
router. They route on M2 and M3, below the clock trunks, and a tie wire
that runs within four tracks of a clock wire on its own layer leaves its
place to a keep-out in the next round. A spare whose pins the router
cannot reach, or that lies under a router marker of its own, moves to
another site, and the other spares stay. ``flow/splice_def.py`` then copies
the tie wiring into the placed DEF, so every net entry of 1.1 stays as it
was. ``flow/spares_finish.tcl`` fills, extracts and writes the final files,
the frozen table of the sign-off configuration, and the spare cells of the
map, and ``flow/spare_map.tcl`` adds each group's nearest ungated leaf net
of each clock, with its arrival at SS and at FF, each corner in a session
of its own.

The spare flops stay out of the scan chains. The floorplan and scan check
and the scan flush read the spare map: an unchained flop passes only as a
spare with CLK, D, SI and SE on tie nets and its output open, or as a flop
that an ECO lists as unscanned with its reason.


ECO 2: interrupt re-arm and enables at reset (release 1.3)
==========================================================

Release 1.3 changes two things in the interrupt logic of 1.1. Everything
else, the non-finite flag included, works as in 1.1.

* **CTRL resets to 0x7.** A cfg reset sets all three interrupt enables, so
  boot software that never writes CTRL still gets load done, pass done and
  non-finite interrupts. Writes to CTRL work as before.
* **irq re-arms on a write to IRQ_STATUS.** The chip's interrupt collector
  takes a rising edge of irq. Under the level rule of 1.1, a W1C that clears
  one bit while another enabled bit stays set leaves irq high, and the
  collector sees nothing for the bit that remains. In 1.3 irq is low in the
  cfg cycle after every accepted write to IRQ_STATUS with wstrb[0] set,
  whatever its data, and follows the rule of 1.1 again from the cycle after
  that. A write with wstrb[0] clear changes neither IRQ_STATUS nor irq.

The interface document gives the exact rule, the timing of each event from
the core to irq, the reset values and the cases where a W1C meets an event or
a reset. In the RTL the irq register takes ``|(IRQ_STATUS & CTRL)`` and not
the W1C strobe of its edge, and the cfg reset still clears it. The three CTRL
flops keep their clock gate, which the reset already opens, and take 1
instead of 0. No port, register address or field changes. The RTL and
testbench changes are the patches ``eco/eco2/rtl.patch`` and
``eco/eco2/tb.patch``, which ``make eco2_src`` applies after those of ECO 1
to copies under ``build/eco2/src``.

Testbench
---------

The bench's cycle model of the interrupt logic follows the new rule: it
holds irq low in the cfg cycle after each write to IRQ_STATUS with wstrb[0]
set and resets CTRL to 0x7, and it judges irq in every cfg cycle of every
run and every read of CTRL. After every cfg reset, power-up included, the
first accepted read must be of CTRL and must return 0x7. Directed tests
cover the new rows of the interface's table of requests that meet:

* a W1C of pass done swept across the edge that sets it, with pass done
  enabled alone and with load done also set and enabled (axi run),
* W1Cs with data 0, with data for other bits and with wstrb[0] clear while
  load done is the only enabled bit that is set, with pass done set and
  disabled in the later steps (axi run),
* a W1C offered only during a cfg reset of minimum length (four cfg cycles),
  alone in the reset_cfg run and with a core reset in the reset_both run,
* a W1C held through a cfg reset of minimum length and accepted in the second
  cycle after it, with load done set at the last edge of the reset, the first
  edge after it, the W1C's edge and the edge after that, from both core
  phases (reset_cfg run).

In the reset_cfg run the random case keeps streaming after its cfg resets
with CTRL at its reset value, and a handler answers each rise of irq with a
W1C of random bits and strobes. The reset_both run streams after both resets
without writing CTRL.


The 1.2 GHz grade (release 2.0)
===============================

Release 2.0 is the function of 1.3 at 1.2 GHz, for the high-bandwidth parts
of the solver. It is laid out anew from the RTL of 1.3 in the outline and
pins of 1.0, so that it drops into the same slot of the engine array. It is
cycle for cycle identical to 1.3 at every port, so the interface document
holds for it as it stands, with its cycle counts: a latency of 35 and 36
cycles, 256 stalled cycles for a full tile load, and the interrupt and done
timing.

Clocks
------

core_clk runs at 0.833 ns and cfg_clk at 1.666 ns, still phase aligned and
2:1, with cfg_clk edges at 0, 1.666 and 3.332 ns and core_clk edges at 0,
0.833 and 1.666 ns. Every crossing is a single-cycle path of 0.833 ns. Scan
shift stays at 5 ns on both clocks. Uncertainty (30 ps setup, 8 ps hold),
the 5% OCV derates, the corners, the skew limit of 80 ps, IR drop of 3% and
the SLVT cap of 32% are those of 1.0. The grade has its own constraints
(``constraints/grade/func.sdc`` and ``shift.sdc``), limits
(``signoff/diaspore_spmm_1200.limits.toml``) and configuration
(``signoff/diaspore_spmm_1200.toml``). The macros' power is that of the
specification scaled with the clock, 2.4 mW for each 128x64 macro and each
256x32 half of an x copy.

Port budgets
------------

The external delays belong to the streamer and the AXI master, and do not
scale with the clock. Sign-off counts the budgets from the mean clock
arrival at the registers, as at 1.0 GHz:

.. list-table::
   :header-rows: 1

   * - Interface
     - External delay
     - Left inside the block
   * - Streamer inputs (nz_*, fill_*, res_ready, core_rst_n)
     - 400 ps
     - 833 - 400 - 30 = 403 ps after the pin
   * - Streamer outputs (nz_ready, fill_ready, res_*)
     - 450 ps
     - 833 - 450 - 30 = 353 ps before the pin
   * - AXI4-Lite inputs and cfg_rst_n
     - 1,000 ps
     - 1,666 - 1,000 - 30 = 636 ps
   * - AXI4-Lite outputs and irq
     - 1,000 ps
     - 636 ps
   * - Scan ports in func mode
     - 400 ps
     - 403 ps (about half a core cycle, which the tester does not use)

The AXI delays stay at 1.0 ns, as the interface document gives them. At
1.0 GHz the worst port paths were the fill input (312 ps), res_ready into
the stall copies (310 ps), nz_ready out (301 ps) and the result data out
(297 ps), so the port registers stay at their pins and near the mean
arrival. The AXI paths of 1.0 (512 ps in, 444 ps out) fit in 636 ps.

Area
----

The die (215.46 x 110.43 um) and core (210.06 x 105.03 um) of 1.0 are
numbers in the grade's floorplan script, not sized from its synthesis. The
macros leave 18,411 um2 of the core free. The grade's floorplan target is
the trial's synthesized area: 8,410.8 um2 of cells and 3,651.6 um2 of
macros over 22,062.6 um2, which is 54.7%, held to one point as at 1.0. The
placed standard cells, taps, hold buffers and spares included, must stay
under 11,900 um2, 65% of the free core, above which legalization starts to
cost timing.

What differs inside
-------------------

The RTL is that of 1.3. The trial (``runs/grade_trial.rst``) took it
through synthesis and placement at 0.833 ns and found no class of paths
that misses, because synthesis at the shorter period builds the
arithmetic stages faster (2.2% more cell area and twice the LVT cells).
Every stage keeps its cycles, and no register moved.

The layout differs from 1.0 in four ways, each for a class of paths:

* Setup repair changes the cells of failing paths only, and after global
  routing keeps 15 ps in hand. Repairing all cells together had put 17% of
  the cells on SLVT for a few failing ends.
* Placement and the port buffers use no SLVT, so that only those repairs
  bring it in. The grade has 0.7% SLVT.
* The SRAM macros hang on a branch of the core_clk tree with delay buffers
  ahead of its trunk, so that they are clocked 30 ps before the registers'
  mean arrival, not about 100 ps before it. The address and enable paths
  from the stall copies into the x copies need that time, and the paths
  out of the macros keep over 400 ps. The 30 ps lead keeps the macros'
  50 ps input hold covered by the launching registers.
* Hold between the two clocks is repaired against 28 ps of uncertainty,
  the 8 ps of the constraints and the 20 ps of pin skew that the
  integration notes allow between the clock pins.

The spares follow the rule of 1.2 (60 groups of the same 16 kinds and four
ties, each group within 5 um of its grid point, every row site within
25 um of each kind, flops tied off and out of the chains). They are placed
on free sites of the legal placement before the clock trees, with the
planner of 1.2, and routed with the design. Their map, with the leaf nets
and arrivals of the grade, is one of its views.

Verification
------------

The released bench of 1.3 runs on the grade's RTL as it is, the workload
run included. ``make grade_ports`` compares every output port of the
grade's RTL with that of 1.3 in every core_clk cycle of the bench's twelve
runs, and fails on a copy with one register stage added before the result
register (``make grade_ports_bad``). Coverage and mutants run on the
grade's RTL in its sign-off. A mutant that survives there gets a test in an
extra bench of the grade or a proof, never a change to the locked bench.


The one-lane derivative (release 3.0)
=====================================

Release 3.0 is the RTL of 1.3 elaborated with ``DIASPORE_LANES`` set to 1.
No source file changes. The package sets LANES = 1, the generate blocks
that test LANES pick the one-lane macro and drop the split hold, and every
port keeps its width. The pipeline and every cycle count of this
specification hold as they stand, so a row still leaves 35 or 36
cycles after its beat and a full tile load still stalls for 256 cycles.

Function at LANES = 1
---------------------

Each slot reads one 32-bit x value, so a chunk is four multiply-adds. The
four multipliers and the scan of lane 0 are the whole datapath, and the
accumulator keeps one set of four partial sums. A chunk closes at most four
rows, which is at most four results, so every chunk that closes something
leaves in exactly one beat. The split hold is tied off, the result term of
the stall is res_ready alone, and RESULT_STALL_CYCLES counts only the
cycles after res_ready was low.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - LANES = 2 (releases 1.0 to 2.0)
     - LANES = 1 (release 3.0)
   * - x copy macro, four copies
     - fakeram_256x64, 16.72 x 42.0 um
     - fakeram7_256x32, 8.36 x 42.0 um
   * - Fill data read
     - fill_data[63:0]
     - fill_data[31:0]
   * - Multiply-adds per chunk
     - 8
     - 4
   * - Results per chunk
     - up to 8, in two beats when more than four
     - up to 4, always one beat
   * - Lane field of a result slot
     - 0 in slots 0 and 2, 1 in a valid slot 1 or 3
     - 0 in every slot
   * - ID register
     - 0x53504102
     - 0x53504101

For example, a chunk with a flag in every slot behind a carried row closes
four rows. At LANES = 2 that is eight results, and the chunk takes a
second beat and one stalled cycle. At LANES = 1 it is four results in one
beat with no stall.

Outline and floorplan
---------------------

The derivative has an outline of its own, sized from its trial synthesis at
1.0 ns: 4,679.8 um2 of cells and 2,247.2 um2 of macros at 54% give a 2:1
core of 296 rows, 159.84 x 79.92 um (54.2%), and the 2.7 um margin of 1.0
makes a die of 165.24 x 85.32 um (14,098 um2, under the goal of
14,800 um2). These numbers are fixed in ``flow/lane1/settings.tcl``, and
the floorplan check holds the layout to them, so that no later synthesis
moves the LEF or the pin order that the chip's engine array is built to.

The south edge carries the 566 streamer pins in the order of 1.0 on M5, at
a pitch of 0.282 um, and the west edge the control, clock, reset, scan and
interrupt pins on M4. The seven macros stand along the north edge in the
orientation of 1.0: the FIFO words centred over the nonzero pins, the x
copies over the fill pins, back to back in pairs with 12 um channels in
front of their pin edges, and a 12 um channel between the two groups. The
row ends at 106 um, so the east third of the core, next to the result
pins, holds the accumulator and the result register. The x macros stand
42 um tall in a core of 79.92 um, which leaves a band of 38 um below them
for the datapath.

The clocks, port budgets, uncertainty, OCV, skew, IR and SLVT limits are
those of 1.0, and the macro power is 2 mW for each macro. The flow is that
of 2.0: spares placed before the clock trees, setup repair on failing
paths only, the macro clocks led 30 ps before the registers' mean,
crossing hold repaired against the 20 ps pin skew, and no SLVT before the
trees. Spare groups follow the rule of 1.2 on the smaller core.

Constant outputs and unread inputs
----------------------------------

The one-lane build leaves some port bits without a function. Sign-off
lists each of them in ``signoff/diaspore_spmm_lane1.toml`` with the reason
below.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Bits
     - Reason
   * - res_data[32], [33], [92], [93], [152], [153], [212], [213] (constant 0)
     - Every result is in lane 0, so both bits of the lane field of each
       slot are driven low.
   * - res_data[59], [119], [179], [239] (constant 0)
     - The reserved bit of each slot is driven low, as at LANES = 2.
   * - fill_data[127:32] (not read)
     - The fill port keeps its 128 bits at every LANES, and one lane takes
       only bits 31 to 0.
   * - axi_awaddr[1:0], axi_araddr[1:0] (not read)
     - Registers are word aligned, as at LANES = 2.
   * - axi_wdata[31:24], axi_wstrb[3] (not read)
     - No writable register field reaches byte 3, as at LANES = 2.

Verification
------------

The released bench of 1.3 cannot run at one lane as it is. Several of its
checks require split chunks, which LANES = 1 never makes, and it reads every
case from ``tests/cases``, where the LANES = 2 vectors live. The patch
``lane1/tb.patch`` applies after the two ECO patches and changes exactly two
things. The split checks, and the check that non-finite beats were seen as
first and second beats of split chunks, run only when the loaded case plans
split chunks, which every LANES = 2 case that reaches them does. The
plusarg ``+case_root`` names the folder that holds the case folders, by
default ``tests/cases``, and every case is read under it, including those
that the bench loads by name. The one-lane vectors are written by ``python3
model/gen_cases.py --lanes 1`` into ``tests/cases/lane1``, and
``lane1/design.json`` passes ``+case_root=tests/cases/lane1`` in each run.
In the nonfinite and interrupts cases an x row that is non-finite in lane 1
alone has that value in lane 0 at one lane, so that every probe, burst and
event of those cases still closes a non-finite row. The one-lane flags case
also ends with carried rows whose only nonzero term has a biased exponent
with one bit set or clear, in each partial and in the closing segment, for
the zero and infinity tests of the accumulator's adders. The released
LANES = 2 cases stay as they were.

At LANES = 2 with the default root the patched bench prints the same lines
and drives the same port values as the bench of 1.3 in all twelve runs
(``make lane1_bench_match``). The run record is ``runs/lane1.rst``.


Power recovery (release 4.0)
============================

Release 4.0 is the function of 1.3 at 1.0 GHz with less power at the
sustained workload, laid out anew from RTL in the outline, pins and LEF of
1.0, so that it drops into the slot of 1.0. It is cycle for cycle identical
to 1.3 at every port, so the interface document holds as it stands. Two
things change inside, both in a patch on the RTL of 1.3
(``lowpower/rtl.patch``): the nonzero FIFO keeps its oldest entries in
registers, and every macro clock pin has a clock gate.

Where the power went
--------------------

In 1.3 every macro clock is core_clk, ungated, and the SRAM views charge
each clock edge whether the macro is accessed or not. During the
sustained stream every chunk is written into the three FIFO macros and
read back two cycles later, although the FIFO then holds only two chunks.
The three FIFO macros alone took 16.6 mW of the 95.47 mW that 1.3 draws
at the workload (sign-off power check, TT).

FIFO register head
------------------

The FIFO keeps its capacity of 128 chunks, its pointers, its level and
its ready rule. What changes is where an entry is stored. The oldest
FIFO_HEAD entries, the head that the read and capture stages present to
the issue stage, are registers, and the three macros take only the
overflow.

* An entry in the input register is written into the next head register
  when fewer than FIFO_HEAD entries are waiting and none waits in the
  macros. Otherwise it is written into the macros at its pointer, as in
  1.3.
* While entries wait in the macros, the oldest of them is read as soon as
  the head has room, and lands in its head register one cycle later.
  The head registers are filled and emptied in turn, so the entries stay
  in order without ever moving.
* The read stage of 1.3 becomes a select: the capture register takes the
  head register of the read pointer. An entry never moves while a stall
  holds it, and it is freed when the capture register takes it.

A refill is decided from the registered read pointer, so it is read one
cycle after the capture that made room and reaches the head a cycle
later. The read pointer needs FIFO_HEAD - 1 captures to reach that entry,
which is why FIFO_HEAD must be at least 3. An elaboration check stops any
smaller value.

FIFO_HEAD is 3. The level of 1.3's FIFO in the workload window (312 to
2,814 ns of the workload run) is 2 in 2,499 of its 2,502 cycles and never
more, because every chunk spends one cycle in the macro read and one in
the capture stage. One entry more keeps every chunk of the sustained stream
out of the macros, so their clocks stay stopped there. A backlog builds
only where the issue stage stops taking chunks, such as during a stall or
a tile load, and once the ports keep up again it never shrinks, so with a
smaller head every later chunk of that stream would pass through the
macros.

For example, with five entries waiting at pointers 10 to 14, entries 10
to 12 are in the three head registers and 13 and 14 wait in the macros.
When the capture register takes entry 10, entry 13 is read from the
macros in the next cycle and written into the register that entry 10 left
in the cycle after, while the read pointer is still at 11 or 12.

Macro clock gates
-----------------

Each macro clock pin has a ``clock_gate`` in its wrapper, with scan_en as
its test enable. ``fifo_ram`` gates its write clock with the write enable
and its read clock with the read enable, and ``x_ram`` gates the x copy's
clock with its enable. A macro is therefore clocked only in a cycle with
an access.

The x copies are no longer read again while a stall holds the read stage.
A stalled copy gets no clock edge, so its read data stays the word of the
held column, which is what the re-read of 1.3 gave. The behavioural models
need no change for this: a cycle with no edge keeps the read data, and a
clocked cycle without a read still gives X (``make
lowpower_macro_models``, which fails on a copy of the wrappers with the
gates held open). A tile load writes only while the read stage is empty,
as before, so no write lands under a held word.

Verification
------------

The bench of 1.3 runs on 4.0 unchanged and passes all twelve runs (``make
lowpower_bench``). Every output port equals 1.3's in every cycle of the
twelve runs (``make lowpower_ports``, 159,214 cycles), and the comparison
fails on a copy of 4.0's RTL with one register stage added (``make
lowpower_ports_bad``).

Area recovery (release 5.0)
===========================

Release 5.0 is the RTL of 4.0 at 1.0 GHz in a die of at most 21,400 um2,
at least 10% under the 23,793 um2 of 1.0. The function, ports, registers,
clocks, port budgets and power goal are those of 4.0, so the sections
above hold as they stand. Only the outline and the pin positions change.

Outline
-------

The floorplan check holds the core to 2:1 within 2%, and the south and
west pins need the 2.7 um margin of 1.0 (ten rows). A die of exactly
21,400 um2 at 2:1 less that margin would give a core of aspect 2.056, so
the core is sized first and the margin added around it. The largest 2:1
core under the goal has 368 rows of 0.27 um:

* core 198.72 x 99.36 um (19,744.8 um2), 3,680 sites of 0.054 um a row,
* die 204.12 x 104.76 um (21,383.6 um2), 16.4 um2 under the goal.

A 369th row gives 21,495 um2. In this core the synthesized cells and
macros of 4.0 fill 61.5% (8,481.7 + 3,651.6 um2), against 55.0% in 1.0's.

Pins
----

The 566 south pins keep 1.0's order on M5 and are spread over the core's
width, at 0.351 um (0.371 um in 1.0, 0.282 um in 3.0). The west pins keep
their order on M4 over the core's height.

Macros
------

The seven macros keep the row of 4.0 along the north edge, in the same
order and orientation, with their groups centred over the south pins that
they serve. The channels in front of the pin edges are 10.09 um wide,
against 12 um in 4.0, and the halos stay at 2 um. One micron on all three
channels takes about 118 um2 of the free area that placement sees, and in
4.0's layout the wires leaving the pins used about half of a channel's
vertical tracks at its mouth.


STATUS in a core reset (releases 5.1 and 3.1)
=============================================

Releases 5.1 and 3.1 are the RTL of 5.0 and 3.0 with one change in the
register block. STATUS takes descriptor pending, loading, pass open and
the FIFO level from the core, whose registers clear at the edge that ends
the first cycle of a core reset. A read sampled at that edge, which is the
first cfg_clk edge with core in reset when the reset begins in the core
cycle before it, would see them unchanged. The register block therefore
masks the four with core in reset where it forms STATUS. It does not mask
its own COMMIT flight bit, so a COMMIT answered OKAY at the reset's first
edge still reads as pending one edge later, as the interface document
says. Releases 1.0 to 5.0 are not mended.

Floorplan, macros, pins and power grid are those of 5.0 and 3.0, and both
are laid out again from synthesis. In 3.1 each FIFO macro, with a read
and a write clock pin, hangs on the macro clock branch behind a BUFx6f
instead of a BUFx4, so that the FIFO is clocked level with the x copies
and the branch stays at least 15 ps ahead of the registers.
