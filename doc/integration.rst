=================
Integration notes
=================

Each of the 32 engines is a flat hard block, ``diaspore_spmm``, of 215.46 x
110.43 um that abuts its own panel streamer with the block's south edge. The
streamer drives the nonzero and fill buses and takes the results. Software
reaches the block over AXI4-Lite on the west edge. The ports and registers are
specified in the interface document (interface.rst), and what follows is what
the chip needs to get right around them. Figures come from the sign-off run
and the view reads of the commit that the README names.

Release 1.3, release 2.0 (the 1.2 GHz grade) and release 3.0 (the
one-lane derivative for a smaller solver chip) have their own sections
below, and so have 4.0, 5.0 and the mended releases 5.1 and 3.1. The sections before them describe release 1.2, which is release
1.1 with spare cells for later metal-only fixes. Release 1.1 added the non-finite result flag
(IRQ_STATUS[2], CTRL[2] and NONFINITE_ROW) to 1.0 by an ECO on the routed
1.0 database. Pins, outline, LEF and pin order are those of 1.0 in every
release, so a chip floorplan made for 1.0 takes 1.1 and 1.2 as they are.
The function, the ports and the timing of 1.2 are those of 1.1, and where a
figure differs between the releases, each is given. Release 1.0 lacks the
flag: its map ends at 0x02C and IRQ_STATUS[2] never sets.


Clocks
======

core_clk runs at 1.0 GHz and cfg_clk at 500 MHz. Both must come from one
source, with each cfg_clk rising edge on a core_clk rising edge (cfg_clk edges
at 0, 2 and 4 ns, core_clk edges at 0, 1 and 2 ns). The block has no
synchronizers. Every path between the two domains is timed as a 1.0 ns path,
from a core_clk edge to the next cfg_clk edge or back, and the commit, load done
and pass done events cross as toggles on those paths. The chip must therefore
deliver the two clocks phase aligned at the block's pins.

The block's constraints define both clocks in phase at their pins, with 30 ps
of setup and 8 ps of hold uncertainty. On the final layout the crossing paths
have this much slack beyond that uncertainty (``make crossing_slack``, one
corner loaded per session, extracted parasitics of the flow):

.. list-table::
   :header-rows: 1

   * - Crossing
     - Setup slack, SS
     - Hold slack, FF
   * - core_clk to cfg_clk, 1.0
     - 271 ps
     - 21 ps
   * - cfg_clk to core_clk, 1.0
     - 261 ps
     - 32 ps
   * - core_clk to cfg_clk, 1.1
     - 213 ps
     - 26.5 ps
   * - cfg_clk to core_clk, 1.1
     - 253 ps
     - 41 ps

A cfg_clk pin that is late against core_clk eats into the first hold slack, and
an early one into the second. We ask for the two pins to be within 20 ps of
each other at every corner, which leaves the block's setup margins untouched.
``make crossing_slack`` fails when a crossing path has less slack than that
budget at either corner, and ``make eco1_final_checks`` does the same on the
1.1 layout. The margin is thin at FF (21.2 ps against 20 ps in 1.0 and 26.5
ps in 1.1), so the chip should not spend more of it. The ECO padded every
crossing, the new ones of the non-finite event among them, with hold
buffers to keep this budget.
Inside the block the two trees are balanced at the crossing registers: the mean
clock arrival at the registers is 253 ps for core_clk and 268 ps for cfg_clk at
SS, and 153 ps and 156 ps at FF.


Resets
======

core_rst_n and cfg_rst_n are active low and must be released synchronously to
their own clock. Each must be held low for at least four cycles of its own
clock (4 ns for core_rst_n and 8 ns for cfg_rst_n). They can be asserted alone
or together and released in any order. Each is registered at its pin, so the
logic behind it sees the reset one cycle later.

While the core is in reset, the AXI side stays up. STATUS shows the core in
reset, the pending flag reads 0 and COMMIT answers SLVERR. A core reset drops
the stream, the pending descriptor and any load in progress, and clears the
counters. The streamer must restart with the first chunk of a pass afterwards,
and software must commit a new descriptor and load the tile again if a load was
cut short. A load done or pass done event in flight at the reset is lost.

While the cfg side is in reset, the core keeps streaming its current pass and
keeps any pending descriptor. A cfg reset clears the registers, the AXI state,
IRQ_STATUS and irq. A commit that is in flight at the reset may be lost. No
port accepts a transfer while the logic behind it is in reset.


Result port
===========

The result port is not a plain valid/ready port. It has a ready latency of one
cycle, because the block's stall is registered and the datapath has no skid
buffer. res_valid is high only in a cycle after one with res_ready high, and
every cycle with res_valid high moves a beat whether or not res_ready is still
high. The streamer must therefore register res_ready and be able to take a beat
in every cycle that follows a cycle in which it drove res_ready high. A
streamer that treats the port as ordinary valid/ready will lose beats when it
lowers res_ready.

In this example res_ready falls in cycle 3 and rises in cycle 6. The beat B2
still leaves in cycle 3, because res_ready was high in cycle 2. res_valid stays
low in cycles 4 to 6 and B3 leaves in cycle 7.

.. code-block:: text

   cycle       0    1    2    3    4    5    6    7    8
   res_ready   1    1    1    0    0    0    1    1    1
   res_valid   1    1    1    1    0    0    0    1    1
   res_data    B0   B1   --   B2   --   --   --   B3   B4

A chunk that closes no row makes no beat, so gaps in res_valid are normal even
when the stream is full (cycle 2 above). Row gaps above 255 are sent as extra
nonzeros of value zero, and each of them comes back as a result that the
streamer can drop. A pad's sum is zero when its column selects a finite x
element in every lane. Otherwise it is NaN and sets the non-finite flag like
any result, so the streamer gives pads such a column.


Latency
=======

With the streamer keeping up (a beat every cycle) and res_ready high, a row's
result leaves at most 36 cycles after the beat that carries its last nonzero.
The limit is 40. The 36th cycle is reached when the last nonzero sits in slot 3,
because the row is then closed by the next chunk's flag.

The nonzero format cannot mark the end of a row. If the streamer pauses after a
row's last nonzero, the row waits for the next beat and leaves 35 cycles after
the beat that carries its closing flag. The last row of a pass does not wait,
because the block ends the pass right behind its last chunk.

Both figures count unstalled cycles. Cycles with res_ready low and the write
cycles of a tile load add to them, and so does a pass whose descriptor is
committed only after its first chunk has reached the head of the FIFO. These
cycles also delay every later chunk until a pause in the stream lets the FIFO
drain.


Descriptors
===========

Software describes every pass with a descriptor and commits it before or while
the previous pass streams:

#. Write PASS_CHUNKS, START_ROW and LOAD_ROWS. These are staging registers and
   can be written at any time without touching the running pass.
#. Write COMMIT. OKAY means the descriptor is committed. SLVERR means the
   pending slot was full, the core was in reset, or LOAD_ROWS was above 256,
   and nothing changed.
#. Before the next COMMIT, wait for STATUS descriptor pending to read 0, or
   retry on SLVERR.

One descriptor can wait while a pass runs, so the usual pattern is to commit
pass n+1 as soon as pass n has taken its own. If pass n+1 has no load and its
descriptor is committed before pass n's last chunk issues, its first chunk
follows directly and the two passes run back to back without losing a cycle.
A descriptor with LOAD_ROWS above 0 makes the block wait for the fill rows
after the previous pass. The streamer must then send exactly LOAD_ROWS rows,
starting at row 0, and it may hold them back until it has the previous pass's
results, because the block drains its pipeline while no fill row is being
written. A descriptor with PASS_CHUNKS = 0 only loads the tile.

For example, a 256-row load followed by passes of 100 and 200 chunks is three
steps: commit {100, R0, 256}, wait for descriptor pending to read 0 (the load
has started), then commit {200, R1, 0}. The streamer sends the 256 fill rows
and the 300 chunks, and both passes' rows come back in order.

IRQ_STATUS reports load done and pass done, each enabled in CTRL, and irq is
their registered OR.


Pins and routing
================

All streamer pins are on the south edge on M5, in this order from west to east,
each bus bit-ascending:

.. code-block:: text

   nz_data[0..191] nz_valid nz_ready fill_data[0..127] fill_valid fill_ready
   res_data[0..239] res_valid res_ready

The pin-order file (``flow/pin_order.txt``, copied into the views) holds this
order and is the reference for the streamer's pins, so that the abutting wires
run straight. Clocks, resets, AXI4-Lite, irq and scan are on the west edge on
M4. The north and east edges have no pins.

The block routes its signals on M1 to M7 and carries its grid on M5 to M9. The
LEF abstract obstructs M1 to M9 over the whole block, so the chip must route no
signal across it. Signals reach the block only at its edge pins.


Power
=====

VDD and VSS enter on the block's M8 and M9 straps, which are its supply pins
(10 shapes on M8 and 20 on M9 for each net). The straps are 1.6 um wide at a
10.8 um pitch, with VDD and VSS 1.0 um apart, horizontal on M8 and vertical on
M9. The chip's grid should land on the M9 straps over the full height of the
block.

At the workload's activity the block draws 95.3 mW at the typical corner, of
which 50.0 mW is in the seven macros (their Liberty power plus the stated 2 mW
for each 128x64 macro and 4 mW for each 256x64 x copy). Fed ideally at its M9
pins, its own static drop is 1.30% of the supply on VDD (9.1 mV) and 1.15% on
VSS (8.1 mV), against its share of 3%. The chip's own drop down to the block's
M9 pins adds to these figures and is not part of them.


Scan
====

The block has 16 scan chains, stitched by location after placement. Chains 0
to 12, 14 and 15 are on core_clk with 905 flops each in 1.0 and 908 or 909
in 1.1 and 1.2. Chain 13 is on cfg_clk with 107 flops in 1.0 and 134 in
1.1 and 1.2. The 120 spare flops of 1.2 are on no chain. The scan ports
keep their chains, so a test program of 1.0 needs only the new
chain lengths. Chain k runs from scan_in[k] to scan_out[k], and every chain
inverts, because the scan flop has only an inverted output. In shift mode
scan_en is high, both clocks run at 200 MHz in phase, and every clock gate is
held open by its test enable. The scan ports are budgeted 2.0 ns in and out of
the 5 ns test period. In functional use scan_en must be held low.


Spare cells
===========

Release 1.2 carries 60 groups of spare cells for fixes in the metal and via
layers only. Each group holds 16 LVT cells, two INVx2, one BUFx2, two
NAND2x1, two NOR2x1, one AND2x2, one OR2x2, one XOR2x1, one AOI22x1, one
OAI22x1, one AO22x1 (with an inverter, a mux), two SDFHx1 and one ICGx1,
and four TIELOx1 cells. Every input of a spare, the flops' CLK, D, SI and SE
and the clock gate's CLK, ENA and SE included, sits on one of the group's
four tie nets, and every output is open. The spares draw leakage only, no
spare is a clock sink, and the scan chains are those of 1.1.

The groups stand on a grid of 19.1 x 17.5 um laid over the core, with each
point that fell on a macro moved to the nearest row and points closer than
10 um merged. So there are groups in the strip west of the FIFO macros, in
the macro channels, under the macro row and across the area east of the x
copies. Every cell of a group lies within 5 um of its grid point, and every
row site lies within 25 um of a spare of each kind. The spare map
(``spare_map.tsv`` among the views of 1.2) gives each grid point, each
spare and tie with its group and place, and for each group the nearest
ungated leaf net of core_clk and of cfg_clk, with its distance and its
clock arrival at SS and FF.

A metal-only fix picks the group nearest the logic that it changes, cuts
the tie wires of the inputs that it uses and connects them, and routes only
the nets that it changes. Those nets are routed as the tie nets were, in a
session read from DEF in which every other net is held as special wiring,
and their wiring is then spliced into the layout. The fix keeps every cell
and fill cell in place, and the ports, pins, pin order and outline.

Clocks of spare flops follow the banks that they join:

* A flop that joins an existing enabled bank goes on that bank's gated
  clock net, the output of its clock gate.
* A new enabled bank uses a group's spare ICG. Its SE moves from the tie to
  scan_en, so that the bank is clocked in shift, and its CLK goes on the
  ungated leaf net that brings the bank nearest the median arrival of its
  clock, with at most three new sinks on one leaf.
* A flop without an enable goes on an ungated leaf net.

Most leaf nets of the datapath are gated, so the nearest leaf of a flop is
often another bank's gated net. Putting a spare flop there would give it
that bank's enable, which is why the map lists ungated leaves only. Each
used spare flop is stitched by metal into the nearest chain of its clock,
or listed with its reason in the fix's list of unscanned flops, which the
floorplan and scan check and the scan flush read. The fix reruns the skew,
crossing-slack and FF hold checks, and has its own sign-off configuration
with a frozen table that keeps base_layers, ports, pins, pin_order and
outline.

Release 1.3 in metal only
=========================

Release 1.3 is the first fix made with the spares. Its two interrupt
changes (CTRL resets to 0x7, and irq drops for a cycle after each write to
IRQ_STATUS) come from ``make eco2`` on the final layout of 1.2, and every
cell and fill cell, and so every base layer, is that of 1.2.

The plan script reads the 1.2 netlist and proves with a SAT solver which
nets carry the functions that the change needs. The registered cfg reset is
on four nets of its buffer tree, and the write strobe of IRQ_STATUS on one
net that synthesis had kept. Each CTRL bit then takes OR(old D, reset) and
irq takes AND(old D, NOT strobe), and both forms are proved against the
synthesized netlist of the 1.3 RTL before any spare is picked. Only the
flop's own D pin moves to the new gate, because the old D net of a CTRL bit
also feeds the staging registers of the same data bit.

The gates are built from one group each, from the kinds that come in pairs:
a NOR2x1 and an INVx2 for each OR, and an INVx2 and a NOR2x1 for the
AND-NOT. Groups 44, 37, 52 and 22 of the west column give one of each, so
every group keeps at least one of every kind, and the unused spares of
each kind still reach every row site within 25 um (worst 21.41 um, INVx2
and OR2x2 at the west edge). The list of pin connections is
``eco/eco2/connections.tsv``, and the spare map of 1.3 marks the eight
used spares with their function.

The 21 changed nets are routed whole in a session read from the 1.2 DEF,
with every other net held as special wiring. They are the four old D nets,
the reset leaf and the strobe net that gain a spare input, the seven tie
nets that lose one and the eight new nets. Every clock wire near them on
M2 to M4 gets a keep-out four tracks wide, cut back only within 0.3 um of a
changed pin, so that the pins stay reachable. The new wires pass a clock
wire only there, in 51 places.

Spare capacity left after 1.3:

.. list-table::
   :header-rows: 1

   * - Kind
     - Used in 1.3
     - Unused
     - Worst row site to an unused one (um)
   * - INVx2
     - 4
     - 116
     - 21.41
   * - NOR2x1
     - 4
     - 116
     - 21.03
   * - Every other kind
     - 0
     - as in 1.2
     - as in 1.2, at most 21.41

Spare flops and clock gates are untouched, so the clock rules above have
not yet been tried on a real fix.

Release 3.0, the one-lane derivative
====================================

Release 3.0 is the engine with one right-hand-side lane, for the engine
array of a smaller solver chip. Its function is that of 1.3 at LANES = 1
(see the one-lane section of the interface document), at 1.0 GHz, with
the clocks, resets, port budgets and crossing rules of the sections above.
It is laid out anew in an outline of its own and shares no layout with 1.0
to 2.0, so it needs its own slot in the chip floorplan.

* Outline. The die is 165.24 x 85.32 um (14,098 um2), around a core of
  159.84 x 79.92 um at the same 2.7 um margin as 1.0. The outline is
  fixed in the derivative's floorplan script, so a later build keeps the
  LEF and pin order.
* Pins. The 566 south pins keep the streamer's order of 1.0 on M5, at a
  pitch of 0.282 um, and the control, clock, reset, scan and interrupt pins
  stay on the west edge on M4. The LEF (``diaspore_spmm.lef``) and the
  pin-order file (``pin_order.txt``) among the views of 3.0 are its own,
  and the read-back shows the placed south pins in the order of that file.
  The supply pins are on M8 and M9, as in 1.0.
* Inputs and outputs. fill_data[127:32] is not read. res_data bits 32, 33,
  59, 92, 93, 119, 152, 153, 179, 212, 213 and 239 (the lane field and the
  reserved bit of each slot) are constant 0.
* Clocks. The chip delivers core_clk at 1.0 GHz and cfg_clk at 500 MHz as
  for 1.0, phase aligned and within 20 ps at the pins. The crossing paths
  have 102.3 ps of hold slack at SS and 40.5 ps at FF beyond the 8 ps of
  uncertainty, and 217 ps and more of setup slack at SS.
* Clock insertion. On the final layout the mean arrival at the registers
  is 228.6 ps for core_clk and 248.4 ps for cfg_clk at SS, and 128.3 ps
  and 143.2 ps at FF (``scripts/clock_skew.tcl``, flow extraction). The
  skew of core_clk is 19.5 ps at SS and 12.9 ps at FF. At the tree stage
  the x copies were clocked 33 to 37 ps and the FIFO macros 2 to 3 ps
  before the registers' mean (placement parasitics).
* Power. The workload draws 67.5 mW at TT, 41.9 mW of it in the macros at
  2 mW each on top of their Liberty power. Leakage is 0.92 mW.
* IR drop. The block's own static drop is 1.63% on VDD (11.4 mV) and
  1.09% on VSS (7.6 mV) at that power, fed over 15 M9 pin shapes a rail.
  The chip's drop to the pins comes on top.
* Spares. 58 groups of the kinds of 1.2, 1,160 cells, with its own spare
  map among the views. The unused spares of each kind reach every row
  site within 19.28 um.
* Scan. 16 chains of 134 to 546 flops, shifting at 5 ns. The test patterns
  are the derivative's own.

Port timing of 3.0 from its models (``make read_views-3.0``), with the
mean arrival taken off as in the table of 1.0 below:

.. list-table::
   :header-rows: 1

   * - Interface
     - Corner
     - Setup at pin (ps)
     - Hold at pin (ps)
     - Clock to out at pin (ps)
     - Inside the block, in / out (ps)
     - Budget inside the block (ps)
   * - Streamer nonzeros
     - SS
     - 53
     - 122
     - 327 to 426
     - 282 / 197
     - 570 / 520
   * - Streamer fill
     - SS
     - 158
     - 94
     - 372 to 442
     - 387 / 213
     - 570 / 520
   * - Result
     - SS
     - 90
     - 126
     - 304 to 494
     - 319 / 265
     - 570 / 520
   * - AXI4-Lite
     - SS
     - 338
     - 176
     - 353 to 547
     - 586 / 299
     - 970 / 970
   * - Interrupt
     - SS
     -
     -
     - 368 to 388
     - \\- / 140
     - \\- / 970
   * - Streamer nonzeros
     - FF
     - 13
     - 82
     - 180 to 235
     - 141 / 107
     - 570 / 520
   * - Streamer fill
     - FF
     - 60
     - 74
     - 199 to 240
     - 188 / 112
     - 570 / 520
   * - Result
     - FF
     - 30
     - 78
     - 168 to 265
     - 158 / 137
     - 570 / 520
   * - AXI4-Lite
     - FF
     - 151
     - 107
     - 194 to 286
     - 294 / 143
     - 970 / 970

The sign-off of 3.0 measured the port budgets from the mean arrival and
passed, with +206.1 ps on the worst output (res_valid) at SS. Every hold
figure stays below the mean clock arrival, so the block asks for no hold
time beyond the clock edge at its registers. The reset inputs need -53 ps
of setup and 170 ps of hold at SS.


Release 2.0, the 1.2 GHz grade
==============================

Release 2.0 runs core_clk at 1.2 GHz (0.833 ns) and cfg_clk at 600 MHz
(1.666 ns), phase aligned and 2:1 as before. It is laid out anew from the
RTL of 1.3, and at every port it is cycle for cycle the same as 1.3, so the
interface document, the register map and the software of 1.3 hold as they
are. The outline, pin shapes, pin layers, pin order and LEF are those of
1.0 byte for byte, and its Liberty models have 1.0's 722 pins and buses, so
a chip floorplan made for 1.0 takes 2.0 in the same slot. What changes for
the chip:

* Liberty. The models are written at 0.833 ns from the grade's
  constraints, one corner a session. Use them, not those of 1.3, in any
  chip timing of a 2.0 slot. The port timing is in the table below.
* Clocks. The chip delivers the two clocks at 0.833 and 1.666 ns, with
  each cfg_clk edge on a core_clk edge and the two pins within 20 ps of
  each other at every corner. The crossing paths have 82.8 ps of hold
  slack at SS and 33.4 ps at FF beyond the 8 ps of uncertainty, so the
  20 ps budget holds with the same rule as 1.3. Their setup slack is
  90.7 ps and more at SS.
* Clock insertion. On the final layout the mean arrival at the registers
  is 269.7 ps for core_clk and 299.1 ps for cfg_clk at SS, and 161.6 ps
  and 173.4 ps at FF (``scripts/clock_skew.tcl``, flow extraction). The
  skew of core_clk is 26.6 ps at SS and 24.8 ps at FF. The SRAM macros are
  clocked about 30 ps before the registers' mean.
* Power. The workload draws 115.3 mW at TT against 95.5 mW for 1.3, 59.8
  mW of it in the macros at their scaled power (2.4 mW for each 128x64
  macro and each 256x32 half of an x copy). Leakage is 0.93 mW. The grid
  and the supply pins are those of 1.0.
* IR drop. The block's own static drop is 1.56% on VDD (10.9 mV) and
  1.38% on VSS (9.7 mV) at that power, at the FIFO macro of the third
  word. The chip's drop to the pins comes on top, as for 1.3, and the
  block takes 21% more current.
* Spares. The grade has its own 60 spare groups, placed by the rule of
  1.2, and its own spare map (``spare_map.tsv`` among the views) with the
  grade's leaf nets and arrivals. The unused spares of each kind reach
  every row site within 20.01 um. Metal-only fixes of 1.3 do not carry
  over, since the grade's cells and wires are all new.
* Scan. 16 chains of 134 to 909 flops, as in 1.3, shifting at 5 ns. Chain
  order follows the grade's placement, so the test patterns of 1.3 do not
  apply to 2.0 and must be generated for its netlist.

Port timing of 2.0 from its models (``make read_views-2.0``), with the mean
arrival taken off as in the table of 1.0 below:

.. list-table::
   :header-rows: 1

   * - Interface
     - Corner
     - Setup at pin (ps)
     - Hold at pin (ps)
     - Clock to out at pin (ps)
     - Inside the block, in / out (ps)
     - Budget inside the block (ps)
   * - Streamer nonzeros
     - SS
     - 12
     - 185
     - 469 to 498
     - 282 / 228
     - 403 / 353
   * - Streamer fill
     - SS
     - 43
     - 164
     - 463 to 517
     - 313 / 247
     - 403 / 353
   * - Result
     - SS
     - 14
     - 193
     - 360 to 506
     - 284 / 236
     - 403 / 353
   * - AXI4-Lite
     - SS
     - 201
     - 219
     - 400 to 534
     - 500 / 235
     - 636 / 636
   * - Interrupt
     - SS
     -
     -
     - 450 to 469
     - \\- / 170
     - \\- / 636
   * - Streamer nonzeros
     - FF
     - -17
     - 117
     - 259 to 280
     - 145 / 118
     - 403 / 353
   * - Streamer fill
     - FF
     - 7
     - 115
     - 255 to 295
     - 169 / 133
     - 403 / 353
   * - Result
     - FF
     - -6
     - 123
     - 207 to 288
     - 156 / 126
     - 403 / 353
   * - AXI4-Lite
     - FF
     - 79
     - 132
     - 222 to 283
     - 252 / 110
     - 636 / 636

The sign-off of 2.0 measured the port budgets from the mean arrival and
passed, with +76.1 ps on the worst output (fill_ready) at SS. As for 1.0,
every hold figure stays below the mean clock arrival, so the block asks for
no hold time beyond the clock edge at its registers.


Port timing
===========

``make read_views`` reads the two Liberty models back and tabulates each
interface's worst setup, hold and clock-to-output at the pins, at 10 ps clock
and data edges and the SDC's output loads (5 fF streamer, 10 fF AXI). The
models count from the clock pin, so their numbers include the clock tree. The
interface budgets of the specification count from the mean clock arrival at the
block's registers, where the sign-off port check measures them. The last two
columns take the mean arrival above off again, to compare with the budget.

.. list-table::
   :header-rows: 1

   * - Interface
     - Corner
     - Setup at pin (ps)
     - Hold at pin (ps)
     - Clock to out at pin (ps)
     - Inside the block, in / out (ps)
     - Budget inside the block (ps)
   * - Streamer nonzeros
     - SS
     - 19
     - 180
     - 481 to 554
     - 272 / 301
     - 570 / 520
   * - Streamer fill
     - SS
     - 59
     - 179
     - 448 to 497
     - 312 / 244
     - 570 / 520
   * - Result
     - SS
     - 57
     - 188
     - 378 to 550
     - 310 / 297
     - 570 / 520
   * - AXI4-Lite
     - SS
     - 244
     - 214
     - 406 to 669
     - 512 / 401
     - 970 / 970
   * - Interrupt
     - SS
     -
     -
     - 427 to 449
     - \- / 181
     - \- / 970
   * - Streamer nonzeros
     - FF
     - -12
     - 123
     - 267 to 313
     - 141 / 160
     - 570 / 520
   * - Streamer fill
     - FF
     - 17
     - 118
     - 255 to 273
     - 170 / 120
     - 570 / 520
   * - Result
     - FF
     - 26
     - 117
     - 213 to 313
     - 179 / 160
     - 570 / 520
   * - AXI4-Lite
     - FF
     - 98
     - 130
     - 224 to 349
     - 254 / 193
     - 970 / 970

These are the 1.0 models. ``make eco1_read_views`` gives the same table for
1.1, where the result port's clock-to-output at the pins is 395 to 564 ps at
SS and 222 to 318 ps at FF (17 ps and 9 ps later than 1.0), and the AXI
clock-to-output reaches 712 ps at SS (669 ps in 1.0). The other entries move
by a few ps. The run record ``runs/eco1.rst`` compares the two.

Every hold figure stays below the mean clock arrival, so the block asks for no
hold time beyond the clock edge at its registers (external minimum delays of
0). res_ready's setup includes its path to every stall copy. The sign-off port
check measured all of this exactly and passed. The reset inputs need at most
-65 ps of setup at SS and 197 ps of hold, which is again below the tree's
arrival.


Views
=====

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - View
     - File in ``build/views``
     - Content
   * - GDS
     - ``diaspore_spmm.gds``
     - Layout, the cells merged. The SRAM macros are black boxes of the kit.
   * - LEF
     - ``diaspore_spmm.lef``
     - Abstract with the signal pins, the M8 and M9 supply pins and
       obstructions on every layer.
   * - Liberty
     - ``diaspore_spmm_ss.lib``, ``diaspore_spmm_ff.lib``
     - Timing models, each written in a session with only its corner loaded.
   * - Netlist
     - ``diaspore_spmm.v``
     - Final Verilog netlist, with scan.
   * - SPEF
     - ``diaspore_spmm_ss.spef``, ``diaspore_spmm_ff.spef``
     - Parasitics of the routed block at each corner.
   * - SDC
     - ``diaspore_spmm_func.sdc``, ``diaspore_spmm_shift.sdc``
     - Each mode's constraints as the timer holds them on the final layout,
       with the port budgets resolved against a clock pin inside the block.
   * - Pin order
     - ``pin_order.txt``
     - The south-edge order above.

``make views-2.0`` writes the set of 2.0 into ``build/grade/views``, with
its spare map, and ``make read_views-2.0`` reads it back and holds its LEF,
pin order and Liberty ports to 1.0's. ``make views-1.0`` builds all of them
from the final routed database of 1.0, and ``make read_views-1.0`` reads them back as described in
``runs/views_read.rst``. ``make views-1.1`` and ``make views-1.2`` write
the sets of 1.1 and 1.2 into ``build/eco1/views`` and ``build/spares/views``,
the 1.2 set with the spare map, and ``make read_views-1.1`` and ``make
read_views-1.2`` read them back the same way and check that their LEF and
pin order equal 1.0's and that their Liberty models have exactly 1.0's
ports. ``make views-1.3`` writes the set of 1.3 into ``build/eco2/views``,
with the spare map that marks the used spares and the mask list
``masks.tsv``, and ``make read_views-1.3`` holds it to 1.0's in the same
way. ``make views-3.0`` writes the set of 3.0, with its spare map
and its own pin order, into ``build/lane1/views``. The
Liberty models are written from the functional constraints without their
driving cells, so that no port driver's delay is counted into the arcs.


Estimates
=========

The SRAM macros have typical-corner timing models only, so every timing figure
that involves a macro pin is an estimate, in the block's Liberty views too. The
macros' power is their Liberty power plus the stated figures, so the power and
IR drop above are estimates as well. Power and IR drop come from the workload
run of the testbench at the typical corner.


Release 4.0, the power-recovery release
=======================================

Release 4.0 runs at 1.0 GHz with the function of 1.3, cycle for cycle the
same at every port, so the interface document, the register map and the
software of 1.3 hold as they are. It is laid out anew from RTL in the
outline of 1.0. The pin shapes, pin layers, pin order and LEF are those
of 1.0 byte for byte, and its Liberty models have 1.0's 722 pins and
buses, so a chip floorplan made for 1.0 takes 4.0 in the same slot. The
views are written by ``make views-4.0`` into ``build/lowpower/views`` and
read back by ``make read_views-4.0``. What changes for the chip:

* Power. The workload draws 80.1 mW at TT against 95.5 mW for 1.3, of
  which 33.8 mW is in the macros (22 mW of it the stated figure of the
  limits). The stalls run draws 77.5 mW (83.3 mW for 1.3) and an idle
  window with both clocks running and no traffic 24.4 mW (51.2 mW), so
  the array's idle engines cost half as much. Leakage is 0.93 mW. The
  grid and the supply pins are those of 1.0.
* IR drop. The block's own static drop at the workload is 0.76% on VDD
  (5.3 mV) and 0.85% on VSS (5.9 mV) at the sign-off, beside the macro
  clock branch at the north edge. The chip's drop to the pins comes on
  top, as for 1.3, and the block takes 16% less current.
* Clocks. The same two clocks and the same 20 ps pin skew rule as 1.3.
  The crossing paths have 64.5 ps of hold slack at SS and 28.5 ps at FF
  beyond the 8 ps of uncertainty, and 206.5 ps of setup slack and more
  at SS.
* Clock insertion. On the final layout the mean arrival at the core_clk
  registers is 275.6 ps at SS and 165.5 ps at FF (``scripts/clock_skew.tcl``,
  flow extraction), with a skew of 21.6 ps at SS and 17.8 ps at FF. The
  SRAM macros are clocked about 20 ps before the registers' mean, through
  a clock gate beside each macro clock pin.
* Liberty. Use the models of 4.0 in any chip timing of a 4.0 slot. The
  port timing is in the table below.
* Spares. The release has its own 60 spare groups, placed by the rule of
  1.2, and its own spare map (``spare_map.tsv`` among the views). The
  unused spares of each kind reach every row site within 20.06 um.
  Metal-only fixes of 1.3 do not carry over, since the cells and wires
  are all new.
* Scan. 16 chains of 134 to 946 flops, shifting at 5 ns. The gates on the
  macro clocks are open while scan_en is high. Chain order follows the
  new placement, so the test patterns of 1.3 do not apply to 4.0.

Port timing of 4.0 from its models (``make read_views-4.0``), at the pin,
in ps:

.. list-table::
   :header-rows: 1

   * - Interface
     - Corner
     - Setup
     - Hold
     - Clock to out (max / min)
   * - Streamer nonzeros
     - SS
     - 30
     - 173
     - 619 / 495
   * - Streamer fill
     - SS
     - 109
     - 175
     - 577 / 530
   * - Result
     - SS
     - 81
     - 190
     - 542 / 364
   * - AXI4-Lite
     - SS
     - 293
     - 220
     - 607 / 404
   * - Interrupt
     - SS
     -
     -
     - 455 / 434
   * - Streamer nonzeros
     - FF
     - -9
     - 115
     - 345 / 277
   * - Streamer fill
     - FF
     - 30
     - 119
     - 313 / 292
   * - Result
     - FF
     - 27
     - 120
     - 311 / 205
   * - AXI4-Lite
     - FF
     - 117
     - 134
     - 316 / 224
   * - Interrupt
     - FF
     -
     -
     - 245 / 238

Release 5.0, the area-recovery release
======================================

Release 5.0 runs at 1.0 GHz with the function of 4.0, cycle for cycle the
same as 1.3 at every port, so the interface document, the register map
and the software of 1.3 hold as they are. It is laid out anew in a smaller
outline and needs a slot of its own. The views are written by ``make
views-5.0`` into ``build/compact/views`` and read back by ``make
read_views-5.0``, which shows the pin order equal to 1.0's, Liberty models
with 1.0's 722 pins and buses, and the placed south pins in the order of
the pin-order file.

* Outline. The die is 204.12 x 104.76 um (21,383.6 um2) around a core of
  198.72 x 99.36 um at 1.0's margin of 2.7 um. The numbers are fixed in
  ``flow/compact/settings.tcl``, so a later build keeps the LEF.
* Pins. The 566 south pins keep 1.0's order on M5, spread over the core's
  width at a pitch of 0.351 um: pin k of the pin-order file (from 0) sits
  at x = 2.7 + (k + 0.5) x 198.72 / 566 um, rounded to the M5 track. The
  control, clock, reset, scan and interrupt pins keep their order on the
  west edge on M4, spread over the core's height. The supply pins are on
  M8 and M9. The LEF (``diaspore_spmm.lef``) among the views of 5.0 gives
  every shape.
* Clocks. The same two clocks and the same 20 ps pin skew rule as 1.3.
  The crossing paths have 95.4 ps of hold slack at SS and 38.2 ps at FF
  beyond the 8 ps of uncertainty, and 208 ps and more of setup slack at
  SS.
* Clock insertion. On the final layout the mean arrival at the core_clk
  registers is 270.0 ps at SS and 162.1 ps at FF (``scripts/clock_skew.tcl``,
  flow extraction), with a skew of 17.5 ps at SS and 19.3 ps at FF. The
  macros are clocked about 20 ps before the registers' mean, through a
  gate beside each macro clock pin, as in 4.0.
* Power and IR drop. The workload draws 80.1 mW at TT, 33.9 mW of it in
  the macros. The block's own static drop is 0.88% on VDD and 0.62% on VSS
  (own check, 0.88% at the sign-off).
* Spares. 90 groups of the kinds of 1.2, 1,800 cells, with the release's
  own spare map. The unused spares of each kind reach every row site
  within 20.49 um.
* Scan. 16 chains of 134 to 946 flops, shifting at 5 ns, with the gates on
  the macro clocks open while scan_en is high. The test patterns are the
  release's own.

Port timing of 5.0 from its models (``make read_views-5.0``), at the pin,
in ps:

.. list-table::
   :header-rows: 1

   * - Interface
     - Corner
     - Setup
     - Hold
     - Clock to out (max / min)
   * - Streamer nonzeros
     - SS
     - 5
     - 157
     - 617 / 509
   * - Streamer fill
     - SS
     - 91
     - 177
     - 558 / 495
   * - Result
     - SS
     - 115
     - 158
     - 602 / 365
   * - AXI4-Lite
     - SS
     - 304
     - 216
     - 614 / 406
   * - Interrupt
     - SS
     -
     -
     - 452 / 436
   * - Streamer nonzeros
     - FF
     - -12
     - 110
     - 348 / 283
   * - Streamer fill
     - FF
     - 24
     - 116
     - 301 / 276
   * - Result
     - FF
     - 42
     - 108
     - 332 / 206
   * - AXI4-Lite
     - FF
     - 123
     - 133
     - 317 / 225
   * - Interrupt
     - FF
     -
     -
     - 244 / 237

The streamer's budgets of the limits (400 ps into the block and 450 ps out
of it, each from the clock at the pin) hold, and the sign-off times them
with the block's own paths.

Releases 5.1 and 3.1, STATUS mended
===================================

Releases 5.1 and 3.1 are 5.0 and 3.0 with one change in the register
block: a STATUS read sampled at the first cfg_clk edge of a core reset
shows only core in reset, as the interface document gives it, where 5.0
and 3.0 show the state from before the reset beside it. Everything else at
the ports is cycle for cycle as in 5.0 and 3.0. Both are laid out again
from synthesis with the outline, pins and pin order of the release that
they mend, and the read-back of their views (``make read_views-5.1``,
``make read_views-3.1``) shows a LEF and pin order equal to those of 5.0
and 3.0 and Liberty models with the same 722 pins and buses. Each takes
the slot of the release that it mends, with new masks throughout.

* Clocks. The crossing paths have 75.5 ps (5.1) and 97.8 ps (3.1) of hold
  slack at SS and 31.6 ps and 32.8 ps at FF beyond the 8 ps of
  uncertainty, so the 20 ps pin skew budget holds. The skew of core_clk
  is 23.0 ps at SS and 21.7 ps at FF on 5.1, and 17.8 ps and 14.6 ps on
  3.1.
* Power and IR drop. The workload draws 79.96 mW on 5.1 (33.85 mW in the
  macros) and 67.52 mW on 3.1 (41.92 mW), at TT. The block's own static
  drop is 1.15% on VDD and 0.82% on VSS on 5.1, and 1.52% and 1.30% on
  3.1 (own check).
* Spares. 90 groups (5.1) and 58 groups (3.1) of the kinds of 1.2, each
  with its own spare map among the views.
* Scan. 16 chains of 134 to 946 flops (5.1) and of 134 to 546 flops
  (3.1). The test patterns are the releases' own.

Port timing of 5.1 from its models (``make read_views-5.1``), at the pin,
in ps:

.. list-table::
   :header-rows: 1

   * - Interface
     - Corner
     - Setup
     - Hold
     - Clock to out (max / min)
   * - Streamer nonzeros
     - SS
     - 12
     - 184
     - 589 / 530
   * - Streamer fill
     - SS
     - 85
     - 170
     - 565 / 487
   * - Result
     - SS
     - 118
     - 181
     - 561 / 367
   * - AXI4-Lite
     - SS
     - 290
     - 233
     - 607 / 412
   * - Interrupt
     - SS
     -
     -
     - 470 / 449
   * - Streamer nonzeros
     - FF
     - -16
     - 123
     - 331 / 289
   * - Streamer fill
     - FF
     - 22
     - 115
     - 308 / 279
   * - Result
     - FF
     - 42
     - 115
     - 305 / 203
   * - AXI4-Lite
     - FF
     - 114
     - 140
     - 318 / 230
   * - Interrupt
     - FF
     -
     -
     - 252 / 246

Port timing of 3.1 from its models (``make read_views-3.1``), at the pin,
in ps:

.. list-table::
   :header-rows: 1

   * - Interface
     - Corner
     - Setup
     - Hold
     - Clock to out (max / min)
   * - Streamer nonzeros
     - SS
     - 54
     - 112
     - 430 / 355
   * - Streamer fill
     - SS
     - 135
     - 110
     - 459 / 387
   * - Result
     - SS
     - 130
     - 88
     - 461 / 291
   * - AXI4-Lite
     - SS
     - 334
     - 179
     - 475 / 354
   * - Interrupt
     - SS
     -
     -
     - 400 / 379
   * - Streamer nonzeros
     - FF
     - 14
     - 77
     - 239 / 189
   * - Streamer fill
     - FF
     - 47
     - 78
     - 248 / 211
   * - Result
     - FF
     - 49
     - 67
     - 251 / 165
   * - AXI4-Lite
     - FF
     - 147
     - 109
     - 251 / 194
   * - Interrupt
     - FF
     -
     -
     - 214 / 208
