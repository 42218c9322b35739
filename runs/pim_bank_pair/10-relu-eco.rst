Release 1.1: the ReLU as an ECO on the 1.0 layout
==================================================

Release 1.1 adds the ReLU on write-back. We made it as a functional ECO on the
1.0 partition, rebuilt by ``make`` from the released sources, with the RTL
change as ``eco/rtl.patch`` on a copy.

Finding the patch
-----------------

``flow/lib/eco_patch.py`` compares the 1.0 synthesis with the patched one at
every endpoint (register data and enable inputs, macro inputs, outputs) by
random simulation, 8,192 patterns with every register, macro output and input
port a shared variable and ``scan_en`` at 0. Of 4,955 endpoints, 257 changed,
and no other:

- ``gen_lane[L].u_lane.holding_byte[B]$_SDFF_PP0_/D`` for every lane L from 0
  to 31 and bit B from 0 to 7 (256 endpoints, function differs),
- ``u_control.relu$_DFF_P_/D`` (new).

Each is rebuilt on the 1.0 layout from the patched synthesis' fan-in cone,
back to nets that the layout already has.

The first patched RTL put the ReLU inside the requantizer. Synthesis then
rebuilt the whole requantizer, and its cones met the 1.0 layout only deep in
the shifter:

.. list-table::
   :header-rows: 1

   * - Patch
     - Cells added
     - Cells removed
     - Setup after repair (router's extraction)
   * - ReLU in the requantizer, cones back to equal nets
     - 1,861
     - 1,133
     - -519 ps
   * - Same, whole cones back to registers
     - 6,490
     - 6,886
     - -467 ps, 179,679 router violations
   * - ReLU behind the kept 1.0 holding-row input
     - 295
     - 0
     - +32.4 ps, no router violation

The new tail of the first patch added seven levels of logic behind nets that
were late in 1.0. The RTL patch now keeps the 1.0 holding-row input
(``holding_next``, ``(* keep *)``) and puts the ReLU behind it, so the patched
synthesis holds a net equal to the layout's holding-byte input and the patch
is one AND gate a bit and one gate a lane: 295 cells (the register, 257 AND2,
28 AOI21, 4 AO21, 5 inverters), no removal, 256 endpoints rewired. The new
pin ``bc_relu`` stands one M5 track east of ``bc_shift[4]`` with its input
buffer. Compared with the 1.0 DEF, the other 932 pins keep their shapes and
places, and the top's 4,721 do too. The new register is a scan flop ahead of ``u_control.readout_acc``
on chain 2, which becomes 939 flops long.

Layout and repair
-----------------

``flow/pim_bank_pair/relu.tcl`` places the new cells at the middle of what
they connect to and legalizes them with every 1.0 cell fixed. It adds 37
spare groups (370 cells, 41.5 um2, 1.02% of the cell area). Repair holds the
1.0 cells and the untouched nets, with the 1.0 ECO margins (setup 45 ps, hold
5 ps). A first run left one 1.0 inverter (``_43322_``) two sites west: the
repair makes room for its buffers by shifting neighbours unless they are
fixed, so the 1.0 cells are now fixed through repair too. The router rerouted
623 nets with no violation and no antenna fault.

Sign-off
--------

The whole run of ``pim_bank_pair-relu`` at commit ``c42717c`` (with
``--record``)::

    PASS  equiv        6 of 6 items passed
    PASS  frozen       2 of 2 items passed
    PASS  bench        15 of 15 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        7 of 7 items passed
    figures: cell_area_um2=4108.6 setup_slack_ns=0.047487 hold_slack_ns=0.014517
        power_mw=32.103
    SIGNOFF PASS pim_bank_pair-relu: 29 passed; not applicable: antenna,
        rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 (record 08)
     - 1.1 ECO
     - Goal
   * - Setup slack, SS
     - +90.4 ps
     - +47.5 ps
     -
   * - Hold slack, FF
     - +14.5 ps
     - +14.5 ps
     -
   * - Cells added
     -
     - 692
     - at most 740
   * - Cells removed, resized, moved
     -
     - 0, 0, 0
     - 0, 0, 0
   * - Nets rerouted
     -
     - 892
     - at most 1,064
   * - Static drop
     - 0.39%
     - 0.39%
     - at most 0.5%

The worst setup path is now the holding-row input (``u_control.shift`` to
``holding_byte``), which gained the AND gate; 1.0's worst path had 81.6 ps at
the router's extraction, the ECO's has 32.4 ps. That is under the 45 ps that
the partition keeps for flat timing of its accumulators, but this path has
no full adder, and flat timing of the ECO layouts is the check that decides
it. The goals come from the patch before the run: 666 cells and 851 nets
with a quarter of the patch again for repair.

Not run here: the top's ECO sign-off, flat timing and the views of the ECO
layouts (top run record 13), and the release runs of 1.1.

The run wrote its 13 figures to ``runs/signoff.csv`` under
``pim_bank_pair-relu``. That file was reset by mistake afterwards, and the
rows were written back from the run's ``report.json`` at the file's six
significant digits.
