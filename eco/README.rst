Release 1.1 patches
===================

Release 1.1 adds the ReLU on write-back (``SHIFT.RELU``), the read-only
register ``FEATURES`` and the partition input ``bc_relu``. It is made as an
ECO, so ``rtl/`` and ``tb/`` stay as released and the change lives here as
patches. ``make eco-src`` copies ``rtl/`` and ``tb/`` to ``build/relu/src``
and applies ``rtl.patch`` and ``bench.patch`` there, and the configurations
``pim_channel-relu`` and ``pim_bank_pair-relu`` read that copy. Every patch is
``diff -ruN a/... b/...`` without timestamps, for ``patch -p1`` in the copy.

Testbench
---------

``bench.patch`` changes the reference model and the testbench. The model
clamps a negative requantized result to zero when ``RELU`` is set at the
close, keeps ``RELU`` in bit 7 of ``SHIFT`` with the same reset and run
rules as the shift field, and reads ``FEATURES`` as 0x01. Everything else,
the cycle-by-cycle comparison included, is as in ``tb/README.rst``.

The sign-off command allows twelve runs, and release 1.0 already has
twelve. A run may therefore name several tests, separated by commas, which
follow one another in one simulation. The first test of such a run starts
from power-up as it always did, and its stimulus is the same as in its own
run, cycle for cycle (we compared the ``+verbose=3`` logs of ``readout`` and
``errors`` with those of the combined runs up to the end of the first test).
A later test starts with a core reset of the minimum length (48 cycles at
0.938 ns). Both new tests also run
alone (``+test=relu_data``).

.. list-table::
   :header-rows: 1
   :widths: 18 62 10

   * - Run
     - What the ReLU test covers
     - clk cycles
   * - ``readout,relu_data``
     - ``relu_data``: negative results in every lane of every partition, kept with ``RELU`` clear and zero with it set, at ``SHIFT`` = 0. Zero and positive results unchanged. Saturation to -128 and 127 at shifts 0 and 4. Rounding half up at shifts 1 and 2, where -0.5 gives zero and -1.5 gives -1 and then zero. Back-to-back closes over three loop passes: tiles closed by the next ``MUL`` with a ``WB`` 5 steps later, five closes by flag in consecutive steps (six holding-row loads in a row) with a ``WB`` 6 steps after the last, readouts in every cycle, at four values of ``SHIFT``. A sum left open by one run and closed by the next run's first ``MUL``, with ``RELU`` changed in between both ways. ``RELU`` written during a run: dropped, ``PROG_DROP`` set, the run's closes and the next run's keep negative results
     - 2,122 after the 702 of ``readout``
   * - ``errors,relu_regs``
     - ``relu_regs``: ``SHIFT`` read back from the ring after writes with bit 7 set from either port, bits 6 and 5 unused. ``FEATURES`` writes from either port ignored with no error. ``FEATURES`` read in ``IDLE``, in ``ISSUING`` (a run waiting for strobes) and in ``DRAINING``. A probe write of ``RELU`` from the ring and from the command port during a run, each dropped with ``PROG_DROP`` while ``SHIFT`` reads back unchanged. Mode-register and ring writes of ``SHIFT`` in the same cycles, both ways round, where the mode-register value reads back and reaches the holding row. An abort and a ring reset in mid-run leave ``RELU``, a core reset clears it, each checked by the closes that follow. ``errors`` itself expects ``FEATURES`` at 0x0C, which it read as unused in 1.0
     - 6,706 after the 6,459 of ``errors``

The bench cannot see which ``clk`` cycle the core uses for a ring access,
and ``DRAINING`` lasts only 8 cycles. For that state the test aborts a run
that waits for strobes at 25 points, two cycles apart, across a ring read of
``FEATURES``. A probe in a scratch copy of the RTL that printed the run
state at each access found 3 to 5 of the 25 accesses in ``DRAINING`` for
seeds 1 to 7, and the rest in ``IDLE`` and ``ISSUING``.

All twelve runs of ``pim_channel-relu`` take 9.9 s of processor time
(``errors,relu_regs`` 1.8 s, ``readout,relu_data`` 0.4 s). The bench,
design and coverage checks of the configuration take 74 s on two cores, and
coverage of the patched RTL is 100% of lines and branches.

Planted faults
--------------

Each patch in ``faults/`` plants one slip in the patched copy and is listed
under ``[[fault]]`` in ``signoff/pim_channel_relu.toml``. All seven were
caught by ``signoff run signoff/pim_channel_relu.toml --only faults``, which
took 5.7 minutes on two cores.

.. list-table::
   :header-rows: 1
   :widths: 22 42 14 22

   * - Patch
     - Slip
     - Run
     - First mismatch
   * - ``relu_always``
     - The requantizer clamps negative results whether ``RELU`` is set or not
     - ``readout,relu_data``
     - ``gdb_rd_data`` of a holding row, in the ``readout`` part
   * - ``relu_lane_missing``
     - Lane 13 of each partition is wired without the ReLU
     - ``readout,relu_data``
     - ``bank_wb_data`` byte 13
   * - ``relu_late_capture``
     - The lanes take ``bc_relu`` through a register under the holding row's capture gate, so a new ``RELU`` applies one close late
     - ``readout,relu_data``
     - ``bank_wb_data`` of the first close with ``RELU`` set
   * - ``relu_read_missing``
     - The ring read of ``SHIFT`` leaves ``RELU`` out of bit 7
     - ``errors,relu_regs``
     - ``SHIFT`` reads 0x05 after 0x85 was written
   * - ``relu_written_in_run``
     - ``RELU`` is written in any run state
     - ``errors,relu_regs``
     - ``SHIFT`` reads 0x80 after the dropped probe
   * - ``relu_kept_by_reset``
     - The core reset leaves ``RELU`` as it was
     - ``errors,relu_regs``
     - ``SHIFT`` reads 0x80 after a core reset
   * - ``features_missing``
     - ``FEATURES`` reads zero, as an unlisted address
     - ``errors,relu_regs``
     - ``FEATURES`` read in the ``errors`` part

``relu_late_broadcast`` is kept in ``faults/`` but not listed. It delays
``bc_relu`` by one extra register in the spine broadcast, and no port shows
that. ``SHIFT`` changes only in ``IDLE``, so the first holding-row load
after a write of ``RELU`` ends at least nine cycles after the write is on
its port, while the new value reaches the partitions' input register four
cycles after it (five with the patch). Every run passes with it. In the RTL
such a delay changes nothing that the block does. In an ECO netlist the
equivalence checks against the patched RTL would find it, because they
match registers one to one.

Mutants
-------

The mutation run of ``pim_channel-relu`` catches 29 of 30 mutants over all
modules and 19 of 20 in control logic, in 13.2 minutes on two cores. Its
two survivors are the two of release 1.0 (``u_sequencer.drain_count[1]``
inverted, and ``core_rst_n`` stuck at 1 in the ring stop's request logic).
``rtl.patch`` leaves the sequencer, the ring stop, the ring target and the
reset synchronizers as they are, and ``pim_channel`` gains only the
``relu`` and ``bc_relu`` wires, which none of the proved parts reads. The
proofs of ``make prove-mutants`` (see ``tb/README.rst``, *Proofs of the
survivors*) therefore hold for the patched RTL as well. Two mutants of the draw fall on
the ReLU's own line in the requantizer. One inverts a bit of the result that
passes with ``RELU`` clear and is caught by ``latency``; the other inverts a
bit of the zero that replaces a negative result, and only
``readout,relu_data`` catches it.

The mutation run of ``pim_bank_pair-relu``, through the same bench, catches
30 of 30 and 20 of 20, in 1.7 minutes. Its one mutant on the ReLU (the clamp
condition stuck at 0 in one lane) is caught by ``readout,relu_data``.
