===========================================
One-lane derivative (release 3.0): function
===========================================

Function at LANES = 1
=====================

Release 3.0 is the RTL of 1.3 elaborated with ``DIASPORE_LANES`` set to 1.
Its bench is the bench of 1.3 with ``lane1/tb.patch``, and its vectors are
the eleven cases of ``tests/cases/lane1``, written by ``python3
model/gen_cases.py --lanes 1``. The simulator runs below go through
``scripts/bench_runs.py``, four at a time. The sign-off command ran its own
build of the bench.

The bench of 1.3 at one lane
----------------------------

``make lane1_bench_1.3`` runs the bench of 1.3, unpatched, on the one-lane
RTL and cases. Since that bench reads its cases from ``tests/cases``, the
runs start in a folder whose ``tests/cases`` is ``tests/cases/lane1``. Five
of the twelve runs fail, each only on a check of split chunks, which
LANES = 1 never makes::

    ERROR [flags] core cycle 1943: flags: no split chunk reached the port
    ERROR [flags] core cycle 2369: rounding: no split chunk reached the port
    ERROR [passes] core cycle 6447: passes round A: no split chunk reached the port
    ERROR [passes] core cycle 31905: passes round C: no split chunk reached the port
    ERROR [random] core cycle 3185: random: no split chunk reached the port
    ERROR [axi] core cycle 22999: non-finite events: no non-finite beat left with
          res_ready low in its cycle, or none in a split chunk
    bench_runs: FAIL: 5 of 12 runs failed: 05_flags_flags 06_passes_passes
          07_random_random_1 08_random_random_2 12_axi_short

The flags and random runs also report that random res_ready never met a
split chunk's beats. The target passes only when exactly these five runs
fail and every error names split chunks.

The patch makes the split report and the split part of the non-finite event
check depend on the loaded case planning split chunks, and adds the plusarg
``+case_root`` for the folder of the case folders.

.. list-table::
   :header-rows: 1

   * - Run
     - Bench of 1.3
     - Patched bench
   * - workload, stalls (workload), stalls (random), longrows
     - pass
     - pass
   * - flags
     - fail (flags and rounding, no split chunk)
     - pass
   * - passes
     - fail (rounds A and C, no split chunk)
     - pass
   * - random, seeds 1 and 2
     - fail (no split chunk)
     - pass
   * - reset_core, reset_cfg, reset_both
     - pass
     - pass
   * - axi
     - fail (non-finite events, no split chunk)
     - pass

The first one-lane cases of the nonfinite case made the patched bench fail
in the axi run too (``nonfinite case: descriptor 3 is not a probe``). Every
third probe used an x row that is NaN in lane 1 alone, which gives a finite
row at one lane. The generator now moves such a value into lane 0 when it
writes one lane, in the nonfinite and interrupts cases, and the released
cases were written again byte for byte.

Results
-------

``make lane1_bench`` passes all twelve runs of ``lane1/design.json`` at
LANES = 1::

    bench_runs: PASS: 12 of 12 runs passed (2.5 s wall, --jobs 4)

``make lane1_bench_match`` runs the patched bench at LANES = 2 with the
default root beside the bench of 1.3, over the twelve runs of
``eco/eco2/design.json``, and compares the bench's printed lines and every
output port in every core_clk cycle::

    bench_runs: PASS: 12 of 12 runs passed, 279 bench lines and 159214 port
          cycles identical (5.9 s wall, --jobs 4)

``make lane1_bench_match_bad`` gives the comparison a copy of the patched
bench whose split report returns at once where the case plans splits. It
fails as it should, on the five runs that report splits::

    05_flags_flags: FAIL: first difference at bench line 3: ref 'flags: 106
          split chunks of 106 planned, first beat with res_ready low 18, second
          beat late 20' new 'rounding case: 105 chunks, 46 fill rows, ...
    bench_runs: FAIL: 5 of 12 runs failed: 03_stalls_random 05_flags_flags
          06_passes_passes 07_random_random_1 08_random_random_2

``make lane1_root_2`` gives the patched bench at LANES = 1 the root
``tests/cases``, and ``make lane1_rtl_2`` runs the derivative's bench
(``lane1/design.json``) on the RTL at LANES = 2. Both fail in all twelve
runs, and the first error of every run is the ID check::

    ERROR [workload] core cycle 23: ID reports LANES = 1, case workload was
          written for LANES = 2
    ERROR [workload] core cycle 23: ID reports LANES = 2, case workload was
          written for LANES = 1

``make lane1_function`` runs ``signoff run signoff/diaspore_spmm_lane1.toml
--only lock,design,bench,coverage,mutants -j 4``. It ran once before the
flags pass below was added (16.3 minutes) and three times after it (16.0,
17.5 and 16.6 minutes, the last two on the files as they stand here, with
the same figures). In the first three runs lock, bench, coverage and
mutants passed and design failed on one item, because
``constraints/lane1/func.sdc``, which ``lane1/design.json`` names, did not
exist. The constraints of the derivative (``constraints/lane1/func.sdc``
and ``shift.sdc``) are not part of this work, and they came into the tree
before the last run, which ended::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 7 s
    PASS  bench        16 of 16 items passed, 933 s
    PASS  coverage     3 of 3 items passed, 934 s
    PASS  mutants      2 of 2 items passed, 993 s
    SIGNOFF PARTIAL diaspore_spmm_lane1 (not signed off): 5 passed

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - With the flags pass
     - Bar
   * - Bench runs passed
     - 12 of 12
     - 12 of 12
     - every run
   * - Lines covered
     - 537 of 537 (100%)
     - 537 of 537 (100%)
     - 90%
   * - Branches covered
     - 203 of 203 (100%)
     - 203 of 203 (100%)
     - 90%
   * - Mutants caught, all modules
     - 29 of 30
     - 30 of 30
     - 26 of 30
   * - Mutants caught, control
     - 20 of 20
     - 20 of 20
     - 14 of 20

In every run one more mutant was proved equivalent, and the command set
aside eleven that change only a RAM's idle pins, unused reads or scan mode,
and drew others in their place. The workload run gave 1,000 chunks per
1,000 cycles, a row latency of 36 cycles and a tile-load stall of 256
cycles.

The survivor of the first run was a stuck bit in the zero test of the
first reduce adder of the accumulator::

    survivor 30 (all): fp_add.sv:24: u_datapath.u_accum.g_lane[0].u_add_01.a[28]
          stuck at 0 in 'a[30:23] == 8'd0'

It takes partial 0 for a zero when its biased exponent is 32, which no
row of the one-lane cases reached. The one-lane flags case now ends with a
pass of carried rows whose only nonzero term has a biased exponent with one
bit set or one bit clear, once in each partial and once in the closing
segment. On a copy of the RTL with this one adder changed, run by hand
with ``scripts/bench_runs.py``, the flags run failed at row 30751, whose
sum 0x102e354f (exponent 32) came out as 0, and the other eleven runs
passed. In both later sign-off runs the flags run caught mutant 30. The
released LANES = 2 cases do not carry the pass.

``make model_tests`` passes its 59 tests, among them the one-lane vectors
against the generator and the byte-for-byte comparison of both case folders
with what the generator writes now. With one line of
``tests/cases/lane1/flags/expect.hex`` changed, and with the first line of
``desc.hex`` naming the wrong command, two vector tests failed each time
(run by hand, then the files were written again).

Not checked
-----------

The structure check needs the final layout of 3.0, which does not exist, so
its lists of constant outputs and unread inputs were taken from the RTL and
the synthesized netlist (``make lane1_synth``). There the twelve lane and
reserved bits of res_data are tied low, and fill_data[127:32], the two low
address bits of each AXI channel, axi_wdata[31:24] and axi_wstrb[3] are
not read. scan_in and scan_out also show there, as at LANES = 2, because the
chains are stitched in the layout. Gate-level runs, equivalence and the
rest of sign-off wait for the layout.

The comparison at LANES = 2 shows that the patched bench drives the same
stimulus and prints the same lines. It cannot show that a check which would
have passed still runs, because such a check prints nothing. The split
checks run where ``n_splits`` is above zero, and every LANES = 2 case that
reaches them plans splits.
