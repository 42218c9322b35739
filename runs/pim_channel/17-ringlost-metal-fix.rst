Release 1.2: ERR.RING_LOST in the metal layers of the 1.1 top
==============================================================

Release 1.2 adds ``ERR.RING_LOST`` and ``FEATURES`` bit 1 to the released
1.1 top without touching its base layers: the patch runs on the spare cells
that 1.1 placed, and only wires and vias change. This record gives the patch,
how it was mapped onto the spares, the assignment and its timing estimate
before the layout run, the layout run, the sign-off run and the masks that
changed. All figures are from the working build at commit ``0f63c2c``, with
the sign-off run of ``pim_channel-ringlost`` at that commit.

Patch
-----

``make lost-patch`` compares the 1.1 synthesis with the patched one (7,905
endpoints, 8,192 random patterns)::

    new u_register_file.ring_lost$_DFF_P_/D
    differs u_ring_target.read_data[1]$_DFFE_PP_/D
    differs u_ring_target.read_data[7]$_DFFE_PP_/D
    cells_added 20 (2.479 um2)
    cells_removed 9 (1.210 um2)

Three endpoints changed. The finder's patch rebuilds both read bits from the
patched synthesis' complex gates (six OA332, an AND5, an OR4) and removes
nine 1.1 gates, so it cannot be made in metal. It fixes what must change,
not how.

Mapping
-------

``flow/pim_channel/ringlost_map.py`` writes the same three endpoints with the
spare groups' NAND2x1, NOR2x1, INVx2 and AOI22x1 on nets that the 1.1 layout
has, named by function. Three versions were tried before this one:

- Products of the register decodes (``mrw_hit[i]`` and the ring address
  decodes): 40 gates, but nine levels after the ring decodes, which arrive
  up to 580 ps into the crossing's 938 ps bound. The first estimate read
  -570 ps.
- The two addresses compared bit by bit: the command port's address bit 1
  has no net below M6 (``_02101_`` reaches M6), and a net that gains a pin
  is routed again, so it would change M6.
- Bits 1 and 0 compared through the command port's two-bit decodes, bits 3
  and 2 bit by bit, with the held ring address register's own bits: this
  map. Address bits that the decodes read are tapped once through a spare
  inverter, because the estimate showed the tapped ring address bit slowing
  the read mux by 75 ps.

``flow/lib/eco_spare_map.py`` finds each start net by random simulation
(uniform and with both address registers biased to the register map), keeps
those whose wires stay on M5 or below, and checks the patched 1.1 netlist
against the patched synthesis::

    check uniform: 2168 register inputs compared, 0 differ
    check biased: 2168 register inputs compared, 0 differ
    gates AOI22 7, INV 15, NAND2 15, NOR2 11, 48 in all, and one scan flop

The read bits go into the read mux's OA332 groups of ``LOOP1_COUNT`` bit 7
(``relu_eco_19`` B2 and B3) and ``LOOP0_COUNT`` bit 1 (``_08346_`` B2 and
B3), which the read enable already gates. The first try ORed them after the
mux and missed setup by 53 ps there.

The first sign-off run failed ``rtl`` on ``u_register_file.ring_lost`` and
``read_data[7]``: the flop's QN, named after the register, carried the
inverted value. The flop now stores the value inverted (its D takes the
inverted next state, two NAND2 in place of the AOI22), so the named net
carries the value. The same run failed ``frozen`` on V5 to M7: the scan
enable net of the chain neighbour (``net11845``) had wires on M6 and M7. The
flop's scan enable now comes from the nearest net of the enable's tree below
M6 (``net11827``), and the script refuses any changed net with wires above
M5.

Assignment and estimate
-----------------------

Every new wire is bounded by what the weakest spare gate drives within the
320 ps slew limit at SS::

    bound AOI22x1 103 um, BUFx4 456 um, INVx2 226 um, NAND2x1 102 um,
    NOR2x1 106 um (slew 320 ps at SS from 80 ps, 0.185 fF/um, 3.0 fF of pins): 102 um

The assignment is annealed from four seeds against a delay model built from
the 1.1 layout's timing at the points that the patch joins
(``map/timing.txt``). Each result within the bound is timed in the place
and route tool's timer, wire estimates at the spare cells' places for the 94
changed nets and the 1.1 extraction for the rest. Seeds 2 to 4 left a wire
over the bound. Seed 1 read -1.9 ps, on a 1.1 path that the new loads slow
(``u_command_port.mrw_valid`` to ``u_sequencer.loop_counter[21]``). The
improvement in the timer then moved three gates::

    Improve: start at setup -1.9 ps, hold 10.6 ps
    Improve: spare_7_gate3 to spare_8_gate3, setup 4.7 ps
    Improve: spare_8_gate3 to spare_9_gate2, setup 10.4 ps
    Improve: spare_9_gate2 to spare_9_gate3, setup 11.7 ps
    Estimate of the new paths: setup 11.7 ps at the slow corner, hold 61.3 ps at the fast corner
    Estimate of the whole top: setup 11.7 ps at the slow corner, hold 10.6 ps at the fast corner

The 48 gates use the eight groups within 85 um of the register file, and
the new register is ``spare_9_ff8``, 9 um from it:

.. list-table::
   :header-rows: 1
   :widths: 10 10 56 24

   * - Group
     - Gates used
     - Gates of the patch
     - Left
   * - 6
     - 6
     - fourth_n, pointer_n, pointer, byte_lost_n, byte_lost, rest_n
     - NOR2, BUF, flop
   * - 7
     - 6
     - mrw_low10, allowed, mrw_ok_n, data7, clear_n, read1_count
     - NOR2, BUF, flop
   * - 8
     - 6
     - same_a, lost_any, next_n, count7, addr1, read1_term_n
     - NOR2, BUF, flop
   * - 9
     - 7 and the flop
     - mrw_a2_n, mrw_a3_n, first2_n, qualified, meeting_n, idle_write_n, read7_term_n
     - BUF
   * - 10
     - 7
     - ring_low10, same_b, ring_a2, mrw_a3, writes_n, addr12_low_n, addr12
     - BUF, flop
   * - 11
     - 7
     - ring_a1, ring_a2_n, differ2, same_high, ring_mapped_n, writes, high_ok_n
     - BUF, flop
   * - 12
     - 2
     - same_low, mrw_a2
     - NAND2, two NOR2, INV, AOI22, BUF, flop
   * - 18
     - 7
     - ring_low11, ring_low01, ring_a3_n, ring_a3, differ3, ring_below12, addr12_high_n
     - BUF, flop

The other eleven groups (0 to 5 on the south margin, 13 to 17 on the north
strip, 108 to 390 um away) are untouched. Left over all: 23 NAND2, 27 NOR2,
23 INV, 12 AOI22, 19 BUFx4 and 18 flops. The nets whose pins change, counted
from the assignment, are the 48 gate outputs, the start nets that gain a
pin, the two old data nets of the rewired OA332 pins, the tie nets of the
eight groups, the clock leaf, the scan enable and scan-in nets and the new
register's net: 94, the configuration's goal.

Layout run
----------

``flow/pim_channel/ringlost.tcl`` (``make lost-pim_channel``), on 4
threads, in about a minute::

    ECO nets rerouted: 94
    ECO nets counted from the assignment: 94
    ECO wires held: 20148
    Router violations: 0
    Antenna violations: 0
    ECO cells moved: 0

The layout tool's own extraction reads the worst setup at -1.9 ps and hold
at +10.8 ps; sign-off's reads +25.3 ps and +10.3 ps (below). The new
register joins top chain 9 ahead of ``u_register_file.err[3]``: 1,048 flops,
inverted (1.1: 1,047, not inverted).

Sign-off
--------

``signoff run signoff/pim_channel_ringlost.toml`` at ``0f63c2c``: every check
passes but ``record``, which needs this configuration's first row in
``runs/signoff.csv``; the run with ``--record`` follows. ``levels`` passed
after ``pim_bank_pair-relu`` had been run on the same partition GDS.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 (``pim_channel-relu``)
     - 1.2 (``pim_channel-ringlost``)
   * - Setup, SS
     - +101.1 ps
     - +25.3 ps
   * - Hold, FF
     - +10.5 ps
     - +10.3 ps
   * - Cells added, removed, resized, moved
     - 220, 8, 0, 0
     - 0, 0, 0, 0 (goals 0)
   * - Nets rerouted
     - 113
     - 94 (goal 94)
   * - Static drop
     - 2.33% VDD
     - 2.33% (share 2.5%)
   * - Power
     - 262.1 mW
     - 262.09 mW
   * - Flat timing, func SS setup / FF hold
     - +41.8 / +5.0 ps
     - +19.4 / +4.8 ps

The setup margin fell from +101.1 to +25.3 ps: the worst path is now the
new register's, through eight x1 spare gates and wires of up to 96 um
between the spine and the north strip, where 1.1's worst was a partition
leg. Hold is unchanged within 0.2 ps.

Masks
-----

``make lost-masks`` (``flow/lib/layer_diff.py``, 11.5 minutes) compares the
1.1 and 1.2 GDS flat, layer by layer::

    cell placements 100920 and 100920, 0 differ
    via placements 344549 and 345288, 2071 differ
    layer 20/0 M2 drawing       changed     553 polygons      2.806 um2
    layer 21/0 V1 drawing       changed     388 polygons      0.126 um2
    layer 25/0 V2 drawing       changed     756 polygons      0.245 um2
    layer 30/0 M3 drawing       changed     566 polygons     11.231 um2
    layer 35/0 V3 drawing       changed     531 polygons      0.229 um2
    layer 40/0 M4 drawing       changed     424 polygons     16.776 um2
    layer 45/0 V4 drawing       changed     396 polygons      0.228 um2
    layer 50/0 M5 drawing       changed     182 polygons     36.026 um2

Eight masks are cut again: V1, M2, V2, M3, V3, M4, V4 and M5. M1, every base
layer and V5 to M9 are unchanged, as the ``[frozen]`` check also found.

Not checked, and weaknesses
---------------------------

- The delay model that the annealing uses is rough. It read -20.1 ps for
  the assignment that the timer read at -1.9 ps, and three of four seeds
  left a wire over the bound, so the step relies on the timer's estimate and
  the improvement in it, and would need more seeds for a larger patch.
- The estimate times the new paths with wire estimates and was within about
  14 ps of the layout tool's routed figure; sign-off reads 27 ps better than
  the layout tool.
- The new chain link (``spare_9_ff8`` QN to ``err[3]`` SI) reads +60.8 ps of
  hold at FF in the layout tool's routed timing, and sign-off's slack check,
  which times the shift mode too, passes; no spare buffer was needed, and
  timing repair was not run.
