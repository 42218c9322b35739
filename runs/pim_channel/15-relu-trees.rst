Release 1.1: the top's new bc_relu trees along the north strip
=============================================================

Record 13 left ``pim_channel-relu`` two of its own goals short: 224 cells
added against at most 220 and 117 nets rerouted against at most 116, after
repair broke the new ``bc_relu`` legs at 120 um with four more buffers to
mend a slew miss at ``gen_pair[7].u_pair/bc_relu``. This record finds why
those legs were long and gives the run that meets the goals.

Cause
-----

The layout of commit ``55a5753`` shows the west tree's cells on the south
margin, far from both its register in the spine and the partitions' pins on
their north edge (read from the database, x and y in um)::

    u_broadcast_west.bc_relu   (348.3, 79.9)   spine
    load_slew1  BUFx6f         (349.7, 79.7)   net 149.5 um
    load_slew2  BUFx6f         (314.2,  4.1)   south margin, net 111.3 um
    relu_eco_0  INVx6          (208.5,  4.1)   south margin, net  88.6 um
    load_slew5  BUFx3          (133.5,  4.1)   net 123.0 um to partition 1
    load_slew8  BUFx4f         (133.3, 126.1)  net 103.3 um to partition 0

The path from the register to partition 0 ran about 575 um, down to the
south margin and back up. The patch's inverter ``relu_eco_0``, which drives
the four west partitions, was placed at the middle of what it connects to,
and ``eco_place_near_logic`` counted a partition at its origin, the
south-west corner of its outline (y = 6.48 um), not at its ``bc_relu`` pin on
the north edge. Repair then built its buffers from there. The east tree's
cells stood on the north strip already (its inverter at (444.6, 125.8)), and
its longest leg, to partitions 5 to 7, was the one that had broken the slew
limit before the legs were broken at 120 um.

Fix
---

``eco_pin_point`` (``flow/lib/eco.tcl``) counts a connection to a partition
or a macro at the pin itself; a standard cell still counts at its origin.
The partition's patch touches no macro pin, and its ECO comes out byte for
byte as before (same DEF, same views). At the top, the new trees run along
the north strip::

    u_broadcast_west.bc_relu   (353.9, 97.2)   spine
    load_slew1  BUFx6f         (355.3, 96.9)   net 129.0 um
    relu_eco_0  INVx5          (262.8, 121.2)  net  82.5 um to partition 3
    load_slew3  BUFx6f         (241.9, 125.6)  net 142.5 um to partitions 1, 2
    load_slew4  BUFx3          (133.7, 126.1)  net 107.3 um to partition 0
    u_broadcast_east.bc_relu   (413.2, 96.9)   spine
    load_slew2  BUFx6f         (414.6, 96.7)   net 117.5 um
    relu_eco_5  INVx8          (503.5, 121.8)  net 117.5 um to partitions 4, 5
    load_slew5  BUFx6f         (545.4, 125.3)  net  99.2 um to partition 6
    load_slew6  BUFx6f         (634.0, 125.3)  net 101.3 um to partition 7

Repair, with the same 120 um wire-length limit as in record 13, inserted six
buffers in four nets and resized two of its own. The run's log
(``flow/pim_channel/relu.tcl``, four threads, working build at ``074b7e9``):

- 214 new cells (24 patch, 190 spare) and 30 after repair, all on sites
  clear of start wires;
- 115 nets with their wires removed and routed again, 20,088 held as special
  wiring; 0 router violations, 0 antenna violations, 0 start cells moved;
- setup +91.6 ps after repair on global routes; on the router's extraction
  the worst path is the west tree itself against the flow's partition input
  budget: 530.9 ps from ``u_broadcast_west.bc_relu`` to
  ``gen_pair[0].u_pair/bc_relu`` against 562.8 ps, +25.3 ps. Hold +10.6 ps.

Sign-off
--------

The whole run of ``pim_channel-relu`` on that layout, with ``--record``
(``-j 10``), after ``pim_bank_pair-relu`` passed on the rebuilt partition
GDS::

    PASS  electrical   13 of 13 items passed
    PASS  frozen       5 of 5 items passed
    FAIL  goals        7 of 9 items passed
            fail pending/cells_added: nothing fails under the pending row
                pim_channel-relu:goals:cells_added: remove the row
            fail pending/nets_rerouted: nothing fails under the pending row
                pim_channel-relu:goals:nets_rerouted: remove the row
    PASS  faults       7 of 7 items passed
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL pim_channel-relu (not signed off): 30 passed; failed: goals

Every goal is met: cells added 220 (at most 220), removed 8 (8), resized 0,
moved 0, nets rerouted 113 (at most 116). The only failures are the two
pending rows, which commit ``20318a9`` removes with the figures that the run
recorded.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0.1 (record 12)
     - 1.1, record 13
     - 1.1, this record
     - Goal or limit
   * - Setup slack, SS
     - +97.2 ps
     - +97.3 ps
     - +101.1 ps
     - 0
   * - Hold slack
     - +10.5 ps
     - +10.5 ps
     - +10.5 ps
     - 0
   * - Worst slew, SS
     -
     - within the limit, after the four extra buffers
     - 282.9 ps at ``gen_pair[2].u_pair/scan_en`` (a 1.0 net)
     - 319 ps
   * - Static drop, VDD and VSS
     - 2.32%, 2.18%
     - 2.33%
     - 2.33%, 2.19%
     - 2.5%
   * - Cells added, removed
     -
     - 224, 8
     - 220, 8
     - at most 220, 8
   * - Cells resized, moved
     -
     - 0, 0
     - 0, 0
     - 0, 0
   * - Nets rerouted
     -
     - 117
     - 113
     - at most 116
   * - Power in the workload (TT)
     - 261.5 mW
     - 262.1 mW
     - 262.1 mW
     -

The mutation run of this configuration leaves the two survivors of the 1.0
top, ``u_sequencer.drain_count[1]`` inverted and ``core_rst_n`` stuck at 1 in
the ring stop's request (29 of 30, 19 of 20 in control). ``make
prove-mutants-relu`` ran the four proof jobs of the testbench notes on the
patched RTL, beside other runs, and passed in 174 s: in the sequencer the
drain-count mutant is equal and the loop-step mutant different, and on the
ring path the request mutant is proved (PASS, 84 s) and the held-address
mutant shown different (FAIL with a counterexample, 85 s), as on the
released RTL. The patch changes neither the sequencer nor the ring stop.

The clean-checkout run of all four configurations, the release runs and the
hand-off of this layout are in run record 16.
