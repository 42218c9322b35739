Releases 1.2.1 and 2.0.1: the core reset mended by ECO on both grades' tops
===========================================================================

The mend of ``eco/resetfix/rtl.patch`` goes onto the released 1.2 and 2.0
tops as a functional ECO (``flow/pim_channel/resetfix.tcl``). This record
gives the three patches that were tried, the layout runs and the sign-off
figures of the working build. The clean ``make signoff`` run is top run
record 26.

First patch: uniform patterns
-----------------------------

``flow/lib/eco_patch.py`` compared 7,901 endpoints of the released and the
mended synthesis with 8,192 uniform random patterns. The new synchronizer
registers have other names than the old ones (a plain flop in place of one
with asynchronous clear), so every register of the ring stop that reads
them compared different and was rebuilt: 44 endpoints, 73 cells added and
85 removed on the 2.0 top. Of the instruction buffer, the patch found the
clock gate enable of entry 0 alone and ten of the packer's twelve bits.

The 2.0.1 layout routed clean (0 router violations, 0 antenna violations,
no start cell moved), but sign-off failed two checks on both grades::

    FAIL  equiv        5 of 6 items passed
          fail registers: 394 of 2168 registers' next states differ from the synthesised netlist: u_instr_buffer.gen_entry[0].entry[0], ...
    FAIL  electrical   12 of 13 items passed
          fail port_buffers: 1 ports meet logic with no buffer or pad between: ring_in_valid

The new enables differ from the old only while the reset stage is low during
a write of the fourth byte to one entry, which 8,192 uniform patterns hardly
reach, so the finder judged 31 entries unchanged. Worse, while rebuilding the
cones that it did find, it took the old ``byte_write`` net as equal to the
new gated one for the same reason, so even the packer bits that it rebuilt
kept the old function. The rebuilt input register of the ring stop read
``ring_in_valid`` straight from the port, past its port buffer.

Second patch: biased patterns
-----------------------------

Half of 16,384 patterns now hold the command port's and the ring stop's
address at ``INSTR_BYTE``, a write, the sequencer in ``IDLE`` and the byte
count at 0, 1 or 3 (``--bias``), and input ports are read through their
port buffers (``--buffered-ports``). The patch found all 32 enables and all
twelve packer bits, 77 endpoints in all. On the 1.2 top it added 125 cells
and removed 114. Sign-off passed equivalence and electrical checks, with
setup +14.2 ps and hold +10.6 ps on 1.2.1. The layout timer read the ring
crossing's bound 10.6 ps short on ``u_ring_target.read_data[7]``, because the
rebuilt output register cones added wire to ``u_ring_stop.held_addr[2]``
(15.4 fF, 176.5 ps), which sign-off did not confirm but which a patch need
not have caused.

Third patch: the ring stop left alone
-------------------------------------

``--replace`` lets each synchronizer's new output register take the place of
the old one: it shares the old register's state in the comparison and drives
its net, and the old register is removed. The ring stop then compares equal
and stays as it is. The patch is what the mend needs and no more.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2.1 on the 1.2 top
     - 2.0.1 on the 2.0 top
   * - Endpoints changed (compared 7,901)
     - 46: 32 entry clock gate enables, 12 packer bits, 2 synchronizer registers
     - 46, the same
   * - Patch cells added, removed
     - 63, 54
     - 61, 54
   * - Nets whose pins change (goal bound: a quarter again)
     - 185 (231)
     - 181 (226)
   * - Cells added with repair, by sign-off (goal)
     - 72 (78)
     - 64 (76)
   * - Cells removed, resized, moved (goal)
     - 54, 0, 0 (54, 0, 0)
     - 54, 0, 0 (54, 0, 0)
   * - Nets rerouted, by sign-off (goal)
     - 194 (231)
     - 184 (226)
   * - Router and antenna violations
     - 0, 0
     - 0, 0
   * - Layout timer at the start, after the ECO: setup, hold
     - -1.9, +10.8 ps; -7.2, +10.7 ps
     - +15.4, +2.7 ps; +15.4, +2.7 ps
   * - Sign-off setup at SS, hold at FF (start release)
     - +22.3 ps, +10.4 ps (+25.3, +10.3)
     - +17.1 ps, +2.8 ps (+18.9, +3.0)

The 1.2 top's worst path in the layout timer is release 1.2's own
``RING_LOST`` register through eight x1 spare gates, which the layout timer
reads 27 ps worse than sign-off (top run record 17). It lost 5.3 ps on the
command port's address decode ``_07379_``, whose net the patch gives a new
load in place of a removed one, so that it is routed again (9.7 to 10.2 fF,
+3.7 ps, and the slower slew after it). Sign-off reads +22.3 ps for the whole
top::

        7    9.7  151.3  106.8  660.3 ^ _07379_/Y (AND3x1_ASAP7_75t_R)      1.2
        7   10.2  159.6  110.5  664.7 ^ _07379_/Y (AND3x1_ASAP7_75t_R)      1.2.1

Other checks
------------

The full sign-off run of the second 2.0.1 patch in the working build passed
30 checks, mutants among them (29 of 30 and 19 of 20, the known survivors
``u_sequencer.drain_count[1]`` inverted and ``core_rst_n`` stuck at 1 in the
ring stop's request logic) and the three planted faults of the mend. It
failed ``levels``, since the partition had no sign-off run of its own in
that build yet, and ``record``, which had no rows. ``make
prove-mutants-resetfix`` proved both survivors again on the 1.2.1 copy in
20 minutes (the ring stop's survivor in 1,023 s, its caught mutant's
counterexample at step 246 in 175 s). The survivors' proofs of the 2.0.1
copy ran afterwards (README, *Releases 1.2.1 and 2.0.1*).

The partition's sign-off runs were needed before the tops' figures could be
recorded: without them the power check counts the top's own logic alone
(5.27 mW at 1.2.1).
