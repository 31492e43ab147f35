First full run
==============

The first layout at LANES = 2 went from the tree of commit 5cbd22c to a
routed, filled GDS with ``make layout views`` (about
two minutes at eight threads), and the whole sign-off ran on it
(``signoff run signoff/diaspore_spmm.toml -j 8``, about 17 minutes).

Layout
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, SS (ps)
     - Hold WNS, FF (ps)
     - Notes
   * - place, ideal clocks
     - -29.7
     - not timed
     - port buffers added for the sign-off port rule
   * - cts, estimated wires
     - +27.0
     - +9.7
     - 1,658 hold buffers, utilization 61.0%
   * - global route
     - +28.6
     - +6.3
     - 1,847 tracks of overflow on the first routes, 4 after repair
   * - route
     - not timed
     - not timed
     - 0 router violations
   * - finish, extracted
     - +34.3
     - +6.5
     - 65,776 cells and taps

The clock tree stage first put the 107 cfg_clk registers that exchange data
with core_clk at 121 ps against 301 ps for their core_clk partners. A buffer
chain after the cfg_clk port brought them to 295 ps. The SRAM clock pins hang
on a branch from the root net and arrive at 199 to 235 ps, near the registers,
so no SRAM input needed a hold buffer.

Sign-off
--------

The run ended in SIGNOFF FAIL with 24 checks passed. The failing lines::

    FAIL  structure    4 of 6 items passed
            fail constant_output: 10 constant outputs not listed under [[allow]] ...
            fail unread_input: 77 unread inputs not listed under [[allow]] ...
    ERROR power        power.macro_mw: fakeram7_256x32 must be a macro of the layout ...
    ERROR ir           power.macro_mw: fakeram7_256x32 must be a macro of the layout ...
    FAIL  sdc          17 of 21 items passed
            fail input_delay/func: scan_in[0], ... no [[timing.port]] gives input_ns
    ERROR record       runs/signoff.csv has no row for diaspore_spmm

Setup slack was +41.9 ps at SS and hold +7.0 ps at FF, skew 19.9 ps, clock
slew at TT 40.4 ps, 0 DRC violations beyond the stock markers, LVS clean.

Causes and fixes:

* structure: the ten constant bits are the reserved bit of every result slot
  and the lane bits that the slot order fixes at LANES = 2 (slots 0 and 2 hold
  lane 0). The 77 unread inputs are address bits 1 and 0, write-data byte 3,
  whose registers have no field there, and fill bits 64 to 127. All are as the
  interface specifies, so they are listed under ``[[allow]]`` with reasons.
  The structure check passed alone afterwards.
* sdc: the locked limits budget the scan ports only in shift mode. The func
  constraints time them at 500 ps, which the configuration now states. The
  sdc check passed alone afterwards.
* power and ir: the locked limits name the LANES = 1 x macro. This stays open
  in ``signoff/pending`` until the limit is restated, and the project's own IR
  check stands in.
* record: waits for a run without an error.

Second run
----------

With the configuration fixed, a second whole run on the same layout
(``signoff run signoff/diaspore_spmm.toml -j 8 --record``, 15 minutes) passed
26 checks with the same slack, and wrote ``runs/signoff.csv``. Power and ir
stayed open on the locked macro table. The only failure was the pending row
for record, which no longer covered a failing item and was removed::

    FAIL  record       0 of 1 items passed
            fail pending/*: nothing fails under the pending row diaspore_spmm:record: remove the row
    SIGNOFF FAIL diaspore_spmm (not signed off): 26 passed; failed: record; open: power, ir

.. list-table::
   :header-rows: 1

   * - Check
     - First run
     - Second run
   * - structure
     - FAIL (10 constant outputs, 77 unread inputs)
     - PASS
   * - sdc
     - FAIL (scan ports in func mode)
     - PASS
   * - power, ir
     - ERROR
     - open (pending)
   * - record
     - ERROR (no runs/signoff.csv)
     - written
