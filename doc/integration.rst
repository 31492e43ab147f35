=================
Integration notes
=================

Each of the 32 engines is a flat hard block, ``diaspore_spmm``, that abuts its
own panel streamer with the block's south edge. The streamer drives the
nonzero and fill buses and takes the results. Software reaches the block over
AXI4-Lite on the west edge. The ports and registers are specified in the
interface document (interface.rst), and what follows is what the chip needs to
get right around them.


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

A chunk that closes no row makes no beat, so gaps in res_valid are normal even
when the stream is full. Row gaps above 255 are sent as extra nonzeros of value
zero, and each of them comes back as a result with a zero sum that the streamer
can drop.


Pins
====

All streamer pins are on the south edge on M5, in this order from west to east,
each bus bit-ascending:

.. code-block:: text

   nz_data[0..191] nz_valid nz_ready fill_data[0..127] fill_valid fill_ready
   res_data[0..239] res_valid res_ready

The pin-order file holds this order and is the reference for the streamer's
pins, so that the abutting wires run straight. Clocks, resets, AXI4-Lite, irq
and scan are on the west edge on M4. The north and east edges have no pins.
The block routes its signals on M1 to M7 and uses M8 and M9 for power, so no
chip signal should be routed over it.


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
committed only after its first chunk has reached the head of the FIFO.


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
pass n+1 as soon as pass n has taken its own. If pass n+1 has no load, its descriptor
is committed before pass n's last chunk issues and its first chunk follows
directly, the two passes run back to back without losing a cycle. A descriptor with LOAD_ROWS above 0 makes
the block wait for the fill rows after the previous pass. The streamer must
then send exactly LOAD_ROWS rows, starting at row 0, and it may hold them back
until it has the previous pass's results, because the block drains its pipeline
while no fill row is being written. A descriptor with PASS_CHUNKS = 0 only
loads the tile.

For example, a 256-row load followed by passes of 100 and 200 chunks is three
steps: commit {100, R0, 256}, wait for descriptor pending to read 0 (the load
has started), then commit {200, R1, 0}. The streamer sends the 256 fill rows
and the 300 chunks, and both passes' rows come back in order.

IRQ_STATUS reports load done and pass done, each enabled in CTRL, and irq is
their registered OR.


Resets
======

core_rst_n and cfg_rst_n are active low and must be released synchronously to
their own clock. Each must be held low for at least four cycles of its own
clock (4 ns and 8 ns). They can be asserted alone or together, in any order.

A core reset drops the stream, the pending descriptor and any load in progress,
and clears the counters. The streamer must restart with the first chunk of a
pass after it, and software must commit a new descriptor and load the tile
again if a load was cut short. The AXI side stays up during a core reset and
shows it in STATUS. A cfg reset clears the registers and the interrupt but
leaves the stream running. No port accepts a transfer while the logic behind it
is in reset.


Clocks and test
===============

core_clk runs at 1.0 GHz and cfg_clk at 500 MHz. Both must come from one
source, with each cfg_clk rising edge on a core_clk rising edge (cfg_clk edges
at 0, 2 and 4 ns, core_clk edges at 0, 1 and 2 ns). The block has no
synchronizers and times every crossing between them as a 1.0 ns path, so the
chip must deliver the two clocks phase aligned at the block's pins. The block's
constraints define both clocks in phase at their pins with 30 ps of setup
uncertainty, and any skew between the two pins comes out of that margin.

scan_en must be low in functional use. In shift mode both clocks run at 200 MHz
and scan_en is high. The 16 chains each belong to one clock and invert.


Power
=====

The block's VDD and VSS pins are its M8 and M9 straps. The static IR drop inside
the block is held to 3% of the supply on each rail at the workload's activity,
with each of the seven macros counted at 2 mW. That 3% is the block's own
share, and the chip's drop down to the block's M8 and M9 pins adds to it.


Deliverables
============

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - View
     - Content
   * - GDS
     - Layout of the block, macros merged.
   * - LEF
     - Abstract with pins, obstructions and the M8/M9 supply pins.
   * - Liberty, SS and FF
     - Timing models of the block at the slow and fast corners.
   * - Netlist
     - Final Verilog netlist.
   * - SPEF
     - Parasitics of the routed block.
   * - SDC
     - Constraints for func and shift modes.
   * - Pin-order file
     - The south-edge order above.

``make views`` builds all of them from the final routed database. The
individual targets are listed in the Makefile.


Estimates
=========

The SRAM macros have typical-corner timing models only, so every timing figure
that involves a macro pin is an estimate, in the block's Liberty views too.
Until the first synthesis, the cell count, the core size and the choice of
LANES are estimates. Power and IR drop come from the workload run of the
testbench and are not known before it. The run table in ``runs/`` records which
figures have been measured and on which database.
