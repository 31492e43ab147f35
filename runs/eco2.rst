Release 1.3: ECO 2 in metal only on the final layout of 1.2
===========================================================

Release 1.3 resets CTRL to 0x7 and holds irq low for a cfg cycle after
every write to IRQ_STATUS with wstrb[0] set. ``make eco2`` makes the change
in the metal and via layers of the 1.2 layout, with spare gates only. The
figures below come from the whole sign-off run of the 1.3 configuration
(``signoff run signoff/diaspore_spmm_eco2.toml --record``), from ``make
final_checks-1.3``, ``make read_views-1.3`` and ``make eco2_paths``, all on
the layout that commit 7a46034 builds. That run gave SIGNOFF PASS with 29
checks passed (antenna, rebuilt, levels and faults not applicable, and the
record written, not compared). The bench of 1.3 has a record of its own
(``runs/eco2_bench.rst``).

Nets and proofs
---------------

``flow/eco2_plan.py`` reads the final netlist of 1.2 and the synthesized
netlist of the 1.3 RTL. On random patterns exactly the four registers of
``eco/eco2/changed_registers.txt`` change. The registered cfg reset is
taken from the reset flop's D, which is proved to be NOT cfg_rst_n, so the
flop's QN carries the reset low. The write strobe is written from the
ports and axi_awready. Each net of the 1.2 netlist whose random values
match, or for the strobe each net of the irq_status cone, is then proved
with z3::

    eco2_plan: 4 registers change: u_cfg_regs.ctrl_q[0]$_DFF_P_, ... u_cfg_regs.irq_q$_DFF_P_
    eco2_plan: the cfg reset is proved on 4 nets: eco1_019969, net6645, net816, net817
    eco2_plan: the write strobe is proved on 1 nets: _043998_
    eco2_plan: OR(old D, cfg reset) is proved for the CTRL flops and AND(old D, NOT strobe) for irq

The last line proves each new D function against the D of the same flop in
the 1.3 netlist, so the rewired layout is correct before any spare is
picked. A proof that times out stops the plan. The sign-off equivalence
check then compares the final 1.3 netlist with the 1.3 synthesis, and the
rtl check with the 1.3 RTL (both PASS below).

The old D nets of ctrl_q[0] and ctrl_q[1] also drive the staging bytes of
PASS_CHUNKS, START_ROW and LOAD_ROWS, so only the CTRL flop's D pin leaves
each of them.

The spares used
---------------

The plan tries each group with each way of building the gate from one
group's kinds (an OR2x2, or a NOR2x1 and an INVx2, for an OR, and an INVx2
with a NOR2x1 or an AND2x2 for the AND-NOT), and keeps the set with the
shortest estimated wiring that the rules allow: a kind that a group holds
once only from an interior column, and at most one of each pair from a
west-column group. It chose a NOR2x1 and an INVx2 from each of four
west-column groups.

.. list-table::
   :header-rows: 1

   * - Instance
     - Kind
     - Group
     - Function in 1.3
   * - spare_44_nor2_0
     - NOR2x1
     - 44
     - NOR of ctrl_q[0]'s old D and the cfg reset
   * - spare_44_inv0
     - INVx2
     - 44
     - its inverse, the new D of ctrl_q[0]
   * - spare_52_nor2_0
     - NOR2x1
     - 52
     - NOR of ctrl_q[1]'s old D and the cfg reset
   * - spare_52_inv0
     - INVx2
     - 52
     - its inverse, the new D of ctrl_q[1]
   * - spare_37_nor2_1
     - NOR2x1
     - 37
     - NOR of ctrl_q[2]'s old D and the cfg reset
   * - spare_37_inv1
     - INVx2
     - 37
     - its inverse, the new D of ctrl_q[2]
   * - spare_22_inv1
     - INVx2
     - 22
     - inverse of irq_q's old D
   * - spare_22_nor2_0
     - NOR2x1
     - 22
     - NOR of that and the write strobe, the new D of irq_q

The reset comes from net817, a leaf of the reset's buffer tree that already
reaches the CTRL flops and group 44. The connection list is
``eco/eco2/connections.tsv``, and the plan must write the same list, or
``make eco2`` stops.

Coverage left
-------------

The coverage check on the candidate list (before anything is connected)
and on the 1.3 layout gives the same reach, since every used spare is an
INVx2 or a NOR2x1 of a group that keeps its other one::

    spare_coverage: unused INVx2    worst site  21.41 um at (2.727, 88.695)
    spare_coverage: unused NOR2x1   worst site  21.03 um at (2.727, 88.695)
    spare_coverage: unused OR2x2    worst site  21.41 um at (2.727, 88.965)
    spare_coverage: 8 used spares, 24 listed pins checked in the DEF
    spare_coverage: PASS: 60 groups, 1200 cells, worst site distance 21.41 um (kind INVx2), 8 used

Every other kind is at most 21.41 um from every row site, as in 1.2. A copy
of the map that also takes the OR2x2 of group 44 fails at 28.43 um from the
west edge, the case of finding F1, and the list checked against the 1.2
layout, where nothing is connected, fails too.

Routing and nets
----------------

``flow/eco2_route.tcl`` reads the 1.2 DEF, applies the list and routes the
changed nets on M2 to M4, with every other net held as special wiring.
Every clock wire on M2 to M4 within 10 um of a changed pin is surrounded by
a keep-out four tracks wide, cut back within 0.3 um of each changed pin so
that the pins stay reachable. The first try put keep-outs only where a
routed wire had run beside a clock wire, round by round as 1.2 did for its
tie nets. That did not converge here: the cfg registers' clock stubs are
dense, and after 12 rounds 45 wires still ran beside clock wires and the
router left 57 markers. With the keep-outs in place from the start the nets
routed in one round::

    eco2_route: 24 pin connections, 21 changed nets
    eco2_route: 4680 clock keep-outs
    eco2_route: 0 router violations on changed nets or used spares, 19846 between keep-outs and held nets
    eco2_route: 0 changed wires beside a clock wire away from pins, 51 at changed pins

The 51 places are wire pieces within 0.3 um of a changed pin, most of them
at the D pins of the CTRL and irq flops, whose CLK pins lie next to them.
They are a deviation from the rule that new wires keep four tracks from
clock wires, listed in the README.

The 21 changed nets are the eight new nets, the four old D nets, the reset
leaf net817 and the strobe net _043998_ that gain a spare input, and seven
tie nets that lose one. ``scripts/netlist_diff.py`` finds exactly these 21
nets with other connections in the 1.3 netlist than in 1.2, and the
sign-off agrees::

    PASS  frozen       6 of 6 items passed
    PASS  goals        9 of 9 items passed
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=21

Masks
-----

``scripts/mask_diff.py`` compares the 1.3 GDS with that of 1.2 layer by
layer (3.5 minutes a pair)::

    mask_diff: 45 layers compared in 205 s, 12 differ
    mask_diff: PASS: only signal metals and vias differ: M2 drawing 20/0, V1 drawing 21/0, V2 drawing 25/0,
      M3 drawing 30/0, V3 drawing 35/0, M4 drawing 40/0, V4 drawing 45/0, M5 drawing 50/0, V5 drawing 55/0,
      M6 drawing 60/0, V6 drawing 65/0, M7 drawing 70/0

The new wires use M2 to M4 only. M5 to M7 and V4 to V6 change because the
old wiring of the rerouted nets went there (the D net of irq runs 67 um
from its ECO 1 driver), and a net that changes its pins is routed whole.
M1 and every front-end, implant and supply layer are equal. Copies of the
1.3 GDS with spare_40_inv0 moved and with it swapped to SLVT fail
("base layers differ"), and so do the small generated cases in CI.

Timing before and after
-----------------------

Slack in ps from the sign-off command, each mode and corner in a session of
its own.

.. list-table::
   :header-rows: 1

   * - Check
     - 1.2
     - 1.3
   * - Setup, func, SS
     - +41.98
     - +41.98
   * - Setup, shift, SS
     - +2321.5
     - +2303.8
   * - Setup, func, FF
     - +345.5
     - +345.5
   * - Setup, shift, FF
     - +2637.9
     - +2638.0
   * - Hold, func and shift, SS
     - +16.12
     - +16.12
   * - Hold, func and shift, FF
     - +3.809
     - +3.809

The worst paths are those of 1.2, and the FF hold path of 1.2 loses
nothing at the report's resolution of 1 fs. The shift setup slack at SS
fell by 17.7 ps, on a cfg path of 2 ns that still has 2.3 ns to spare.

Paths into the rewired flops (``make eco2_paths``, the flow's extraction,
functional mode, in which the flops capture D):

.. list-table::
   :header-rows: 1

   * - Flop
     - Setup SS, 1.2 / 1.3
     - Hold SS, 1.2 / 1.3
     - Setup FF, 1.2 / 1.3
     - Hold FF, 1.2 / 1.3
   * - ctrl_q[0]
     - 781.5 / 731.7
     - 43.4 / 75.3
     - 873.8 / 848.0
     - 18.5 / 33.1
   * - ctrl_q[1]
     - 790.4 / 716.5
     - 36.4 / 85.1
     - 877.6 / 839.6
     - 15.0 / 40.7
   * - ctrl_q[2]
     - 769.9 / 722.7
     - 56.0 / 87.6
     - 869.6 / 846.2
     - 19.2 / 35.5
   * - irq_q
     - 1563.8 / 412.0
     - 215.8 / 161.3
     - 1772.3 / 695.9
     - 95.8 / 76.9

The CTRL paths start at axi_wdata and gain two gates, which costs setup and
adds hold margin. The worst setup path of irq now starts at axi_awaddr[9]
through the write strobe, where it started at IRQ_STATUS before. In shift
mode the flops capture SI, and the D paths there are not sign-off paths.

Power, skew, crossings and drop
-------------------------------

Power, skew, crossing slack and IR drop from the runs named above:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2
     - 1.3
   * - Power at the workload's activity
     - 95.468 mW
     - 95.469 mW
   * - Skew, SS / FF
     - 31.3 / 21.7 ps
     - 31.3 / 21.7 ps
   * - Crossing slack, SS / FF
     - 51.8 / 26.5 ps
     - 53.2 / 27.2 ps
   * - IR drop, VDD
     - 1.30%
     - 1.30%
   * - SLVT share
     - 3.21%
     - 3.21%

The picture
-----------

.. image:: ../doc/images/diaspore_spmm_eco2.png
   :alt: West part of the 1.3 layout with the eight used spares in yellow
         and the 21 rerouted nets in cyan

``make picture-1.3`` draws the west part of the layout, x from -2 to 70 um,
with the used spares boxed in yellow and the wiring of the 21 changed nets
in cyan. The four groups sit in the west column, and the long cyan run is
the old D net of irq from its driver near y = 17 um.

What was not done
-----------------

No spare flop or clock gate was used, so the clock rules of the
integration notes are still untried on a real fix. The leaf arrivals in the
1.3 spare map are those of 1.2.
