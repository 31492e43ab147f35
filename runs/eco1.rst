ECO 1: the non-finite result flag on the routed release database
================================================================

ECO 1 adds IRQ_STATUS[2], CTRL[2] and NONFINITE_ROW (release 1.1) to the
routed 1.0 database with ``make eco1``, as the specification's section
"ECO 1" describes. The figures below are from the sign-off run of the ECO
configuration (``signoff run signoff/diaspore_spmm_eco1.toml``) on the
layout that the committed scripts build, beside the whole ``--release`` run
of the base configuration on the rebuilt 1.0 database. The own checks are
from ``make eco1_final_checks`` and ``make eco1_read_views`` on the same
layout.

What the ECO changed
--------------------

Synthesis of the patched RTL adds 81 flops and two clock gates. The cone
script found 30 changed registers (25 bits of the read data, both read and
write response bits and irq), exactly the list that
``eco/eco1/changed_registers.txt`` expects. Of the 583 nets at the edge of
the copied cones, 221 are taken from the 1.0 layout after a proof, and one
match was refused by its proof.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, frozen check)
     - Goal
     - ECO 1
   * - Cells added
     - at most 1,000
     - 820 (428 copied gates, 81 flops, 2 clock gates, 1 leaf buffer,
       217 hold buffers, the rest from repair)
   * - Cells removed
     - none beyond the table
     - 95, all gates of the replaced cones
   * - Start cells moved or resized
     - 0
     - 0 and 0
   * - Nets rerouted
     - at most 2,000
     - 1,683
   * - Placed cells
     -
     - 63,433 (62,708 in 1.0)

Timing before and after
-----------------------

Slack in ps from the sign-off command, each mode and corner in a session of
its own.

.. list-table::
   :header-rows: 1

   * - Check
     - 1.0
     - 1.1
   * - Setup, func, SS
     - +41.9
     - +42.0
   * - Setup, func, FF
     - +350.1
     - +345.5
   * - Setup, shift, SS
     - +2,441.7
     - +2,321.5
   * - Setup, shift, FF
     - +2,711.2
     - +2,637.9
   * - Hold, func and shift, FF
     - +7.0
     - +3.8
   * - Hold, func and shift, SS
     - +21.1
     - +16.1
   * - core_clk skew (own check), SS / FF
     - 25.8 / 19.8
     - 31.3 / 21.7
   * - Worst crossing slack (own check), SS / FF
     - 36.4 / 21.2
     - 51.8 / 26.5
   * - Power at the workload, typical (estimate)
     - 95.27 mW
     - 95.46 mW
   * - Static IR drop, VDD (estimate)
     - 1.30%
     - 1.30%

The worst setup path is unchanged: the x register into a multiplier's first
sum row through nine full adders (+42.0 ps). The worst hold path is still a
scan path between two banks of the open-row accumulator, but it lost 3 ps,
because the new row bank's clock gate hangs on ``clkbuf_leaf_8_core_clk``,
which also clocks the capturing bank. That buffer's load went from 21.7 to
41.4 fF::

    Startpoint: u_datapath.u_accum.g_lane[0].g_sum_bank[2].sum_q[0][76]$_DFF_P_
    Endpoint: u_datapath.u_accum.g_lane[0].g_sum_bank[0].sum_q[2][81]$_DFF_P_ (SI)
       4   41.3534    0.0253    0.0323    0.1238 ^ clkbuf_leaf_8_core_clk/Y (BUFx12_ASAP7_75t_L)
                                           0.0038   slack (MET)

Paths through the new logic
---------------------------

Worst slack into each new or changed register group, from the flow's
extracted parasitics in a session with one corner loaded (SS for setup, FF
for hold):

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Setup, SS
     - Hold, FF
   * - Non-finite mask beside the result register
     - +99.7 ps
     - +96.4 ps
   * - Row beside the result register
     - +57.7 ps
     - +69.9 ps
   * - Result register (1.0: +105.1 ps at SS)
     - +98.9 ps
     - +15.2 ps
   * - Core pending bit
     - +381.7 ps
     - +87.5 ps
   * - Core row register
     - +609.8 ps
     - +51.6 ps
   * - NONFINITE_ROW (crossing)
     - +688.2 ps
     - +28.1 ps
   * - Read data (changed cone; 1.0: +270.7 ps at SS)
     - +212.9 ps
     - +32.0 ps

These come from the flow's extraction. The sign-off command's own reads
the result register's hold lower, +4.6 ps from the second-beat register,
so that register is among the closest hold ends of 1.1.

The row beside the result register binds. Its path starts at the
accumulator's control bank, runs through the row adders into the packed row
of the first beat (1,005 ps), and then through the row select, which hold_q
settles last::

    Startpoint: u_datapath.u_accum.g_ctrl_bank[3].ctrl_q[3][0]$_DFF_P_
    Endpoint: u_datapath.u_result.nonfinite_row_q[21]$_DFF_P_
      343.61 v ...ctrl_q[3][0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
      504.96 v _070937_/Y (MAJx2_ASAP7_75t_R)        row adder
     1004.58 ^ _104043_/Y (AO32x1_ASAP7_75t_L)       packed row, reused from 1.0
     1092.28 v eco1_102874/Y (OA331x2_ASAP7_75t_SL)  row select
     1148.85 ^ remap7523/Y (OR2x6_ASAP7_75t_SL)      hold_q choice
     1153.52 ^ ...nonfinite_row_q[21]$_DFF_P_/D
       57.7 ps slack

The mask takes the first beat's exponent bits from the same packed sums and
has 99.7 ps to spare.

Port timing of res_data (E5)
----------------------------

The result register and its res_data nets gained no load. The 1.1 Liberty
models, read back by ``make eco1_read_views``, still move the result port's
clock-to-output a little, because the 28 new flops beside the result
register have a leaf buffer on the result register's gated clock net:

.. list-table::
   :header-rows: 1

   * - Result port at the pins
     - 1.0
     - 1.1
   * - Setup of res_ready, SS / FF
     - 57 / 26 ps
     - 57 / 27 ps
   * - Hold of res_ready, SS / FF
     - 188 / 117 ps
     - 187 / 116 ps
   * - Clock to out, SS
     - 378 to 550 ps
     - 395 to 564 ps
   * - Clock to out, FF
     - 213 to 313 ps
     - 222 to 318 ps

The sign-off port check passed on both, and the interface budgets keep over
200 ps (integration notes, "Port timing"). The AXI read data comes 43 ps
later at SS (669 to 712 ps at the pin), because its cone was copied, and
stays well inside its 1.0 ns budget.

The LEF and the pin order of 1.1 equal 1.0's byte for byte, and both
Liberty models have exactly 1.0's ports.

Trials that decided the stage
-----------------------------

Each trial ran the ECO stage and read the flow's own timing, then the
sign-off command where noted.

1. Copying the full cones of the new and changed registers (1,127 cells)
   missed setup by 342 ps at SS, because the copied row adders had none of
   the 1.0 layout's repair.
2. Taking nets of the 1.0 layout wherever 65,536 random patterns matched cut
   the copy to 256 cells, but the pending bit then read a write-decode net
   of another address (-977 ps from axi_awaddr). Since then every reuse is
   proved with z3, and that one match is refused.
3. With proved reuse, the row register missed by 291 ps, because the RTL
   chose the row after the hold_q mux behind rows that arrive at 1,120 ps.
   The RTL patch now judges the first beat and the second-beat register
   apart and lets hold_q choose last.
4. Repair of the new cells alone met setup, but the row bank's clock gate on
   a leaf net made that bank 64 ps late and the core_clk skew 88.5 ps. The
   gate is now fed from the last-level tree net that puts its bank nearest
   the median arrival, tried net by net.
5. The first sign-off of the ECO failed clocks (107 ps slew on 29 clock
   pins, all 28 new flops on one leaf of the result register's tree) and
   frozen (7 start cells moved by one site in repair). The 28 flops now
   share a new leaf buffer, at most three other new sinks go on a leaf, and
   repair runs with every start cell locked and no cell moves.
6. The crossing check then read 8.7 ps at FF on the new row crossing, and a
   clock gate fed from the cfg_clk root moved that whole tree. Gates are now
   fed only from last-level nets, and every crossing end is padded to 45 ps
   in the estimate, which gives 26.5 ps extracted.

Not checked
-----------

* Paths through the SRAM macros rest on typical-only views, so every figure
  of them, and power and IR drop, are estimates, as in 1.0.
* The equivalence check of sign-off compares the final netlist with the
  patched synthesis with scan_en held low. The reuse proofs cover only the
  nets they pair.
* The hold repair works on estimated wires. Its margins (10 ps and 45 ps)
  were set from the gap seen between estimate and extraction in trial 6, not
  derived.
