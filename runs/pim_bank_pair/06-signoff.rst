Full sign-off of the routed partition
=====================================

The partition ran the whole flow and then the full sign-off. On the extracted
routes the ECO stage found no setup or hold miss. It buffered eight nets whose
slew stood within the 10% margin of its limit, added seven hold buffers on
ends that met hold narrowly, and the router closed the touched nets with no
marker. Every physical and
timing check of sign-off passed.
The verdict is still a failure, because the workload bench fails on the RTL
itself, and the checks that need the workload fail with it::

    PASS  slack        36 of 36 items passed
    PASS  clocks       10 of 10 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    FAIL  bench        0 of 1 items passed
            fail run/test=workload: BENCH FAIL, after: MISMATCH core 464 ring 44:
            gdb_rd_data byte 0 is 40, expected 4c
    SIGNOFF FAIL pim_bank_pair (not signed off): 21 passed; failed: bench,
    coverage, mutants, gatesim, power, ir

The RTL now interleaves each readout slice by four lanes, and the reference
model in the bench still takes eight neighbouring lanes, so every slice
readout mismatches. The same mismatch fails the bench on both netlists. The
layout is not at fault, since equivalence with the synthesized netlist and
with the RTL passed. Power and the static drop were not measured in this
run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow
     - Typical
     - Fast
   * - Setup slack (functional mode)
     - +43.2 ps
     - +177.3 ps
     - +223.7 ps
   * - Hold slack
     - +42.3 ps
     - +26.7 ps
     - +14.4 ps
   * - Mean clock arrival at the registers
     - 207.2 ps
     - 152.6 ps
     - 122.3 ps

Sign-off reads 23.9 ps of clock skew, 8.5 ps of skew at the port registers,
and 33.5 ps of clock-pin slew at the typical corner (limit 60 ps). The router
left no marker, and the deck found no marker beyond the 27,796 in the ten rules
that stock blocks break too. The layout has 4,015 um2 of cells (no fill or
taps), 67.9% utilization with the macros, and 284 mm of signal wire.

Once the reference model had the new slice mapping, the checks that need the
bench ran again on the same layout (bench, coverage, gate simulation, power and
drop). The workload then passes at one column per cycle, and the partition
draws 32.2 mW in it, of which 18.0 mW are the four macros. The static drop is
0.39% against the partition's 0.5%. One bench test still fails on the RTL and
on both netlists alike::

    fail run/test=reset_min,seed=1: BENCH FAIL, after: MISMATCH core 7365 ring 843:
    gdb_rd_valid is 1, expected 0

.. list-table::
   :header-rows: 1

   * - Check
     - Full run
     - After the model's fix
   * - bench
     - workload fails (slice mapping)
     - reset_min fails
   * - coverage
     - not measured
     - not measured (reset_min)
   * - gatesim
     - workload fails
     - reset_min fails on both netlists
   * - power
     - not measured
     - 32.2 mW
   * - ir
     - not measured
     - 0.39% (limit 0.5%)
   * - mutants
     - not run
     - not run

Not checked: coverage and mutants. Power and drop rest on the macros' Liberty
power with 1.5 mW added for each, and on a run without cell delays. Paths into and out of the macros
rest on their typical-only timing view with a 10% derate, so they are
estimates.
