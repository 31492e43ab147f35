Sign-off on the restated limits
===============================

The locked limits now give 4 mW for each ``fakeram_256x64`` x copy and 2 mW
for each ``fakeregfile_128x64``, and they add the die-area goal of 23,794
um2. We ran the whole sign-off twice on the unchanged final layout (built from
the flow of commit 5cbd22c, byte-identical at 950c6c7), with the
configuration of commit ce93686. No layout stage was rerun.

First run
---------

``make signoff`` with the new limits and the old pending list. Power and IR
drop ran for the first time and passed. Both checks failed only on their
pending rows, and the record check asked for the new figure::

    FAIL  power        4 of 5 items passed, 497 s
            fail pending/*: nothing fails under the pending row diaspore_spmm:power: remove the row
    FAIL  ir           2 of 3 items passed, 584 s
            fail pending/*: nothing fails under the pending row diaspore_spmm:ir: remove the row
    FAIL  record       20 of 21 items passed, 0 s
            fail listed: 1 figures are not in runs/signoff.csv (--record writes them): power_mw
    SIGNOFF FAIL diaspore_spmm (not signed off): 26 passed; failed: power, ir, record

The die-area goal passed at 23,793 um2. We removed ``signoff/pending``,
since neither row covered a failing item any more.

Second run
----------

``signoff run signoff/diaspore_spmm.toml --record``, which wrote
``power_mw`` into ``runs/signoff.csv``::

    PASS  power        4 of 4 items passed
            total: 95.27 mW on the run test=workload,case=workload, mode func, corner TT
    PASS  ir           2 of 2 items passed
            drop/VDD: 1.2997 % (at most 3), 9.1 mV at u_nz_fifo.g_word[2].u_ram.u_macro (52.996, 91.056)
            drop/VSS: 1.1534 % (at most 3), 8.07 mV at u_nz_fifo.g_word[2].u_ram.u_macro (52.996, 90.672)
    PASS  goals        4 of 4 items passed
            die_area_um2: 23793 (at most 23794)
    SIGNOFF PASS diaspore_spmm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other figure equals the earlier runs (setup +41.9 ps at SS, hold +7.0
ps at FF, 62,708 placed cells).

Sign-off against the project's IR script
----------------------------------------

``scripts/ir_drop.tcl`` stood in for both checks before (``ir_drop.rst``).
The two agree to within 0.3%:

.. list-table:: Power at the workload's activity, typical corner, mW
   :header-rows: 1

   * - Group
     - Sign-off
     - Own script
   * - Sequential
     - 24.44
     - 24.5
   * - Combinational
     - 14.01
     - 14.2
   * - Clock network
     - 6.85
     - 7.0
   * - Macros, Liberty and stated
     - 49.97
     - 49.8
   * - Total
     - 95.27
     - 95.5

.. list-table:: Static drop per rail
   :header-rows: 1

   * - Rail
     - Sign-off
     - Own script
     - Limit
   * - VDD
     - 9.10 mV (1.30%)
     - 9.07 mV (1.30%)
     - 21 mV (3%)
   * - VSS
     - 8.07 mV (1.15%)
     - 8.05 mV (1.15%)
     - 21 mV (3%)

Both feed each rail over its 20 M9 pin shapes and put the worst node at the
same FIFO macro pin. The sign-off command takes its activity from its own run
of the workload on the final netlist, over 304 to 2806 ns. Our script takes it
from the four-state simulator, whose run prints the window 306 to 2808 ns, so
the two count the same 2,502 ns of stream from different simulations. The
command also extracts its own parasitics, while our script reads the flow's
SPEF. We did not trace the 0.23 mW between them to one of these causes. Both
split the cell power into groups by their own rules, so the rows above differ
more than the totals.

Not checked
-----------

* Power and IR drop rest on typical-only SRAM views and on the stated macro
  figures, so both are estimates.
* Only the typical corner was analysed, which is the command's power corner.
