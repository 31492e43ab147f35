=========================
Diaspore-SpMM interface
=========================

The block has a streamer side and a control side. The streamer side on the
south edge carries the nonzero, fill and result buses on core_clk. The control
side on the west edge carries clocks, resets, an AXI4-Lite slave and irq on
cfg_clk, and the scan ports. Budgets are external delays against the clock of
the port, and edges are the side of the core that the pin sits on. What the
block computes from the streams is in the specification (spec.rst).


Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 14 6 6 10 6 12 46

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Budget
     - Description
   * - core_clk
     - in
     - 1
     -
     - west
     -
     - Core clock, 1.0 ns.
   * - cfg_clk
     - in
     - 1
     -
     - west
     -
     - Configuration clock, 2.0 ns, rising on every other core_clk rising edge.
   * - core_rst_n
     - in
     - 1
     - core_clk
     - west
     - 400 ps in
     - Core reset, active low, synchronous.
   * - cfg_rst_n
     - in
     - 1
     - cfg_clk
     - west
     - 1.0 ns in
     - Configuration reset, active low, synchronous.
   * - nz_data
     - in
     - 192
     - core_clk
     - south
     - 400 ps in
     - One chunk of four nonzeros.
   * - nz_valid
     - in
     - 1
     - core_clk
     - south
     - 400 ps in
     - nz_data holds a chunk.
   * - nz_ready
     - out
     - 1
     - core_clk
     - south
     - 450 ps out
     - The block can take a chunk. Driven from a register.
   * - fill_data
     - in
     - 128
     - core_clk
     - south
     - 400 ps in
     - One row of the x tile.
   * - fill_valid
     - in
     - 1
     - core_clk
     - south
     - 400 ps in
     - fill_data holds a row.
   * - fill_ready
     - out
     - 1
     - core_clk
     - south
     - 450 ps out
     - A tile load can take a row.
   * - res_data
     - out
     - 240
     - core_clk
     - south
     - 450 ps out
     - Four result slots.
   * - res_valid
     - out
     - 1
     - core_clk
     - south
     - 450 ps out
     - A result beat moves in this cycle.
   * - res_ready
     - in
     - 1
     - core_clk
     - south
     - 400 ps in
     - The streamer can take a beat in the next cycle.
   * - axi_awaddr
     - in
     - 12
     - cfg_clk
     - west
     - 1.0 ns in
     - Write address (byte address).
   * - axi_awvalid
     - in
     - 1
     - cfg_clk
     - west
     - 1.0 ns in
     - Write address valid.
   * - axi_awready
     - out
     - 1
     - cfg_clk
     - west
     - 1.0 ns out
     - Write address ready.
   * - axi_wdata
     - in
     - 32
     - cfg_clk
     - west
     - 1.0 ns in
     - Write data.
   * - axi_wstrb
     - in
     - 4
     - cfg_clk
     - west
     - 1.0 ns in
     - Write byte strobes.
   * - axi_wvalid
     - in
     - 1
     - cfg_clk
     - west
     - 1.0 ns in
     - Write data valid.
   * - axi_wready
     - out
     - 1
     - cfg_clk
     - west
     - 1.0 ns out
     - Write data ready.
   * - axi_bresp
     - out
     - 2
     - cfg_clk
     - west
     - 1.0 ns out
     - Write response.
   * - axi_bvalid
     - out
     - 1
     - cfg_clk
     - west
     - 1.0 ns out
     - Write response valid.
   * - axi_bready
     - in
     - 1
     - cfg_clk
     - west
     - 1.0 ns in
     - Write response ready.
   * - axi_araddr
     - in
     - 12
     - cfg_clk
     - west
     - 1.0 ns in
     - Read address (byte address).
   * - axi_arvalid
     - in
     - 1
     - cfg_clk
     - west
     - 1.0 ns in
     - Read address valid.
   * - axi_arready
     - out
     - 1
     - cfg_clk
     - west
     - 1.0 ns out
     - Read address ready.
   * - axi_rdata
     - out
     - 32
     - cfg_clk
     - west
     - 1.0 ns out
     - Read data.
   * - axi_rresp
     - out
     - 2
     - cfg_clk
     - west
     - 1.0 ns out
     - Read response.
   * - axi_rvalid
     - out
     - 1
     - cfg_clk
     - west
     - 1.0 ns out
     - Read data valid.
   * - axi_rready
     - in
     - 1
     - cfg_clk
     - west
     - 1.0 ns in
     - Read data ready.
   * - irq
     - out
     - 1
     - cfg_clk
     - west
     - 1.0 ns out
     - Interrupt, active high, driven from a register.
   * - scan_en
     - in
     - 1
     - both
     - west
     - 2.0 ns in (shift)
     - Shift enable and test enable of the clock gates. Low in func mode.
   * - scan_in
     - in
     - 16
     - both
     - west
     - 2.0 ns in (shift)
     - Chain inputs. Each chain belongs to one clock.
   * - scan_out
     - out
     - 16
     - both
     - west
     - 2.0 ns out (shift)
     - Chain outputs. The chains invert (SDFHx1 has only QN).

The streamer pins on the south edge are on M5 and the west pins on M4. Bit 0
of each bus is its westmost pin. The order of the pins along the south edge is
given in the floorplan section of the specification.


Field layouts
=============

Nonzero beat
------------

nz_data holds four slots. Slot i (i = 0 to 3) is at [48i+47:48i].

.. list-table::
   :header-rows: 1
   :widths: 20 22 58

   * - Field
     - Bits of slot i
     - Meaning
   * - value
     - [48i+31:48i]
     - FP32 value of the nonzero.
   * - column
     - [48i+39:48i+32]
     - Row of the x tile (0 to 255) that multiplies the value.
   * - increment
     - [48i+47:48i+40]
     - Row increment over the slot before. Not zero starts a new row.

For example, slot 3 has its value at [175:144], its column at [183:176] and its
increment at [191:184].

Fill beat
---------

Lane L of the x row is at fill_data[32L+31:32L]. Bits above 32 x LANES are not
read, so at LANES = 2 only [63:0] is used. The rows of one load arrive in order
0, 1, 2 and so on.

Result beat
-----------

res_data holds four slots. Slot i is at [60i+59:60i].

.. list-table::
   :header-rows: 1
   :widths: 20 22 58

   * - Field
     - Bits of slot i
     - Meaning
   * - sum
     - [60i+31:60i]
     - FP32 sum of the row in this lane.
   * - lane
     - [60i+33:60i+32]
     - Lane, 0 at LANES = 1, 0 or 1 at LANES = 2.
   * - row
     - [60i+57:60i+34]
     - Row number, 24 bits.
   * - valid
     - [60i+58]
     - The slot holds a result.
   * - reserved
     - [60i+59]
     - Driven low.

A beat fills its slots from slot 0 upward, in row order and then lane order.
Unused slots are all zero. res_data carries no meaning in a cycle with
res_valid low.

The order of results never depends on timing, but their grouping into beats
can at a pass boundary. When the next pass's first chunk issues directly behind
the last chunk of a pass, the old pass's last row and the rows that this chunk
closes leave in one beat. When a pass-end token closes the old row instead,
that row leaves in a beat of its own. A checker should therefore compare
results slot by slot, or use passes whose first chunk closes nothing beyond
slot 0, as the testbench's vectors do.


Handshakes
==========

Nonzero and fill
----------------

nz and fill follow the usual valid/ready rule. A beat moves on a rising
core_clk edge at which valid and ready are both high. The block does not need
valid to stay high until the beat moves.

nz_ready is a register. It is high in a cycle when, in the cycle before, the
core was out of reset and the FIFO level plus the beat in the input register
was at most 126. It falls only when the FIFO fills or the core is reset.

fill_ready is a register. It is high only during a tile load, from the cycle in
which the load can take its first row until the cycle in which it accepts row
LOAD_ROWS - 1. The load takes exactly LOAD_ROWS beats. With no load running,
fill_ready is low and no fill beat is accepted, however long fill_valid stays
high.

Result
------

The result port has a ready latency of one cycle. res_valid can be high in a
cycle only if res_ready was high in the cycle before, and every cycle with
res_valid high moves one beat, whatever res_ready is in that cycle.

For example, if res_ready falls in cycle 10, a beat can still leave in cycle 10,
because res_ready was high in cycle 9. From cycle 11 res_valid stays low until
the cycle after res_ready is high again. The block never waits for res_ready
within a beat, and no beat leaves twice.


AXI4-Lite
=========

The slave has a 12-bit byte address and 32-bit data and no protection signals.
Address bits [1:0] are ignored. Responses are OKAY (2'b00), SLVERR (2'b10) and
DECERR (2'b11).

Every AXI output comes from a register, because the 1.0 ns budgets on each side
leave no time for a path from an AXI input to an AXI output. This fixes the
timing:

* **Write.** In a cycle in which awvalid and wvalid are both high, bvalid is
  low and awready is low, the slave raises awready and wready together for the
  next cycle only. The write takes effect at the end of that cycle, and bvalid
  is high from the following cycle until a cycle with bready high.
* **Read.** In a cycle in which arvalid is high, rvalid is low and arready is
  low, the slave raises arready for the next cycle only. rdata is the
  register's value at the end of that cycle, and rvalid is high from the
  following cycle until a cycle with rready high.

The write and read channels are independent, so a write and a read can be
accepted in the same cycle. wstrb selects the bytes written in RW registers.
Bits above a field's width read as 0 and ignore writes. A write to a RO register
is ignored with OKAY. An address outside the map reads 0 with DECERR, and a
write to it is ignored with DECERR.


Registers
=========

.. list-table::
   :header-rows: 1
   :widths: 9 20 7 14 50

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x53504101
     - [31:8] 0x535041 ('SPA'), [7:0] LANES (0x53504102 at LANES = 2).
   * - 0x004
     - CTRL
     - RW
     - 0x7 (cfg)
     - [0] irq enable for load done, [1] irq enable for pass done,
       [2] irq enable for non-finite result (1.1). Resets to 0x7 from
       release 1.3.
   * - 0x008
     - STATUS
     - RO
     - 0
     - [0] descriptor pending, [1] loading, [2] pass open, [3] core in reset,
       [15:8] FIFO level.
   * - 0x00C
     - IRQ_STATUS
     - W1C
     - 0 (cfg)
     - [0] load done, [1] pass done, [2] non-finite result (1.1). Writing 1
       clears a bit, in a write with wstrb[0] set. Such a write also holds
       irq low for one cfg cycle, whatever its data (1.3).
   * - 0x010
     - PASS_CHUNKS
     - RW
     - 0 (cfg)
     - [23:0] staging, chunks in the pass.
   * - 0x014
     - START_ROW
     - RW
     - 0 (cfg)
     - [23:0] staging, the row before the pass's first nonzero.
   * - 0x018
     - LOAD_ROWS
     - RW
     - 0 (cfg)
     - [8:0] staging, rows to load first (0 for none, 1 to 256).
   * - 0x01C
     - COMMIT
     - WO
     - reads 0
     - Any write commits the three staging registers as one descriptor.
       Data and strobes are ignored.
   * - 0x020
     - CHUNKS_ACCEPTED
     - RO
     - 0 (core)
     - [31:0] nonzero beats accepted, wraps.
   * - 0x024
     - RESULTS_EMITTED
     - RO
     - 0 (core)
     - [31:0] result slots sent (valid slots of every beat), wraps.
   * - 0x028
     - RESULT_STALL_CYCLES
     - RO
     - 0 (core)
     - [31:0] cycles in which the stall's result term is set, wraps.
   * - 0x02C
     - LOAD_CYCLES
     - RO
     - 0 (core)
     - [31:0] cycles in which the stall's load term is set, wraps.
   * - 0x030
     - NONFINITE_ROW
     - RO
     - 0 (cfg)
     - [23:0] row of the first non-finite result since IRQ_STATUS[2] was
       last clear, [31] valid (1.1). Reads 0 while IRQ_STATUS[2] is 0.

Registers marked (cfg) are cleared by cfg_rst_n and those marked (core) by
core_rst_n. Addresses 0x034 to 0xFFC are outside the map. Release 1.0 has no
NONFINITE_ROW, and its map ends at 0x02C: there 0x030 reads 0 with DECERR,
CTRL[2] reads 0 and ignores writes, and IRQ_STATUS[2] is never set. Before
release 1.3, CTRL resets to 0, so no interrupt is enabled until software
writes CTRL.

STATUS bits
-----------

* **descriptor pending** is set from the cycle after a COMMIT takes effect.
  After a take in core cycle n it reads 0 from the first cfg_clk edge after
  edge n+1, which is edge n+2 or n+3. After a cfg reset it shows whether the
  core still holds a descriptor.
* **loading** is high from the cycle after the take of a descriptor with
  LOAD_ROWS above 0 through the cycle in which the last row is written.
* **pass open** is high from the cycle after the take of a descriptor with
  PASS_CHUNKS above 0 through the cycle in which its pass end issues.
  Back-to-back passes with merged pass ends keep it high.
* **core in reset** is core_rst_q as it stands at the cfg_clk edge.
* **FIFO level** is the number of chunks written to the FIFO and not yet
  captured at its head, 0 to 128, in every release.

Bits [1], [2] and [15:8] read 0 while the core is in reset.

Descriptors and interrupts
--------------------------

A COMMIT is answered OKAY and commits the staging registers as one descriptor,
unless one of these holds at the edge where the write takes effect, in which
case it is answered SLVERR and changes nothing:

* descriptor pending is 1,
* core in reset is 1,
* LOAD_ROWS is above 256.

A descriptor with PASS_CHUNKS = 0 loads the tile and opens no pass. A descriptor
with PASS_CHUNKS = 0 and LOAD_ROWS = 0 is taken and does nothing.

IRQ_STATUS load done is set when a load's last row is written. Pass done is set
when a pass's end (its token, or the next pass's first chunk that closes it)
leaves the result register. A load-only descriptor sets no pass done.

irq is a register on cfg_clk, cleared by the cfg reset. At each cfg_clk edge
out of reset it takes 1 when a bit of IRQ_STATUS is 1 with its enable in CTRL
set, as both stand before the edge, except at an edge that takes a write to
IRQ_STATUS with wstrb[0] set. There it takes 0, whatever the data. So irq is
high from the cfg cycle after an enabled bit is set, is low in the cfg cycle
after every such write, and from the cycle after that follows the bits again.
A write to IRQ_STATUS with wstrb[0] clear changes neither IRQ_STATUS nor irq.

The drop is there for the chip's interrupt collector, which takes a rising
edge of irq. Release 1.1 has no drop, and irq is simply high while an enabled
bit is set. There, a W1C that clears one bit while another enabled bit stays
set leaves irq high, and the collector sees no new edge for the bit that
remains. In release 1.3 every W1C gives one, so software can clear just the
bits it has handled. For example, with CTRL = 0x7 and load done and pass done
both set, software writes 0x1 to IRQ_STATUS, and its awready cycle ends at
cfg_clk edge E. IRQ_STATUS reads 0x2 from the cycle after E, irq is low in that
cycle and high again from the next cfg_clk edge.

Load done and pass done
-----------------------

Each of the two events is a pulse of one core cycle, which crosses to cfg_clk
as a toggle. The exact rules, in core cycles (n is the cycle of the pulse, and
the edge that ends it is edge n+1):

* **Pulse.** Load done is high in cycle n when the fill beat of the load's last
  row was accepted in cycle n-1, because the row is written one cycle after its
  acceptance. Pass done is high in cycle n when the last beat of the pass end
  is on the result port in cycle n.
* **Toggle.** A core register (one per event) flips at edge n+1. It never flips
  at two edges in a row: a pulse that comes in the cycle right after a flip
  waits for the next edge, and a count holds up to three waiting pulses. So
  the cfg side, which samples every other core edge, sees every flip. A core
  reset clears the toggle and the waiting pulses.
* **cfg side.** The cfg side keeps its own copy of each toggle, taken at every
  cfg_clk edge. At a cfg_clk edge at which the toggle differs from the copy,
  cfg_rst_q is 0 and core in reset is 0, the edge sets the IRQ_STATUS bit. The
  toggle is read over the timed 1.0 ns crossing, like the counters, and there
  is no synchronizer, because the clocks are phase aligned.

A toggle that flips at edge n+1 therefore sets its bit at the first cfg_clk
edge after edge n+1, which is edge n+2 or n+3. The bit reads 1 from the cfg
cycle after that edge, and irq follows one cfg cycle later when the bit is
enabled and that next edge takes no W1C. Which of n+2 and n+3 it is depends
only on the phase of cycle n against cfg_clk, so each event has exactly one
possible cycle. The testbench models the toggles and the copies cycle by cycle
and accepts that cycle only, for IRQ_STATUS and for irq alike.

For example, with cfg edges on the even core edges, the last fill row of a
load is accepted in cycle 20 and load done is high in cycle 21. The toggle
flips at edge 22 and IRQ_STATUS[0] is set at edge 24. A read whose arready
cycle ends at edge 26 returns it, and with CTRL[0] set irq is high from edge 26.
A pass end whose last beat is on the port in cycle 21 sets IRQ_STATUS[1] at
the same edge 24.

Non-finite results
------------------

Release 1.1 tells software that a pass produced an infinity or a NaN, and at
which row, without a read of the results. A slot is non-finite when its valid
bit is set and its sum has an all-ones exponent (sum[30:23] = 0xFF), which
covers both infinities and the canonical NaN. A beat is non-finite when at
least one of its slots is. Because the result port has a ready latency of one,
a beat leaves in every core cycle with res_valid high, and every such beat
counts, whatever res_ready is in that cycle. Each beat of a split chunk at
LANES = 2 counts on its own.

The event crosses to cfg_clk through two core registers, a pending bit and a
24-bit row, and one acknowledge toggle back. The exact rules, in core cycles
(n is the cycle in which a beat is on the port, and the edge that ends it is
edge n+1):

* **Row of a beat.** The row field of the lowest non-finite slot of the beat.
  At LANES = 2 the two lanes of a row share it, so a NaN in lane 1 only gives
  the same row as one in lane 0.
* **Pending.** At edge n+1, pending is cleared if core_rst_q or cfg_rst_q
  (which the core reads over the timed crossing) is high in cycle n. Otherwise it is set if beat n is
  non-finite, cleared if the acknowledge toggle changed in cycle n, and held
  if neither. A new event wins over the acknowledge.
* **Row register.** At edge n+1 it takes the row of beat n if beat n is
  non-finite and pending is 0 in cycle n or the acknowledge toggle changed in
  cycle n (and no reset is seen, as for pending). It is cleared by a core
  reset. So it always holds the newest event that the cfg side has not yet
  taken.
* **Acknowledge.** The core keeps a copy of the cfg side's acknowledge
  toggle, taken at every core edge. The toggle has changed in cycle n when
  the copy differs from the toggle in that cycle, which is the core cycle
  right after the cfg_clk edge that flipped it.
* **cfg side.** At a cfg_clk edge at which pending is 1, cfg_rst_q is 0 and
  core in reset is 0, the edge takes the event: IRQ_STATUS[2] is set, the
  acknowledge toggle flips and, if IRQ_STATUS[2] was 0 or is being cleared
  by a W1C at that same edge, NONFINITE_ROW takes the core's row register.
  Both pending and the row register are read as they stand at that edge,
  over the timed 1.0 ns crossing, like the counters.

A beat in cycle n is therefore taken at the first cfg_clk edge after edge
n+1, which is edge n+2 or n+3. IRQ_STATUS[2] reads 1 from the cfg cycle after
that edge, and irq follows one cfg cycle later when CTRL[2] is set and that
next edge takes no W1C. For
example, with cfg edges on the even core edges, a NaN beat at row 42 in core
cycle 9 sets pending at edge 10 and is taken at edge 12. The core sees the
toggle change in cycle 12 and clears pending at edge 13.

An event that is set in pending while an earlier one is still pending and no
acknowledge is seen in its cycle leaves the row register as it was. When the
cfg side has already taken an event, that is harmless, because IRQ_STATUS[2]
is already set and NONFINITE_ROW keeps the first row. During a burst of
non-finite beats (one in every core cycle, rows 100, 101, 102 and so on) the
row register is renewed in each cycle right after an acknowledge, so each cfg
edge takes a row that is at most two core cycles old, and a W1C in the middle
of the burst is followed by the row taken at its own edge, not by row 100.

NONFINITE_ROW reads {IRQ_STATUS[2], 7'b0, row}. It is 0 whenever
IRQ_STATUS[2] is 0, so both clear together.


When requests meet
==================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - COMMIT while the pending slot is full
     - SLVERR. The pending descriptor and the staging registers are unchanged.
   * - PASS_CHUNKS, START_ROW or LOAD_ROWS written while a pass runs
     - Only the staging register changes. The running pass and any pending
       descriptor are unaffected.
   * - A pass's first chunk arrives before its descriptor is committed
     - The chunk is accepted into the FIFO while there is room and waits at
       the head until the descriptor is committed. The previous pass, if any,
       ends with a token.
   * - Descriptor committed after the previous pass's last chunk has issued
     - The previous pass ends with a token. The new pass is not affected.
   * - AXI read of a counter or STATUS while it changes
     - The value as it stands at the cfg_clk edge that ends the arready cycle.
       A read sampled at cfg_clk edge S counts the results of beats on the
       port in cycles up to S-2, and the nonzero beats accepted and the cycles
       with the result or load term set in cycles up to S-3.
   * - Read and write of one address accepted in the same cycle
     - The read returns the value from before the write.
   * - W1C of an IRQ_STATUS bit at the edge at which its event sets it
     - The bit stays set, because the new event wins. irq is low in the next
       cfg cycle, like after any W1C, and high again from the cycle after when
       the bit is enabled, so the collector sees a new rising edge.
   * - W1C while the only enabled bit is set
     - irq is low for one cfg cycle. When the write leaves that bit set (data
       0, or only other bits), irq is high again from the next edge, which is
       a new rising edge, and when it clears the bit irq stays low. Bits that
       are set but not enabled make no difference.
   * - Write to IRQ_STATUS with wstrb[0] clear
     - IRQ_STATUS and irq do not change, and irq does not drop. OKAY.
   * - W1C presented during a cfg reset
     - Not accepted, because awready is low, and no response follows. irq is
       low from the second cycle of the reset and stays low, since the reset
       clears IRQ_STATUS.
   * - W1C accepted at the earliest cycle after a cfg reset, which is the
       second, since awready is low in the first
     - It acts as at any other time. A load done or pass done set at the edge
       that ends the first cycle is cleared by it if its data says so, and
       otherwise irq rises at the edge after the one-cycle drop. One set at
       the W1C's own edge stays set.
   * - W1C of IRQ_STATUS[2] at the cfg_clk edge that takes a non-finite event
     - The bit stays set, and NONFINITE_ROW takes the row of the event taken
       at that edge.
   * - Non-finite beats in consecutive core cycles
     - The bit is set once. NONFINITE_ROW keeps the row of the first event
       that was taken while the bit was clear. Later beats set nothing new.
   * - Non-finite beat in the last cycle before res_ready falls, or in the
       first beat of a split chunk
     - It counts like any other beat, since it leaves the result register.
   * - Read of IRQ_STATUS or NONFINITE_ROW at the edge at which it changes
     - The value from before that edge.
   * - Write to NONFINITE_ROW
     - Ignored, OKAY.
   * - Fill beats with no load running
     - fill_ready is low, so none is accepted.
   * - Fill beats beyond LOAD_ROWS
     - fill_ready is low after the last row, so none is accepted.
   * - Nonzero beats during a tile load
     - Accepted while the FIFO has room. They wait until the load is done.
   * - res_ready low during a tile load
     - Fill rows are still accepted and written, and the load finishes.
       Results wait. A cycle with both terms set counts in both
       RESULT_STALL_CYCLES and LOAD_CYCLES.
   * - Write to ID, STATUS, a counter or NONFINITE_ROW
     - Ignored, OKAY.


Resets
======

Each reset is active low, sampled on its own clock and registered at the pin.
The registered copy is high from the first edge that samples the pin low to the
first edge that samples it high, and that span is what this section calls the
reset. The first cycle after the reset starts at the edge that samples the pin
high. The pin must be low for at least four edges of its own clock, which is
4 ns for core_rst_n and 8 ns for cfg_rst_n. Shorter pulses are not supported.
The two resets can overlap in any way and be released in either order.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Reset
     - Own domain
     - Other domain
   * - core alone
     - The FIFO empties, chunks in flight and any open pass or load are
       dropped, and the pending descriptor is dropped. The counters clear at
       the end of the reset's first cycle, so a read sampled at that edge
       still returns the old count.
       nz_ready, fill_ready and res_valid are low from the first cycle of the
       reset. A beat that moved at the edge which first sampled the reset is
       dropped with the rest. The x copies keep their contents, but a load cut
       short leaves the tile incomplete.
     - STATUS shows core in reset, and descriptor pending reads 0, except at
       the first cfg_clk edge after a COMMIT that was answered OKAY, where it
       reads 1 although the reset drops that descriptor. Later COMMITs are
       answered SLVERR. A load done or pass done in flight is lost, and none
       is created. CTRL, the staging registers, IRQ_STATUS and NONFINITE_ROW
       keep their values. A non-finite event that is pending in the core and
       not yet taken is lost.
   * - cfg alone
     - IRQ_STATUS, NONFINITE_ROW and the staging registers clear, CTRL
       returns to 0x7 (0 before release 1.3), irq goes low, and every AXI
       ready and valid output is low. A transaction in progress is dropped
       without a response.
     - The core keeps streaming its pass and keeps its pending descriptor. A
       COMMIT that takes effect at the edge that first samples cfg_rst_n low
       may or may not be taken, and its response is lost. It is never taken
       twice. A load done or pass done in flight is lost. The core clears its
       non-finite pending bit in every cycle in which it sees cfg_rst_q high,
       so a non-finite beat from before or during the reset is never reported
       after it. The core's row register keeps its value.
   * - both
     - As each alone.
     - Nothing is left to cross. After both end the block is as after power-up.

No reset creates an event. A commit, load done or pass done is seen by the
other side at most once.

First access after a reset
--------------------------

After a core reset, nz_ready is high by the second cycle after the reset ends
and a beat offered from the first cycle is accepted normally. The stream must
start with a pass's first chunk, and software commits a new descriptor once
STATUS shows the core out of reset. A COMMIT that takes effect at a cfg_clk
edge where core in reset is 0 is taken normally.

After a cfg reset, an AXI request presented in the first cycle after the reset
is accepted in the next cycle, as at any other time. awready and arready are
low in the first cycle, so the second is the earliest in which a request can
be accepted. A read of CTRL then returns 0x7 (0 before release 1.3), and a read
of IRQ_STATUS or a staging register returns 0. With CTRL at 0x7, a load done,
pass done or non-finite event after the reset raises irq even if software has
not written CTRL.


One lane (releases 3.0 and 3.1)
===============================

Releases 3.0 and 3.1 are built with LANES = 1. Their ports, register map,
handshakes, resets and cycle timing are those above. Inside, each of the
four x copies is one fakeram7_256x32 macro of 256 rows of 32 bits, and a
chunk is four multiply-adds, one per slot. What a streamer or software sees differently
is listed here.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Item
     - At LANES = 1
   * - fill_data
     - Bits [31:0] carry the x row. Bits [127:32] are not read, and the
       streamer may drive them with anything.
   * - res_data
     - The lane field [60i+33:60i+32] is 0 in every slot, and the
       reserved bit [60i+59] is low, so res_data[32], [33], [59], [92],
       [93], [119], [152], [153], [179], [212], [213] and [239] are
       constant 0. A beat carries up to four rows, one result each.
   * - Beats per chunk
     - One at most. A chunk closes at most four results, so there are no
       split chunks and no split hold.
   * - ID
     - Reads 0x53504101.
   * - RESULT_STALL_CYCLES
     - Counts the cycles after res_ready was low, since the result term
       has no split hold.
   * - NONFINITE_ROW
     - The row of the beat's lowest non-finite slot, as at LANES = 2. Each
       chunk's results come in one beat.

Besides fill_data[127:32], the inputs axi_awaddr[1:0], axi_araddr[1:0],
axi_wdata[31:24] and axi_wstrb[3] are not read, as at LANES = 2, because
registers are word aligned and no writable field reaches byte 3.

Vectors written for one LANES do not suit a block built at the other. The
testbench reads ID at the start of every run and fails the run when its
LANES differs from that of the vectors.
