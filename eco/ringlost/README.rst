Release 1.2 patches
===================

Release 1.2 adds ``ERR.RING_LOST`` (bit 7), which reports a ring write lost
to a mode-register write in the same core cycle, and ``FEATURES`` bit 1,
which announces it. The change is a metal-only fix on the 1.1 top, so
``rtl/``, ``tb/`` and release 1.1's patches in ``eco/`` stay as they are.
``make lost-src`` copies ``rtl/`` and ``tb/`` to ``build/ringlost/src`` and
applies ``eco/rtl.patch`` and ``eco/bench.patch``, then ``rtl.patch`` and
``bench.patch`` from this folder. The configuration ``pim_channel-ringlost``
reads that copy. Every patch is ``diff -ruN a/... b/...`` without
timestamps, for ``patch -p1`` in the copy.

Testbench
---------

``bench.patch`` changes the reference model and the testbench. In the model
``ERR`` has eight bits, with ``RING_LOST`` cleared by a one in bit 7 from
either port and set by the meetings of the interface specification
(*Lost ring writes*), and ``FEATURES`` reads 0x03.

The 1.1 model checks ring writes by transaction, because the bench cannot
see which ``clk`` cycle the core takes them in. A ring write that meets a
mode-register write of the same register in every cycle of its transfer is
lost whichever cycle that is, so the model sets ``RING_LOST`` there by the
same rules. A ring write that meets such writes in only some cycles, or a
packer write beside a packer write of the other port in some cycles, is
refused by the model as ambiguous stimulus.

Aiming a ring write at a core cycle
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The new test ``ring_lost`` needs a ring write and a mode-register write in
one core cycle, and the ones before and after it. A frame on ``ring_in`` in
ring cycle ``r`` is judged at the ``ring_clk`` edge that ends ring cycle
``r+1`` (interface specification, *Register ring*). From there the core's
synchronizer takes a fixed number of ``clk`` cycles in a zero-delay
simulation, counted from the cycle that ends with the first ``clk`` edge
after that ring edge. Ring edges fall on odd femtoseconds and ``clk`` edges
on even ones at every period, so the two never coincide and that first edge
is always defined (testbench notes, *Clocks at any period*). The bench
computes the time of every edge of both clocks from its number, so it can
name that cycle in advance for any ring cycle.

The test first measures the delay from the ports. It sends four ring reads
of ``LOOP0_COUNT`` at different phases while the command port writes
``LOOP0_COUNT`` in every cycle with the number of that cycle. A read that
the core performs in cycle ``a`` returns the value written on the port in
cycle ``a-2``, so each read gives its own access cycle. The four must give
the same delay, which is then handed to the model. On the patched RTL it is
2 cycles at every phase measured (seed 1 at 0.938 ns: 100.749 to 800.749 ps
from the ring edge to the ``clk`` edge, the same cycles as before the ring
edges moved 251 fs off the picosecond).

From then on the bench puts each ring request into a chosen ring cycle,
works out the core cycle ``a`` that will take it, and drives the
mode-register write on the port in cycle ``a-1``, so that both reach the
registers in cycle ``a``. The model applies the ring write in cycle ``a``
beside the port's request, with the rules of the specification, and checks
that the core took it in the planned cycle. Every meeting is logged, for
example::

    ring_lost: START in IDLE: ring 01 to 00 taken in cycle 14111 (IDLE), port 00 to 00 reaches the registers in cycle 14111, RING_LOST set
    ring_lost: START, port -1 cycles off: ring 01 to 00 taken in cycle 14601 (IDLE), port 00 to 00 reaches the registers in cycle 14600, RING_LOST not set

The verdict in the log is the model's. The block's verdict is read back
through the ring (``ERR`` and the registers written) and compared with the
model and with the value that the test expects.

Changed 1.1 checks
~~~~~~~~~~~~~~~~~~

The 1.1 tests run unchanged on the 1.2 model, with these exceptions.
``FEATURES`` is read as 0x03. Two 1.1 checks read ``ERR`` after a ring write
that met mode-register writes to the same register in every cycle of its
transfer: ``errors`` (a ring clear of ``STEP_IDLE`` beside writes of 0x00 to
``ERR``) now expects 0x84, and ``relu_regs`` (``SHIFT`` from both ports in
``IDLE``) now expects 0x80 and clears it. The clear of all errors writes
0xff instead of 0x7f, so that it clears ``RING_LOST`` too. These follow from
the specification's rule, since both meetings lose a ring write in
``IDLE``.

Runs
~~~~

The sign-off command allows twelve runs, so ``ring_lost`` joins ``errors``
and ``relu_regs`` in one run, as 1.1 did. It starts with a core reset of the
minimum length and also runs alone (``+test=ring_lost``).

.. list-table::
   :header-rows: 1
   :widths: 18 62 10

   * - Run
     - What ``ring_lost`` covers
     - clk cycles
   * - ``errors,relu_regs,ring_lost``
     - The access delay, measured at four phases. ``CTRL``: a ring ``START`` lost to a mode-register write of 0x00 in ``IDLE`` (the run does not start) and taken with the port's write one cycle before or after; a ring ``ABORT`` lost in ``ISSUING`` (the run goes on and issues all its steps); a meeting in ``DRAINING``. ``ERR``: a ring clear of ``STEP_IDLE`` lost in ``IDLE``, writes of zero in ``ISSUING`` and in ``DRAINING``. ``PROG_LAST`` with the port's write 2 cycles before to 2 cycles after (only the meeting loses the ring's value and sets the bit), and every other program register with equal data from both ports. ``SHIFT`` and the ``INSTR_BYTE``/``INSTR_PTR`` pair in ``ISSUING`` and ``LOOP1_START`` in ``DRAINING``: both writes dropped, ``PROG_DROP`` and no ``RING_LOST``. A ring ``INSTR_BYTE`` as first to fourth byte beside a port ``INSTR_PTR`` write, a ring ``INSTR_PTR`` beside a port third and fourth byte, and both ports on ``INSTR_PTR`` and on ``INSTR_BYTE``, each followed by a run whose step count shows the entry in which the instruction landed (an ``end0`` NOP with two extra passes: 20 steps at entry 5, 14 at entry 2). ``FEATURES``, addresses 0x0D and 0x7F, ``LOOP2_COUNT`` beside ``SHIFT`` and ``ERR`` beside ``PROG_LAST``, none of which sets the bit. Clears of bit 7 from the ring and from the port, writes of zero to bit 7 from both, the port's clear in the cycle of a loss (the bit stays set) and in the cycle after (cleared), a ring reset that leaves the bit and a core reset that clears it. ``ERR`` and ``FEATURES`` read in ``IDLE``, in ``ISSUING`` and in ``DRAINING``, where the read is aimed at the middle of the 8 cycles
     - 15,543 after the 13,165 of ``errors,relu_regs``

All twelve runs of ``pim_channel-ringlost`` take 7.5 s of simulation, and
the bench, design and coverage checks 55 s on four threads. Coverage of the
patched RTL is 100% of lines (425) and branches (157). The same command on
``pim_channel-relu`` passes as before (7.2 s, 100% of 420 lines and 155
branches), since 1.1's copy takes none of these patches.

``ring_lost`` alone also passed with seeds 2 to 9, and
``errors,relu_regs,ring_lost`` with seeds 2 to 5, each measuring a delay of
2 cycles. These runs used a local Verilator build outside the sign-off
command and are not part of CI.

Planted faults
--------------

Each patch in ``faults/`` plants one slip in the patched copy and is listed
under ``[[fault]]`` in ``signoff/pim_channel_ringlost.toml``. All seven were
caught by ``signoff run signoff/pim_channel_ringlost.toml --only faults``,
which took 272 s on three threads.

.. list-table::
   :header-rows: 1
   :widths: 24 40 14 22

   * - Patch
     - Slip
     - Run
     - First mismatch
   * - ``ring_lost_never_set``
     - No meeting sets ``RING_LOST``
     - ``errors,relu_regs,ring_lost``
     - ``ERR`` reads 0x04 after the ring write to ``ERR`` that ``errors`` loses, expected 0x84
   * - ``ring_lost_other_register``
     - A ring write meeting a mode-register write of any register sets the bit
     - ``errors,relu_regs,ring_lost``
     - ``ERR`` reads 0x80 after a ring fourth byte beside a port ``INSTR_PTR``
   * - ``ring_lost_in_run``
     - A program-register meeting sets the bit in every run state
     - ``errors,relu_regs,ring_lost``
     - ``ERR`` reads 0x82 after the ``SHIFT`` meeting in ``ISSUING``
   * - ``ring_lost_byte_missing``
     - A ring ``INSTR_BYTE`` lost to a port ``INSTR_PTR`` does not set the bit
     - ``errors,relu_regs,ring_lost``
     - ``ERR`` reads 0x00 after a ring first byte beside a port ``INSTR_PTR``
   * - ``ring_lost_clear_bit``
     - The clear looks at bit 6 of the written value instead of bit 7
     - ``errors,relu_regs,ring_lost``
     - ``ERR`` reads 0x80 after the port's clear in ``relu_regs``
   * - ``ring_lost_ring_reset``
     - The ring reset clears ``RING_LOST`` as well
     - ``errors,relu_regs,ring_lost``
     - ``ERR`` reads 0x00 after a ring reset, expected 0x80
   * - ``features_ring_lost_missing``
     - ``FEATURES`` reads 0x01, as on release 1.1
     - ``errors,relu_regs,ring_lost``
     - ``FEATURES`` read in the ``errors`` part

Note that ``ring_lost_other_register`` passes the ``errors`` part, although
that part writes ``LOOP1_COUNT`` from the ring while the port writes
``SHIFT`` in every cycle, because the 1.1 test clears ``ERR`` there without
reading it.

Mutants
-------

The mutation run of ``pim_channel-ringlost`` catches 29 of 30 mutants over
all modules and 19 of 20 in control logic, in 498 s on four threads. Two
drawn mutants were set aside by the command's rule (RAM pins) and two proved
equivalent, and all were redrawn. The two survivors are those of releases 1.0
and 1.1 (``u_sequencer.drain_count[1]`` inverted, and ``core_rst_n`` stuck
at 1 in the ring stop's request logic). No mutant of the draw falls on the
new ``RING_LOST`` logic. Three fall in the register file's write decode, and
``latency`` or ``opwrite`` catches each.

``rtl.patch`` leaves the sequencer, the ring stop, the ring target and the
reset synchronizers as they are, so the survivors' proofs apply to the
patched RTL. ``make prove-mutants-ringlost`` runs them on the copy that
``make lost-src`` writes. It passed in 189 s: the sequencer's survivor
equal and its caught mutant different, the ring stop's survivor proved in
142 s, and its caught mutant's counterexample found at step 151 in 43 s.

Continuous integration
----------------------

``make ci`` runs ``lost-src``, ``ci-bench-pim_channel_ringlost`` and
``ci-mutants-pim_channel_ringlost`` in that order beside the other steps,
from the start of CI, on ``CI_BESIDE_THREADS`` (6) threads. The other steps
use ``THREADS`` (8 in ``.ci/run``) of the machine's 15 cores. Each step
keeps its own ``--out`` folder, and CI fails when either chain fails. With
four threads the three steps took 1 s, 55 s and 498 s (554 s together,
measured with ``make ci`` restricted to them). CI took 1,041 s before
release 1.2. The whole ``make ci`` with the new steps beside the others
passed on a fresh clone of ``0f63c2c`` in 1,388 s, while a sign-off run of
``pim_channel-ringlost`` shared the machine.
