Releases 1.2.1 and 2.0.1 patches
================================

Releases 1.2.1 and 2.0.1 mend two faults of the top's core reset that every
earlier release has, in the same way on both speed grades. ``make
resetfix-src`` copies ``rtl/`` and ``tb/`` twice and applies the earlier
patches of each grade, then ``rtl.patch`` and ``bench.patch`` from this
folder: ``build/resetfix/src`` holds release 1.2 with the mend and
``build/9600/resetfix/src`` release 2.0 with it. The configurations
``pim_channel-resetfix`` and ``pim_channel_9600-resetfix`` read those copies.
The partitions do not change.

The mend
--------

``rtl.patch`` changes three things.

- The ring domain's two reset synchronizers (``u_ring_reset_sync`` and
  ``u_ring_core_reset_sync``) become ``pim_reset_sync_sampled``, whose second
  register has no asynchronous clear and samples the first. Before, the
  output fell with ``rst_n`` or ``ring_rst_n`` at any time in a ``ring_clk``
  period, and the ring stop read it as data in its 23-bit output register,
  both state bits, ``req``, ``cancelled``, the held-field clock gate's enable
  and its reset logic. Paths of different length from that net, and each
  flop's own metastability window, let those registers disagree about the
  edge at which the reset arrived, so that one request could get two
  responses or none. Now the registers see each reset change one edge after
  the sampling register, all at the same edge. The release of both resets
  is as before, and their assertion reaches the stop one ``ring_clk`` edge
  later (*Interface specification*, *Ring reset* and *Register ring*).
- The instruction buffer's entry clock gates and the packer's two byte
  registers take their write enables through ``write_rst_n``, the reset
  stage that is low from cycle ``X+1`` (``pair_rst_n``). A fourth
  ``INSTR_BYTE`` that reached them in cycle ``X+1`` or ``X+2`` of a core reset
  was stored before, because the entries have no reset and ``byte_write``
  comes from the command port register, which the reset clears only at the
  edge that ends ``X+2``. The same holds for a ring write of the fourth byte
  that the core performs in ``X+1`` or ``X+2``.
- ``pim_channel`` connects ``write_rst_n``.

No other storage without a reset takes a request's write in cycles ``X+1``
and ``X+2``: the ring target's read data register is loaded only by the
access of a request that the stop raised before, and the operand buffer's
writes are cut in the partitions by the same reset stage.

The core reset minimum stays 40 ns and 48 ``clk`` cycles. The stop drops
its request at the latest 30 ns after ``rst_n`` falls, while the core's
request synchronizer is held in reset until after ``rst_n`` rises.

Testbench
---------

``bench.patch`` brings the reference model to the ring stop's new view of
both resets and adds the test ``reset_byte``. The stop sees ``rst_n`` fall
at the first ``ring_clk`` edge after it, so a read judged in the ring cycle
of the fall is passed on and refused 5 ring cycles after its request. After
``ring_rst_n`` falls in ring cycle F the stop works through the edge that
ends F, so a frame from ring cycle F-1 still leaves and a request from F-1
is taken and abandoned. The bench starts no ring reset while a ring write
waits to be judged, because the core may perform that write, and the model
can't tell whether it did. The model no longer marks the program unknown
after a core reset, since requests in cycles ``X`` to ``X+2`` are lost and
earlier ones complete.

``reset_byte`` loads 32 ``MUL`` instructions, entry e reading row e, then
writes the pointer and three bytes of a ``MUL`` of row e+9. ``rst_n`` falls
at 0.1 to 0.9 of cycle ``X`` with the fourth byte on the command port in
cycle ``X``, ``X+1`` or ``X+2``, and in four more cases as a ring write that
the core takes in ``X+1`` or ``X+2`` (aimed as in release 1.2). A run of the
32 entries with an accumulator readout in every cycle shows that the entry
kept its ``MUL``. The test ends with three ring cases: a read judged in the
ring cycle of a core reset's fall, and a passing frame and a read in the
ring cycle before a ring reset's fall. It runs with ``core_reset`` as
``+test=core_reset,reset_byte``, since the sign-off command allows twelve
runs.

On the unmended copies (releases 1.2 and 2.0 with this bench patch) every
case with the byte in ``X`` or ``X+1`` and every ring case fails, and the
``X+2`` cases pass, at 0.938 and 0.833 ns::

    reset_byte: rst_n falls at 0.10 of cycle X = 872, fourth byte for entry 3 in cycle X+0 on the command port: entry 3 expected to keep MUL of row 3, 8 errors
    reset_byte: rst_n falls at 0.10 of cycle X = 2151, fourth byte for entry 21 in cycle X+2 on the command port: ..., 0 errors

On the mended copies every case passes. All twelve runs passed on both
mended copies at seeds 1 and 2, at 0.938 ns and 0.833 ns respectively, in
Verilator and in the four-state simulator, and the bench sweep's CI sample
(0.75, 0.833 and 1.0 ns, seeds 1 and 2, 72 cases) passed on the 1,066 MHz
copy. These runs used the simulators outside the sign-off command.

In 48 instrumented runs, 306 transfers were refused because a core reset cut
them: 75 at 5 ring cycles after the request, 230 at 6 and one at 7. Cut
transfers that returned the whole word answered after 6 to 9 ring cycles.

Against the 1.2 bench on the mended RTL, ``core_reset`` and
``ring_xfer_reset`` stop at the watchdog and ``reset_min`` fails, because
the old model expects the old reset timing. Of the runs that pass with both
benches, three change their cycle count: ``random`` seed 2 (6,861 to 6,602
cycles at 0.938 ns in Verilator, 6,009 to 7,943 at 0.833 ns in the four-state
simulator), since a ring read taken just before a ring reset is now
abandoned one ring cycle later and the random stream moves on from there,
and ``reset_min`` seed 2 at 0.833 ns (7,317 to 7,305), where the old model
marked the program unknown twice. Every other run gives the old count.

The packer's reset gate can't be seen at the ports, because after a core
reset the byte count is 0 and the next instruction writes both packer bytes
again before any store. A fault there would survive the bench.

Reset skew test
---------------

Zero-delay simulation can't show the fault that the sampled synchronizers
mend, because every register that reads a reset sees its fall at the same
instant. ``make reset-skew`` gives each register its own time. Yosys
reduces the ring stop, the ring target, the three reset synchronizers and
the core's reset stages, wired as in ``pim_channel`` (``tests/reset_skew/``),
to plain gates and flops. Each flop then samples its input 1 to 60 ps
before the clock edge, at an offset drawn per flop and per layout, and a
change within 3 ps of that instant settles either way. The harness sends
ring reads and writes and lets ``rst_n`` or ``ring_rst_n`` fall up to 100 ps
before the edge that judges a request, or before any later edge of its
transfer, over 48 layouts. It checks that each request gets exactly one
well-formed response and that the stop takes the next request afterwards.
``checks/reset_skew.py`` runs it and fails on a crash, a time-out, a line it
can't parse or a missing verdict.

.. list-table::
   :header-rows: 1

   * - Count, 7,680 requests
     - 1.2 copy
     - 1.2.1 copy
     - 2.0.1 copy
   * - Double responses
     - 122
     - 0
     - 0
   * - Lost responses
     - 272
     - 0
     - 0
   * - Malformed responses
     - 746
     - 0
     - 0
   * - State splits
     - 222
     - 0
     - 0
   * - Verdict
     - TEST FAIL
     - TEST PASS
     - TEST PASS

``make reset-skew`` runs both mended copies and ``make reset-skew-before``
the 1.2 copy, which must fail. The mended copies also passed at seeds 1 to
8, with 300 ps of skew, and with a 15 ps metastability window. With 1 ps of
skew the 1.2 copy still fails with 55 errors, from the flops' separate
metastability alone. The model has no gate or wire delays, settles
metastability within the cycle, draws the offsets rather than taking them
from a layout, and drives no forwarded frames.

Planted faults
--------------

Each patch in ``faults/`` plants one slip in the mended 1.2.1 copy, and
``make resetfix-src`` carries it onto the 2.0.1 copy. Both configurations
list all three, and the bench's ``core_reset,reset_byte`` run catches each.

.. list-table::
   :header-rows: 1
   :widths: 28 40 32

   * - Patch
     - Slip
     - First mismatch (0.938 ns, seed 1)
   * - ``reset_fix_entry_ungated``
     - The entries' clock gates take the fourth byte without the reset gate
     - a readout of the run shows the new ``MUL``
   * - ``reset_fix_ring_core_async``
     - ``u_ring_core_reset_sync`` back to an asynchronous clear on its output
     - a refused response 2 ring cycles after the request, expected 5 to 7
   * - ``reset_fix_ring_reset_async``
     - ``u_ring_reset_sync`` back to an asynchronous clear on its output
     - no frame leaves in the ring cycle after the ring reset's fall

The ECO
-------

Each grade's top is changed by a functional ECO on its released layout
(``flow/pim_channel/resetfix.tcl``): the 1.2 top for 1.2.1 and the 2.0 top
for 2.0.1. ``flow/lib/eco_patch.py`` compares the released top's synthesis
with the mended one endpoint by endpoint and rebuilds each endpoint that
differs from the mended synthesis' cells. The new enables differ from the
old only while the reset stage is low during a write of the fourth byte to
one entry, which uniform random patterns hardly reach: at 8,192 of them the
patch found one entry of 32 and the packer's bits in part, and the sign-off
equivalence check failed 394 registers. So half of the 16,384 patterns hold
the command port's and the ring stop's address at ``INSTR_BYTE``, a write,
the sequencer in ``IDLE`` and the byte count at 0, 1 or 3. The two new
synchronizer registers stay off the scan chains, as every synchronizer
register does, and the old ones are removed. The patch reads each input port
through its port buffer.

The new cells go on free sites beside their logic, where no wire on M2
crosses, and only the nets whose pins changed are routed again; every other
cell stays where it was, at its size, and every other wire is held. The
spare groups are left for later fixes in metal. Figures are in top run
record 25.

Continuous integration
----------------------

``make ci`` runs ``resetfix-src``, ``reset-skew`` and the bench, coverage
and mutants of both mended configurations beside the other steps, and the
reset skew test's own tests (``tests/test_reset_skew.py``) with the
project's tests. The mutants of the 1.2 and 2.0 tops, whose RTL and bench
are frozen, run in ``make signoff`` alone.

Mutants
-------

The mutation runs of both mended tops leave the two survivors of every
earlier release (``u_sequencer.drain_count[1]`` inverted, and
``core_rst_n`` stuck at 1 in the ring stop's request logic). ``make
prove-mutants-resetfix`` and ``make prove-mutants-resetfix-9600`` run their
proofs on the mended copies, with the ring path cut to the new
synchronizers.
