ECO 3: STATUS during a core reset (releases 5.1 and 3.1)
========================================================

The fault
---------

A STATUS read whose sampling cfg_clk edge is the first cfg_clk edge of a
core reset returned core in reset (bit 3) together with the state from
before the reset. The register block forms STATUS from ``core_pending``,
``core_loading``, ``core_pass_open`` and ``fifo_level`` as they come from
the core. Those core registers clear at the edge that ends the reset's
first cycle, and that is also the edge at which such a read samples them,
while ``core_rst_q`` already stands at 1. The interface document says that
bits [1], [2] and [15:8] read 0 while the core is in reset, and that
descriptor pending reads 0 except at the first cfg_clk edge after a COMMIT
answered OKAY. The read path is the same in every release from 1.0 to 5.0.

The mend is ``eco/eco3/rtl.patch``. It masks the four core inputs with
``core_rst`` where ``cfg_regs`` forms STATUS and leaves the COMMIT flight
bit as it is, so a COMMIT answered OKAY at the reset's first edge still
reads as pending one cfg_clk edge later. The same patch applies to the RTL
of 5.0 and of 3.0, whose ``cfg_regs`` are the same.

The test
--------

The bench patches (``eco/eco3/tb.patch`` for the bench of 5.0,
``eco/eco3/lane1/tb.patch`` for that of 3.0, the same test at other line
numbers) add ``test_status_reset``. It runs at the end of the reset_core
run, because the sign-off command allows twelve bench runs, and alone as
``+test=status_reset`` (``make eco3_status``). Each sub-case first reads
STATUS to show that the planned state is there, then starts a reset of
minimum length and checks from the bench's own cycle count that the read
or the COMMIT landed on the planned edge.

.. list-table::
   :header-rows: 1

   * - Sub-case
     - STATUS before
     - Expected
     - RTL of 5.0 and 3.0
     - RTL of 5.1 and 3.1
   * - Read at the reset's first cfg_clk edge, pass open, 48 chunks sent
       and res_ready low
     - 0x00003004
     - 0x00000008
     - 0x0000300C
     - 0x00000008
   * - Same read, tile load running
     - 0x00000002
     - 0x00000008
     - 0x0000000A
     - 0x00000008
   * - Same read, descriptor pending
     - 0x00000005
     - 0x00000008
     - 0x0000000D
     - 0x00000008
   * - COMMIT answered at the reset's first edge, read one edge later
     - 0x00000006
     - 0x00000009
     - 0x00000009
     - 0x00000009

``make eco3_status_bad`` runs the patched benches on the RTL of 5.0 and
3.0 and must see them fail, and it does. The fourth sub-case cannot fail
on the old RTL, because the core state has already cleared one edge
later; it pins the documented exception. The first version of the test
was a thirteenth run of its own, and the first sign-off of 5.1 failed its
design check on that (``bench/runs: 13 runs (at most 12)``), so the test
moved into the reset_core run.

Layout
------

The change is a few gates in the cfg domain, but a metal-only fix on the
spares of 5.0 and 3.0 would have needed a spare plan, a proof of the
rewired nets and a splice for each of two layouts. Both flows rebuild from
RTL in minutes on this machine, so 5.1 and 3.1 were laid out again from
synthesis with the settings, outline, pins and pin order of 5.0 and 3.0
(``make eco3``, ``make eco3_lane1``). Their settings files source the
released ones and change only the spare map's header, and for 3.1 one
clock-tree setting.

5.1 closed at its first run. The first run of 3.1 stopped in the clock-tree
stage::

    cts: 8183 core registers at 257.0 ps, macros now at 253.5 ps
    Error: cts.tcl, 196 cts: the macros are clocked at 253.5 ps, less than 15 ps ahead of the registers at 257.0 ps

A copy of the stage with the check taken out showed where the branch
lost its lead. The tree's root buffer stood at (84.7, 16.7) um, 16 um east
of 3.0's, with seven loads against five, so the branch's trunk buffer
received the clock at 107.8 ps against 91.4 ps in 3.0. Beyond the trunk
the branch was as in 3.0: the x copies' buffers, each driving one clock
pin, reached them at 232 to 236 ps, and the FIFO macros' buffers, each a
BUFx4 driving a read and a write clock pin, at 265 to 267 ps. 3.0 had
passed with a lead of 15.2 ps. The tree stage now takes each macro's
buffer from the settings by its number of sinks (``macro_branch_buffers``),
with BUFx4 for the rest as before, and 3.1 gives the two-pin FIFO macros a
BUFx6f. In the same copy that put every macro clock pin at 233.3 to
237.7 ps and the branch's mean 21.8 ps ahead, where a BUFx8 gave 23.1 ps. The branch can only
be delayed, so it stays under the 30 ps that the stage aims for, as in
3.0.

Because the tree stage is shared, 2.0, 3.0, 4.0 and 5.0 were built again
with the changed stage and compared with builds of the stage before the
change (3.0 and 5.0 in the working build, 2.0 and 4.0 in a clone of
5409d5d): the routed DEFs and spare maps of all four are byte for byte
the same.

The flow's own timing at each stage (ps, setup at SS, hold at FF):

.. list-table::
   :header-rows: 1

   * - Stage
     - 5.0
     - 5.1
     - 3.0
     - 3.1
   * - Placement, ideal clocks, setup
     - +30.3
     - +37.0
     - +52.0
     - +53.4
   * - Clock trees after repair, setup / hold
     - +21.7 / +9.9
     - +27.9 / +10.0
     - +40.0 / +10.0
     - +32.1 / +10.0
   * - Global route after repair, setup / hold
     - +27.0 / +9.3
     - +28.0 / +9.6
     - +41.8 / +10.0
     - +33.7 / +9.6
   * - Global route overflow (tracks on edges)
     - 4
     - 1
     - 2
     - 6
   * - Router violations
     - 0
     - 0
     - 0
     - 0
   * - Routed, filled, extracted, setup / hold
     - +32.7 / +6.55
     - +31.1 / +7.86
     - +48.6 / +8.58
     - +37.4 / +6.96

Sign-off
--------

The sign-offs of the working build ran on cb7949f (``make signoff-5.1``
and ``make signoff-3.1`` with ``SIGNOFF_ARGS=--record``). Each passed 28
checks and wrote its record rows, and its read-back and own checks all
passed. From the reports (sign-off figures, and the own checks where
named):

.. list-table::
   :header-rows: 1

   * - Figure
     - 5.0
     - 5.1
     - 3.0
     - 3.1
   * - Setup slack, func at SS
     - +42.4 ps
     - +37.3 ps
     - +55.3 ps
     - +43.6 ps
   * - Hold slack at FF
     - +7.91 ps
     - +7.89 ps
     - +7.10 ps
     - +7.42 ps
   * - Placed cells
     - 66,127
     - 66,446
     - 36,904
     - 36,867
   * - Power at the workload, TT
     - 80.14 mW
     - 79.96 mW
     - 67.51 mW
     - 67.52 mW
   * - IR drop VDD / VSS (sign-off)
     - 0.88% / 0.61%
     - 1.14% / 0.80%
     - 1.63% / 1.09%
     - 1.52% / 1.30%
   * - core_clk skew SS / FF (own)
     - 17.5 / 19.3 ps
     - 23.0 / 21.7 ps
     - 19.5 / 12.9 ps
     - 17.8 / 14.6 ps
   * - Crossing hold slack at FF (own)
     - 38.2 ps
     - 31.6 ps
     - 40.5 ps
     - 32.8 ps
   * - Coverage, mutants
     - 100% / 100%, 30 / 20
     - 100% / 100%, 30 / 20
     - 100% / 100%, 30 / 20
     - 100% / 100%, 30 / 20

The figures of 5.0 and 3.0 are those of the release run of 4f09f77. The
worst setup path of 5.1 is in a scan adder
(``s2_mant_small`` to ``s3_leading_zeros`` of ``g_scan[1]``), and that of
3.1 runs from an accumulator control register to the non-finite row
register. Hold at FF stays the thinnest margin on both. The views of 5.1
and 3.1 read back with a LEF and pin order equal to those of 5.0 and 3.0.
The STATUS test failed on the RTL of 5.0 and 3.0 in both runs, as it must
(``make eco3_status_bad``).

CI (``.ci/run`` with an empty HOME and only the system directories on
PATH) first stopped after 7 seconds: the system's Python refused packages
from pip. With the packages in a virtual environment (5986e4a) it passed
in 26.1 minutes, beside the sign-off of 3.1, and on 97efffa in 21.6
minutes with the machine to itself.

In a clean clone of 2851c68 with an empty build folder, ``make
signoff-5.1``, ``make signoff-3.1`` and ``make moved_checks``, each with
``SIGNOFF_ARGS=--release``, ran in 79.5 minutes, each step with exit 0.
They rebuilt 5.0, 5.1, 3.0 and 3.1 with routed DEFs and spare maps byte for
byte equal to the working build's, and gave::

    SIGNOFF PASS diaspore_spmm_eco3: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS diaspore_spmm_eco3_lane1: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with every read-back and own check passed, and the moved checks,
including the placed checks of 3.1 and 5.0, passed. The whole ``make
signoff`` over all ten releases was not run: at about five hours it would
not have ended within the time left for this work.

What was not checked
--------------------

* The test reads STATUS in one reset phase only: core_rst_q rises in the
  core cycle just before the read's cfg_clk edge. When a reset starts on a
  cfg_clk edge, its first cfg_clk edge with core in reset comes two core
  edges later, after the core registers have cleared, and that phase is
  not tested.
* Releases 1.0 to 5.0 are not mended and keep the fault. Their RTL,
  layouts and figures are unchanged.
* The macro branch of 3.1 leads the registers by 21.8 ps at placement
  parasitics, against 30 ps aimed for and 15 ps required.
* No metal-only fix on the spares of 5.0 and 3.0 was tried, so 5.1 and
  3.1 need every mask.
