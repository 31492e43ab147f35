LANES trial
===========

The specification asks for about 50,000 placed cells and lets LANES be 1 or 2
after trial synthesis. We synthesized and placed the full RTL at both values
with the same scripts (``make place`` with ``LANES=1`` and ``LANES=2``, RTL of
commit 02a4813 plus the control files as they stood that hour), and counted
the cells.

.. list-table::
   :header-rows: 1

   * - LANES
     - Synthesized cells
     - Flops
     - Clock gates
     - Cell area (um2)
     - Placed cells
     - Core (um)
     - Placed WNS, SS, ideal clocks
   * - 1
     - 31,568
     - 8,239
     - 56
     - 4,637
     - 32,435
     - 159.8 x 79.9
     - +65.7 ps
   * - 2
     - 56,273
     - 13,581
     - 71
     - 8,177
     - 57,956
     - 209.5 x 104.8
     - +47.4 ps

Placed cells exclude taps and end caps and include the scan flops and the
buffers of repair. LANES = 2 lies 7,956 cells from 50,000 and LANES = 1 lies
17,565 from it, so the block is built at LANES = 2. Its cell area also matches
the plan's estimate of 7,700 to 8,500 um2, while LANES = 1 reaches little more
than half of it.

At LANES = 2 synthesis estimated the clock missed by 19 ps on the path from the
second-beat select of the result register to ``res_data``. That output is
moved straight onto a register before the layout is judged.
