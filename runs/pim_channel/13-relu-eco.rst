Release 1.1: the ReLU as an ECO on the 1.0 top
==============================================

The top's ECO follows the partition's (partition run record 10). Of 7,904
endpoints, the comparison of the 1.0 synthesis with the patched one found 13
changed: the new ``bc_relu`` pin of each of the eight partitions, the new
registers ``u_register_file.relu`` (``SHIFT`` bit 7),
``u_broadcast_west.bc_relu`` and ``u_broadcast_east.bc_relu``, and the ring
read data registers ``u_ring_target.read_data[0]`` and ``[7]``, whose inputs
take the 0x0C term and ``SHIFT`` bit 7 of the read mux (design review
PR-1). The patch is 24 cells (the three registers and 21 gates), removes the
eight gates of the old read mux for those two bits, and rewires 10
endpoints. Each new register is a scan flop ahead of a register on its own
clock: ``u_broadcast_west.bc_relu`` ahead of ``u_broadcast_west.bc_ro_acc``
(chain 8), ``u_broadcast_east.bc_relu`` ahead of
``u_broadcast_east.bc_ro_acc`` and ``u_register_file.relu`` ahead of
``u_register_file.err[0]`` (chain 9).

``flow/pim_channel/relu.tcl`` reads the 1.0 top from its DEF, because the
1.0 database holds the partition's old abstract without the new pin, and
the partitions then take the ECO partition's abstract. It adds 19 spare
groups (190 cells, 21.3 um2, 1.05% of the cell area) along the north strip
and the spine. Before repair the new ``bc_relu`` legs, unbuffered to four
partitions each, read -656 ps; repair with the 1.0 cells and untouched nets
held gave +92.8 ps on global routes. The router rerouted 115 nets with no
violation and no antenna fault, and no 1.0 cell moved. The router's own
extraction then read setup +100.0 ps and hold +10.6 ps.

A first sign-off run failed the grid check on 168,726 supply pins of fill
and new cells on no net, and could not count their current in the drop
analysis: a DEF carries no supply connection rules, so the session's
``global_connect`` tied nothing. The script now adds the two rules before
it places anything.

Sign-off
--------

The whole run of ``pim_channel-relu`` at commit ``f41f705`` (with
``--record``), on the partition's ECO views with their guard band::

    PASS  equiv        6 of 6 items passed
    PASS  frozen       5 of 5 items passed
    PASS  bench        16 of 16 items passed
    PASS  mutants      2 of 2 items passed
    PASS  faults       7 of 7 items passed
    FAIL  goals        6 of 7 items passed
            fail nets_rerouted: 310 (at most 116)
    figures: cell_area_um2=2057 setup_slack_ns=0.097504 hold_slack_ns=0.010527
        power_mw=262.07
    SIGNOFF FAIL pim_channel-relu (not signed off): 30 passed; failed: goals

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0.1 (record 12)
     - 1.1 ECO
     - Goal
   * - Setup slack, SS
     - +97.2 ps
     - +97.5 ps
     -
   * - Hold slack, FF
     - +10.5 ps
     - +10.5 ps
     -
   * - Static drop, VDD
     - 2.32%
     - 2.33%
     - at most 2.5%
   * - Cells added, removed
     -
     - 220, 8
     - at most 220, 8
   * - Cells resized, moved
     -
     - 0, 0
     - 0, 0
   * - Nets rerouted
     -
     - 310
     - at most 116

The goal on rerouted nets is missed. Of the 310 nets, 49 are new and 64 have
pins that the change adds or removes, which is what the goal counted (113
and a quarter again). The other 197 keep their pins, and the router moved
their wires to make way: the tie nets of the spare groups and the new
cells' pins sit under wires that ran over the fill there. Two more trials
held the wires of the unchanged nets as special wiring during detailed
routing, which the router only avoids, and freed those within reach of a
new cell, since with every wire held 33 pins of new cells had no way in.
Freeing the nets within 1 um of a new cell on any layer left 313 nets
rerouted, freeing only those on M1 to M3 over a new cell left 309, and
setup fell to +87.7 ps on the router's extraction. Neither trial changed the
count. The goal is not raised after the fact.

The moves come from the new cells themselves: each one stood on free sites
under M2 wires of other nets, which the router had to shift to reach its
pins. The ECO now places every new cell on the nearest free sites that no
start wire on M2 and no V1 via crosses (``eco_place_clear``; 2 of 214 cells
found none within about 11 um of rows and 80 um along them in a trial and
were legalized as before, in the run below none), and holds the wires of
every net whose pins do not change for the whole detailed route:

.. list-table::
   :header-rows: 1

   * - Top ECO
     - New nets
     - Nets with changed pins
     - Other nets moved
     - Nets rerouted
     - Setup, router's extraction
   * - New cells legalized on any free site
     - 49
     - 64
     - 197
     - 310
     - +100.0 ps
   * - Same, other wires held except near new cells
     - 49
     - 64
     - 196 and 200
     - 309 and 313
     - +97.6 and +87.7 ps
   * - New cells on sites clear of M2, every other wire held
     - 49
     - 64
     - 1
     - 114
     - +83.9 ps

The counts come from comparing the nets of the two DEFs; the one other net
there, ``scan_out[9]``, differs only in the text of an empty route. Holding
every wire without moving the cells had left 33 pins of new cells with no
way in.

With held wires the new ``bc_relu`` legs route around the old ones, longer
than their global routes. The whole run on that layout (commit ``f861e0b``)
passed the goals but failed the slew limit at one pin::

    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 1 pins over; worst gen_pair[7].u_pair/bc_relu
            0.3196 ns (at most 0.319)

The leg drove partitions 5 to 7 from one BUFx12f over about 200 um. A
quarter of each slew limit kept in hand by repair made it 322.6 ps. Repair
now breaks the new legs at the placement's 120 um wire-length limit, as the
1.0 legs were built, which adds four buffers and passes the check. That
costs the goals: 224 cells added against 220 and 117 nets rerouted against
116 (53 new, 64 with changed pins, none moved only to make way).

Final run
---------

``make signoff`` of the two 1.1 configurations in the clean clone of top run
record 14, brought forward to ``55a5753``, rebuilt the ECO and gave::

    PASS  electrical   13 of 13 items passed
    PASS  frozen       5 of 5 items passed
    FAIL  goals        5 of 7 items passed
            fail cells_added: 224 (at most 220)
            fail nets_rerouted: 117 (at most 116)
    PASS  faults       7 of 7 items passed
    PASS  record       16 of 16 items passed
    SIGNOFF FAIL pim_channel-relu (not signed off): 31 passed; failed: goals

with setup +97.3 ps, hold +10.5 ps and a drop of 2.33%, and every project
check passing on the ECO layouts. The two goal misses stand in
``signoff/pending`` with their cause, so the configuration reads as open; a
double-width rule on the new legs, in place of the buffers, would keep both
goals and is not tried. The layout is byte for byte that of the working
build and of the README's picture.

Flat timing, views and hand-off
-------------------------------

On the ECO layouts as their sign-off runs judged them, in the same build:

- ``make flat-timing`` with the ECO's inputs (what ``make eco-checks`` runs)
  passes in both modes at SS and FF, eight copies. Functional setup at SS is
  +41.8 ps (1.0: +61.8 ps), hold at FF +6.4 ps (1.0: +5.7 ps), and the
  boundary paths +95.9 ps and +7.9 ps (1.0: +111.8 ps and +7.4 ps). The
  partition's new AND gate on the holding-row input takes the 20 ps.
- ``make eco-handoff`` wrote the 1.1 set (32 files with the manifest) and
  ``make eco-handoff-check`` read it back: the two-copy link, the pins of
  all three corners' Liberty against the LEF, the south edge pin by pin, and
  each level's stand-alone SDC against its sign-off run's worst slack
  (every line within 0.001 ps) pass, and the read-back fails on each of the
  five spoiled copies as it must.
- ``make view-accuracy`` on that set passes release 1.0.1's bar at every
  corner in both modes, with the ``bc_relu`` pin in the ``bc`` group: the
  partition's view reads -7.4 to -1.1 ps against flat timing, the top's
  -5.9 to -0.5 ps, and the partitions inside the top -10.4 to -3.9 ps, as in
  1.0.1.

Not run here: the release runs of 1.1, which cannot pass while the goal is
missed, and ``make signoff`` of the four configurations from a clean
checkout (run record 14).
