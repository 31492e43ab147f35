Power of 1.3 by window and the level of the nonzero FIFO
========================================================

The power release must bring the 95.47 mW of 1.3 at the sustained workload
down to 85.9 mW or less, over the same run and window. Its plan puts a short
register head in front of the nonzero FIFO, so that the three FIFO macros
stay idle while the stream keeps up, and a clock gate on the clock pin of
each macro. This record gives the FIFO level that sizes the head, and the
power of 1.3 in three windows by group of cells and by unit. All runs are on
the layout of 1.3 as signed off (``build/eco2/final``) and the patched RTL
and bench of 1.3 (``make eco2_src``), from the tree of commit 994df5b with
the scripts and configurations that this record adds. No layout stage was
run.

FIFO level
----------

``make fifo_level_trace`` binds ``scripts/fifo_level_trace.sv`` into the
bench and runs all twelve runs of ``eco/eco2/design.json`` in the simulator
of the gate-level checks (``SIM_GATES``). At every rising edge of
``core_clk`` it records ``u_nz_fifo.level`` (``write_ptr_q - read_ptr_q``),
the enables of the seven macros and the transfers at the ports. The window
is that of the workload run's FIGURE lines, taken in the bench's own cycle
count. The report is ``build/fifo_level/1.3/report.txt``, and the twelve
runs take 5 s on four jobs.

In the window the FIFO holds two entries on all but three edges, so the
head needs R = 3 entries (peak plus one):

=================================== ============================
Workload window, 2,502 edges        Cycles
=================================== ============================
Level 0                             2
Level 1                             1
Level 2                             2,499
Write enable of each FIFO macro     2,501
Read enable of each FIFO macro      2,500
Enable of each x-tile macro         2,499
=================================== ============================

Every other run fills the FIFO. The whole workload run peaks at 2 and the
AXI run at 18, and the other ten runs reach 128 entries, when stalls, gaps
or resets hold the read side:

================================== ======= ===== =============== ============
Run                                Edges   Peak  Edges at 0      Edges at 128
================================== ======= ===== =============== ============
``+test=workload +case=workload``  3,011   2     505             0
``+test=stalls +case=workload``    3,731   128   233             154
``+test=stalls +case=random``      1,775   128   233             299
``+test=longrows``                 1,655   128   237             230
``+test=flags``                    2,203   128   517             340
``+test=passes``                   34,507  128   21,969          3,426
``+test=random``, seed 1           3,221   128   1,620           68
``+test=random``, seed 2           3,171   128   1,604           86
``+test=reset_core``               21,419  128   18,262          274
``+test=reset_cfg``                31,499  128   26,713          636
``+test=reset_both``               21,111  128   14,356          3,332
``+test=axi +case=short``          31,911  18    30,228          0
================================== ======= ===== =============== ============

Each run also has two edges with an unknown level before reset. The full
distributions are in the report.

The bench counts one more clock edge in this four-state simulator than in
Verilator, which runs it for the sign-off, because the clock's first step
from x to 0 counts as a falling edge. Its FIGURE lines therefore read one
cycle later (``stream_start_ns`` 312 against 311) for the same edges, and
the trace takes the window in the bench's count so that both name the same
2,502 edges. The extra edge also moves the bench's random draws, so the
runs with random gaps differ between the simulators. The stalls run ends
its stream at 3,416.5 ns here and at 3,439.5 ns in Verilator.

``make fifo_level_trace_bad`` runs the trace with a bench whose two window
lines are removed, and it fails as it should::

    FAIL 01_workload_workload (+test=workload +case=workload): printed no FIGURE stream_start_ns or stream_end_ns
    fifo_level_trace: FAIL: 1 of 12 runs failed or gave no trace

Power by window
---------------

``scripts/power_table.py`` reads a power check's ``instances.tsv``, its
``report.json`` and the netlist that the sign-off wrote for it, and sorts
the cells into groups and units. Clock-tree cells are those that the clock
ports reach through any cell but a register or a macro, which gives exactly
the sign-off's clock group. Cells with names that synthesis or the layout
made up (48,706 of 64,640) are given the unit of the nearest named cells
that they drive, else of those that drive them. The table must add up to
the report's total with the stated macro power, or it fails.

The workload window is that of the sign-off run of 1.3 (``make
power_table-1.3``). The other two come from their own configurations, run
with ``--only power`` side by side with ``-j 4`` each in 9 minutes (``make
power_stalls-1.3 power_idle-1.3``):

* Stalls: the whole stream of ``+test=stalls +case=workload``, 29 to
  3,439 ns. The released bench prints no window for that run, so the
  record runs a copy of the 1.3 bench with ``power/stalls_window.patch``
  (``build/power/eco2_src``, named by ``power/eco2_design.json``), which
  prints the first and last accepted chunk's edges as the workload run
  does. The window was read by hand from a trace before, and the printed
  one is the same, so the figures did not move.
* Idle: 2,870 to 2,940 ns of the workload run, inside the quiet stretch
  after its last result beat, with both clocks running and nothing moving
  at the ports.

=============================== ========== ========= ==========
Group (mW)                      Workload   Stalls    Idle
=============================== ========== ========= ==========
fakeregfile_128x64, Liberty     16.58      16.57     16.53
fakeram_256x64, Liberty         11.39      11.36     11.28
Macros, stated                  22.00      22.00     22.00
Flops                           24.48      17.90     0.15
Clock gates                     0.82       0.65      0.07
Clock-tree buffers              6.08       4.57      0.70
Other combinational             14.12      10.27     0.52
Total                           95.47      83.32     51.24
Leakage, in the rows above      0.95       0.95      0.96
=============================== ========== ========= ==========

=============================== ========== ========= ==========
Unit (mW)                       Workload   Stalls    Idle
=============================== ========== ========= ==========
``u_datapath``                  35.37      25.65     0.09
``u_xtile`` (16 mW stated)      29.68      29.10     27.41
``u_nz_fifo`` (6 mW stated)     24.03      23.70     22.93
Clock tree at the top           6.08       4.57      0.70
All other units                 0.31       0.30      0.11
=============================== ========== ========= ==========

The macros' Liberty power is the energy of their clock pins, 1.345 pJ at
each edge of each clock pin, and it is the same in every window. The
sign-off adds the stated power (2 mW for each 128x64 macro and 4 mW for
each 256x64) whatever a macro does. So an idle macro on a running clock
costs as much as a busy one, and only a stopped clock saves. At the workload
the three FIFO macros take 16.58 mW that a gated clock can save, against the
9.57 mW that the release must cut. The x-tile macros are enabled on all but
three edges of the window, so gating them saves almost nothing there, and
in the idle window the four of them take 11.28 mW. The stated 22 mW stays
in every case.

``make power_table_bad`` feeds the table a line that it cannot read and a
run without ``report.json``, and both fail as they should::

    power_table: FAIL: build/checks/power_table_bad/line/power/instances.tsv line 500 cannot be read: FILLER_0_2298 ...
    power_table: FAIL: cannot read build/checks/power_table_bad/report/report.json: No such file or directory

Configurations
--------------

The stalls and idle configurations need a ``[power]`` table of their own,
and an included file may not be overridden. The body of
``signoff/diaspore_spmm_eco2.toml`` therefore moved to
``signoff/diaspore_spmm_eco2.common.toml``, which all three include. Its
``[[allow]]`` entries stay in the release's file, because
``scripts/liberty_table.py`` reads them from there. The sign-off's own
loader gives the same configuration of 1.3 before and after the move, the
Liberty table of the 1.3 views prints the same lines, and the lock check
passes on all three files. Later the ``design`` key moved out of the
common file into each of the three, because the stalls record names a
design description of its own (``power/eco2_design.json``), as those of
4.0 and 5.0 do. ``signoff validate`` accepts all three files.

Not checked
-----------

* Activity comes from a zero-delay run, so glitch power is left out, and
  the macros' power rests on their typical-only Liberty views and the
  stated figures.
* The stalls window was first read off a Verilator run of the RTL bench
  with the trace module bound in, made by hand outside the Makefile. In
  that run the FIFO peaks at 128, and the window holds 3,410 edges with
  2,501 writes, 3,408 reads and 3,384 x-tile enables. No target repeats
  those counts, because the trace target runs the four-state simulator.
  The window itself now comes from the stalls run of the sign-off's own
  bench (see above).
* The unit of a cell with a made-up name is an estimate from its
  connections. Such cells carry 14.1 mW at the workload.
