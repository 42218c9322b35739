Testbench at any clock period
=============================

The testbench was written for the 0.938 ns clock. Run at other periods with
the 1.2 sources of ``c053e35`` (``+period_ns`` and other seeds), four of its
runs failed in Verilator::

    0.833 ns  errors,relu_regs,ring_lost  seed 1   CHECK FAILED core 21235 ring 1771: PROG_LAST, port 2 cycles off: ring write not taken in cycle 21159 as planned
    0.832 ns  errors,relu_regs,ring_lost  seed 11  MISMATCH core 15796 ring 1314: ring read of 00 returned 01, expected 00
    0.86 ns   errors,relu_regs,ring_lost  seed 3   MISMATCH core 17954 ring 1544: ring read of 01 returned 04, expected 84
    0.830 ns  ring_xfer_reset             seed 3   MISMATCH core 676 ring 56: ring_out 2131200, expected a refused response for address 05

Causes
------

At 0.833 ns the bench toggled ``clk`` every ``period_ns / 2.0``, which the
simulator rounds to its 1 ps precision: 0.417 ns, so the simulated period
was 0.834 ns (a small test printed the edges at 0.418, 0.835, 1.252 ns). The
ring-write aiming computed with 0.833 ns, drifted, and planned a write a
cycle early.

At 0.832 and 0.86 ns the rising ``clk`` edges fell on odd picoseconds, where
the bench put every ``ring_clk`` edge. A copy of the bench that prints each
ring edge that meets a ``clk`` rising edge showed one just before each
failure (ring edge 1298 at 12,988.769 ns for seed 11 at 0.832 ns, ring edge
1528 at 15,286.931 ns for seed 3 at 0.86 ns). At such an edge the aiming
counted that ``clk`` edge as the first after the ring edge, while the core's
synchronizer samples the ring stop's old request there, so the core took the
write one cycle later than planned and the model judged the wrong meeting.

At 0.830 ns the same copy, with the time of each ``rst_n`` change, showed
``rst_n`` falling on the ``clk`` falling edge at 556.931 ns, the instant of
the ``ring_clk`` edge that ends ring cycle 55 and judges request 6 of ring
cycle 54. The model took the reset first and expected a refusal. The ring
stop judged the request with the state before the edge and passed it to the
core, and the bench then waited for a response that the model had already
closed. The RTL and the model's rule are both right. The two events had no
order: which one a simulator takes first at one instant is its own choice
(the simulator that ``tools/`` names passed the same case). At 0.938 ns ring
edges can meet ``clk`` falling edges as well, since both fall on odd
picoseconds there, and only the seeds tried had missed it.

The bench also counted in 0.938 ns cycles where the ring sets the time: a
core reset of 48 cycles is 40.0 ns at 0.833 ns, under the four
``ring_clk`` periods that the specification said it covers, and
``ring_xfer_reset`` stepped every cycle only up to offset 40, where the
acknowledge arrives at 0.938 ns.

Fix
---

- The bench runs at a 1 fs precision and computes every clock edge from its
  number: ``clk`` edge ``e`` at 1 ps + ``e`` x P/2 rounded to the nearest
  even femtosecond (exact for any period given to 0.1 ps), ``ring_clk``
  edges 5 ns apart on odd femtoseconds (the seed's odd picosecond plus
  251 fs). No ring edge can meet a ``clk`` edge of either polarity. The
  aiming works from these edge times, and so do the waits on the ring phase.
  In Verilator the simulator's time read inside a class came back rounded
  to whole nanoseconds at the finer precision, so the bench no longer reads
  it there.
- The interface specification, *Core reset*, gives the minimum as 40 ns and
  48 cycles, whichever is longer, with what the ring stop needs. Every reset
  length, sweep bound and step of the bench follows from the period
  (testbench notes, *Clocks at any period*).
- The sweep below then found one check of the model stricter than the
  specification: at 0.833 ns, ``random`` seed 3 in the four-state simulator,
  a refusal left in ring cycle ``r+8`` because a passing frame took ``r+7``.
  The model now lets such a refusal wait a cycle for each frame that takes
  its slot, as the specification says of every response.

Results
-------

``make bench-sweep`` runs every one of the twelve runs at 0.75, 0.830,
0.832, 0.833, 0.86, 0.938 and 1.0 ns with seeds 1 to 16 on the 1.2 sources,
in Verilator (the sign-off command's simulator) and in the four-state
simulator; a case passes only in both. At ``a276a96`` (started 10:07 UTC on
2026-12-26, six processes, beside a ``make signoff`` run on eight threads)::

    cases: 1344 run in Verilator and the four-state simulator, 1344 passed, 0 failed
    wall time 344 s, 6 processes at once on one thread each, time-out 300 s a run

Five more periods, among them one whose half is an odd number of
femtoseconds (``make bench-sweep BENCH_SWEEP_ARGS="--periods 0.7777 0.8001
0.83333 0.9173 0.9999"``, same commit and seeds), passed as well::

    cases: 960 run in Verilator and the four-state simulator, 960 passed, 0 failed
    wall time 267 s, 6 processes at once on one thread each, time-out 300 s a run

The run before it, at ``9a5a89b``, failed only the ``random`` case above (1
of 1,344). On the sources of ``c053e35`` the same sweep failed 24 cases:
``errors,relu_regs,ring_lost`` with 3 of 16 seeds at 0.832 ns, all 16 at
0.833 ns and 4 at 0.86 ns, and ``ring_xfer_reset`` with seed 3 at 0.830 ns.
CI runs a sample, ``make ci-bench-sweep`` (0.75, 0.833 and 1.0 ns, seeds 1
and 2, 144 cases in about 40 s).

At 0.938 ns the stimulus of releases 1.0, 1.1 and 1.2 stays as it was, cycle
for cycle, in every run but two, for seeds 1 and 2:

.. list-table::
   :header-rows: 1

   * - Run, seed 1
     - Before
     - After
     - Why
   * - ``core_reset``
     - 4,039 cycles
     - 4,018 cycles
     - the write refused after both resets waits for the ring's release and four ring cycles, not 130 cycles
   * - ``ring_xfer_reset``
     - 26,534 cycles
     - 27,792 cycles
     - every cycle stepped up to 45 ns after the request, not 40 cycles

With the final bench the signed-off results of 1.2 hold on the tops: the
mutation run of ``pim_channel`` catches 29 of 30 and 19 of 20 (the same two
survivors), the partition's passes, coverage is 100% of lines and branches
in all five configurations, and the planted faults of 1.0 (six), 1.1
(seven) and 1.2 (seven) are each caught, in runs of ``signoff --only`` on the
sources of ``9a5a89b``. The whole sign-off of all five configurations with
the final bench is top run record 20.

Not checked here: the survivors' proofs model the 0.938 ns clock (half
periods of 0.469 ns) and were not run again at another ratio; the speed
grade will run them at its own.
