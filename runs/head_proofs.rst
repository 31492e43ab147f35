FIFO head mutants
=================

Three hand-made mutants of 4.0's nonzero FIFO survive its bench
(``runs/lowpower_function.rst``, ``tests/unit/head_mutants.tsv``):

============================ ============== ==========================================
Mutant                       File           Change
============================ ============== ==========================================
``slot_source_order``        ``nz_fifo``    a slot loads ``input_data_q`` first and
                                            the macro word second
``macro_takes_every_write``  ``nz_fifo``    the macros write every entry, not only
                                            the overflow
``fifo_read_gate_open``      ``fifo_ram``   the read port's clock gate is always open
============================ ============== ==========================================

Each was argued equivalent in writing. We now prove each equal to 4.0's
``nz_fifo`` at all of its outputs, by induction over a miter of the two.
The RTL is unchanged.

How it is proved
----------------

``tests/formal/head_proof.sh`` copies ``nz_fifo.sv``, ``fifo_ram.sv``,
``clock_gate.sv`` and the package from 4.0's sources
(``build/lowpower/src/rtl``) and makes a changed copy, ``nz_fifo_mutant``
(with ``fifo_ram_mutant`` for the read gate), by the text and replacement
of the mutant's row in the list. Each edit must match exactly once.
``tests/formal/head_pair.sv`` puts the two side by side on the same inputs,
and sby proves it in prove mode (k-induction) with the smtbmc engine on Z3.

The clocks are modelled as they run. The model has one global step for
each half cycle (``multiclock on``), and the clock gates are the latch
model of the unit benches (``tests/unit/ICGx1_ASAP7_75t_R.sv``), so a
gated register loads only at an edge that its gate passes. The macros are
``tests/formal/fifo_macro.sv``, which behaves as the simulation model: a
write lands after a read of the same address, and a read edge without a
read gives an unknown word. The proof turns every unknown into a value
that is free on every step (``setundef -anyseq``), so the open read gate
hands the head an arbitrary word in each cycle without a refill.

Assumptions are made only on the inputs (``tests/formal/clock_rules.v``
and the miter):

* ``core_clk`` toggles on every step, and reset is held over the first
  five steps.
* ``scan_en`` is 0, since the claim is about functional mode.
* The issue stage asserts ``take`` only while a chunk is held and the pipe
  is not stalled. This is the RTL's second check, taken as the rule of the
  port.

``stall``, ``nz_valid``, ``nz_data``, ``take`` within that rule, and a
reset after the first are free on every step. The RTL's own checks are
written as implications, which the reader does not take, so the script
leaves them out of the copies and ``head_pair.sv`` states the other four
again as assertions on 4.0's registers.

Every assertion is proved, none assumed, from the first reset edge on:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Group
     - Assertions
   * - Bookkeeping of 4.0
     - The RTL's four checks: the level is below the depth at a write, the
       head count is at most ``FIFO_HEAD``, a backlog keeps at least
       ``FIFO_HEAD - 1`` entries in the head, and the backlog is at most
       the level. Then: head count plus backlog equal the level; the level
       plus the input register is at most the depth, and at most one less
       while ``ready_q`` is set; a refill in flight leaves at least
       ``FIFO_HEAD - 1`` in the head; an entry at the read stage has
       landed in its slot; both slot counters stay below ``FIFO_HEAD``;
       ``head_slot_q`` is ``read_slot_q`` advanced by the head count; and
       a refill lands in the slot before ``head_slot_q``.
   * - Outputs
     - ``nz_ready``, ``accepted``, ``chunk_valid``, ``level`` and ``empty``
       equal, and ``chunk_data`` equal while ``chunk_valid`` is set.
   * - Control registers
     - Every pointer, slot counter and valid flag equal in both copies,
       ``refill_slot_q`` while a refill is in flight.
   * - Entries on their way
     - The input register, the capture register and the macro word equal
       while they hold an entry (``input_valid_q``, ``capture_valid_q``,
       ``refill_q``), every slot that holds a landed entry of the head,
       and every macro word from ``head_end_q`` up to the write pointer.

Data registers without a reset start from any value in each copy, so they
are compared only while they hold an entry. Outside the window of waiting
entries the macros may differ, which is what ``macro_takes_every_write``
does, and outside a refill the macro word may differ, which is what
``fifo_read_gate_open`` does.

Depth of the FIFO
-----------------

At the released depth of 128 entries the macros alone are 49,152 bits of
state in the two copies, and the proof did not finish. The time grows
quickly with the depth: about 7 minutes at 8 entries, 16 to 23 at 16, and
at 32 the induction step was still undecided after 50 minutes. ``make head_proofs``
therefore proves a smaller configuration of the same RTL: the script sets
``FIFO_DEPTH`` to 8 and ``FIFO_ADDR_BITS`` to 3 in the copy of the
package, and keeps the head of three registers, the 192-bit entries, the
three macros and all the logic as released. The ready threshold follows
the depth (``FIFO_DEPTH - 2``), as in the RTL.

What this leaves out: the address and pointer widths of the released depth
(7 and 8 bits), the wrap of the pointers at 256 and of the macro address at
128, and the ready threshold at 126 entries. The relation and invariants
are written for any depth, and the three proofs pass at 16 entries as
well. The full-size proof is a miss.

Results
-------

The runs at depth 8 come from ``make -j4 -O head_proofs head_proofs_bad``
on the files of the commit that added the proofs, four jobs side by side,
and those at 16, 32 and 128 entries from the script by hand
(``--depth``). Times are wall times, with
other runs on the machine.

============================ ===== ======================================= ======
Mutant                       Depth Result                                  Time
============================ ===== ======================================= ======
``slot_source_order``        8     proved (base case and induction)        377 s
``macro_takes_every_write``  8     proved                                  536 s
``fifo_read_gate_open``      8     proved                                  445 s
``head_end_misses_refill``   8     fails at the induction step, as it      544 s
                                   should
``slot_source_order``        16    proved                                  980 s
``macro_takes_every_write``  16    proved                                  1015 s
``fifo_read_gate_open``      16    proved                                  1351 s
``macro_takes_every_write``  32    base case held, induction undecided at  50 min
                                   the script's limit of 3,000 s
``slot_source_order``        128   stopped unfinished: the base case was   24 min
                                   still at its second step and the
                                   induction at its third try
============================ ===== ======================================= ======

The induction closes over a window of four steps (two clock cycles). The
solver needs the window because a clock gate's latch and the previous clock
value are state of the model too, and one cycle fixes them. A first version
with 32-bit counts in ``head_pair.sv`` proved ``slot_source_order`` as well
but took twice as long a step, so the counts are as wide as the pointers.

A passing run ends with::

    head_proof: slot_source_order (nz_fifo.sv) against 4.0's nz_fifo, FIFO depth 8, induction over 4 steps, ...
    head_proof: Elapsed clock time [H:MM:SS (secs)]: 0:06:17 (377)
    head_proof: PASS: slot_source_order is equal to 4.0 at the FIFO's outputs, and the relation and the head invariants are inductive

The failing case
----------------

``head_end_misses_refill`` leaves ``refill`` out of the enable of the head
end's clock gate, and the bench kills it (stalls/workload, cycle 549).
``make head_proofs_bad`` runs the same proof on it and must see it fail,
and does::

    head_proof: FAIL: the relation is not inductive
    head_proof: line 150: assert (gold.head_end_q == mutant.head_end_q);
    head_proof: line 151: assert (gold.head_slot_q == mutant.head_slot_q);
    head_proof_killed: failed as it should

The base case of four steps holds, because no refill can happen that soon
after reset, and the induction step finds related states that one step
takes to different head ends. A bounded search from reset on the same
model (``head_proof.sh --mutant head_end_misses_refill --bmc 24``, by hand,
1,526 s) found a real trace, which breaks the same two assertions at step
18: after reset five entries are accepted back to back, the fifth goes to
the macros, a capture makes room, and at the next edge the refill moves
4.0's head end to 4 while the mutant's stays at 3::

    head_proof: FAIL: a trace from reset breaks an assertion
    head_proof: line 150: assert (gold.head_end_q == mutant.head_end_q);
    head_proof: line 151: assert (gold.head_slot_q == mutant.head_slot_q);

A search of 16 steps (654 s) found none, and the search of 24 steps found
no failing step before 18.

Not checked
-----------

* The released depth of 128 entries (above).
* The proof is two-state. X from power-up is modelled as any value, but
  X propagation through the logic is not.
* Scan mode. With ``scan_en`` set every clock gate opens, and the scan
  chains, which are stitched at layout, are not in the RTL.
* ``fifo_macro.sv`` stands for the macro as the simulation model does. The
  macro's own timing and its behaviour on a read and write of one address
  in one cycle, which 4.0 never does, rest on that model.
* The RTL's checks, as written, are not run by the proof. Their content is
  stated again in ``head_pair.sv``.
