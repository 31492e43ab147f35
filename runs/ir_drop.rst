Static IR drop
==============

The block's grid carries VDD and VSS on M1 and M2 rails under every row, on
M5 and M6 straps every 5.4 um and on M7, M8 and M9 straps every 10.8 um. The
block's supply pins are its M8 and M9 straps. The specification allows 3% of
the supply on each rail at the workload's activity, which is 21 mV at the
typical corner's 0.7 V.

The sign-off command could not judge power and IR drop on this layout,
because its locked limits give a macro power only for the LANES = 1 x macro
(see ``signoff/pending``). ``make ir_drop`` stands in for both checks until
the lock is restated. We ran it on the final layout in ``build/pd/final``,
built from the flow of commit f3ea6db. No layout stage was rerun.

How the check runs
------------------

``make ir_drop`` runs the testbench's workload (``+test=workload
+case=workload``) twice on the final netlist in the simulator, through the
wrapper ``scripts/ir_drop_tb.sv``. The first run must pass, and it prints the
stream's window (``stream_start_ns`` 306 and ``stream_end_ns`` 2808). The
second run dumps every cell pin of the block over exactly that window into
``build/ir/workload.vcd`` (2.0 GB, 1.5 minutes). ``scripts/ir_drop.tcl`` then
reads the final DEF, the typical Liberty views, the extracted parasitics,
``constraints/func.sdc`` with propagated clocks and the VCD, adds the macro
power and runs ``analyze_power_grid`` on each rail. The whole target takes
about seven minutes, half of it in reading the VCD.

Three settings follow the sign-off command rather than the tools' defaults:

* Each rail is fed over its block pins on M9 only, the highest layer of the
  pins. The script removes the M8 pin shapes in its own session.
* M8 and M9 get 0.4 ohm a square (``set_layer_rc -resistance 0.01`` at their
  40 nm minimum width), because the technology LEF has no resistance and the
  platform's RC table leaves these two layers too low for the analysis. The
  other layers and the vias take the platform's RC table.
* Each macro's stated power is added to the power that its Liberty view
  gives it. The specification counts a 128x64 macro and a 256x32 macro at
  2 mW each. We count each 256x64 x copy at 4 mW, since it holds the bits of
  two 256x32 macros. That figure is the project's assumption until the lock
  is restated.

Results
-------

From ``build/ir/ir_drop.log``::

    ir_drop: VCD window 306.0 to 2808.0 ns
    ir_drop: activity of 241742 of 241742 pins (100.0%) from build/ir/workload.vcd
    ir_drop: power 95.5 mW at 0.70 V: cells 45.7 mW, macros 27.8 mW by Liberty and 22.0 mW stated (3 fakeregfile_128x64 at 2.0 mW, 4 fakeram_256x64 at 4.0 mW)
    ir_drop: VDD fed over 20 pin shapes on M9
    ir_drop: VSS fed over 20 pin shapes on M9
    ir_drop: VDD worst drop 9.07 mV (1.30% of 0.70 V) at (53.00, 91.06) um, pin u_nz_fifo.g_word\[2\].u_ram.u_macro/VDD
    ir_drop: VSS worst drop 8.05 mV (1.15% of 0.70 V) at (53.00, 90.67) um, pin u_nz_fifo.g_word\[2\].u_ram.u_macro/VSS
    ir_drop: PASS: worst drop 1.30% within 3%

.. list-table:: Power at the workload's activity, typical corner
   :header-rows: 1

   * - Group
     - Power (mW)
   * - Sequential
     - 24.5
   * - Combinational
     - 14.2
   * - Clock network
     - 7.0
   * - Macros, by their Liberty views
     - 27.8
   * - Macros, stated figures
     - 22.0
   * - Total
     - 95.5

.. list-table:: Static drop per rail
   :header-rows: 1

   * - Rail
     - Worst drop
     - Share of 0.7 V
     - Limit
     - Mean drop at the cell pins
   * - VDD
     - 9.07 mV
     - 1.30%
     - 21 mV (3%)
     - 1.53 mV
   * - VSS
     - 8.05 mV
     - 1.15%
     - 21 mV (3%)
     - 1.24 mV

The analysis's own summary prints a total power of 67.7 mW. It lists a
macro's stated power in place of its Liberty power, but the currents that it
solves carry both, as the trial below shows.

Where the drop is
-----------------

On both rails the worst nodes are the supply pins of the three nonzero FIFO
macros at the north edge. Their VDD pins see 9.1, 8.6 and 5.8 mV, and those of
the four x macros 3.5 to 3.9 mV. The worst standard cells (8.1 mV on VDD, 7.8
mV on VSS) sit in the top row just east of the first FIFO macro, at (30.4,
106.1) um in the 12 um gap between the first two FIFO macros. Among them is
``macro_clkbuf3299``, which drives that macro's clocks. Away from the FIFO
macros no 20 um square of the core drops more than 3.7 mV. The M9 pins run
over the whole die height every 10.8 um, so no point lies far from a feed
point. The drop follows the macros' current, not the distance from the pins.

Decision
--------

The worst rail uses 1.30% of the 3% budget and leaves 11.9 mV, so
``flow/pdn.tcl`` stays as it is and the layout was not rebuilt. There is
therefore no "after" layout. Before the script was written, we tried the
settings in one session with the same inputs, which shows what each of them
contributes:

.. list-table:: VDD drop by setting
   :header-rows: 1

   * - Feed points
     - Macro power
     - VDD worst drop
   * - M8 and M9 pins
     - Liberty only
     - 6.99 mV (1.00%)
   * - M9 pins
     - Liberty only
     - 7.59 mV (1.08%)
   * - M9 pins
     - Liberty and a stated 0 mW
     - 7.59 mV (1.08%)
   * - M9 pins
     - Liberty and the stated figures (the check)
     - 9.07 mV (1.30%)

Failing inputs
--------------

The script was seen to fail on each of these inputs:

.. list-table::
   :header-rows: 1

   * - Input
     - Result
   * - ``LIMIT_PCT=0.1 make ir_drop``
     - ``FAIL: worst drop 1.30% over the limit of 0.1%``, make exits 2
   * - ``VCD=build/ir/nothing.vcd``
     - ``FAIL: missing build/ir/nothing.vcd``
   * - A VCD with an unknown command in its header
     - ``FAIL: error: STA-0800`` (unknown vcd command)
   * - ``LIMIT_PCT=abc``
     - ``FAIL: LIMIT_PCT must be a percentage above 0, not 'abc'``

Not checked
-----------

* The sign-off command's own power and ir checks did not run. Its earlier
  workload run on the final netlist gave the window 304 to 2806 ns, which has
  the same length as ours.
* The macro figures rest on typical-only views of the SRAM macros and on the
  stated figures, so the drop is an estimate.
* Current density was not judged, since the kit gives no limit. Dynamic drop
  and decoupling were not analyzed.
* Only the typical corner was analyzed, which is the sign-off command's power
  corner.
* The gate-level run simulates every Vt flavour with the kit's RVT models and
  without delays. A scan of the first 30 million lines of the VCD found no
  net that changed twice in one time step, so no glitch is counted.
* The chip's drop down to the block's M8 and M9 pins comes on top of these
  figures.
* ``make ir_drop`` needs the final layout, so CI does not run it. The failing
  inputs above were run by hand.
