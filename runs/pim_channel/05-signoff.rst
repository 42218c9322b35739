Whole sign-off of the top
=========================

The top ran the whole sign-off once the partition had passed its own whole
run (on the same partition GDS, views and RTL). Every timing, electrical,
clock, placement, routing, grid and function check passed on the first run;
it failed on the GDS and on the record of figures::

    FAIL  lvs          1 of 3 items passed, 82 s
            fail gds/cells: 1 cells differ between the GDS and the database:
            pim_bank_pair is not drawn as in its library
    FAIL  drc          2 of 14 items passed, 1035 s
            fail rule/V6.S.1-2-3: 49339 of 'Min. spacing between V6 : 45nm' at
            (377.86, 54.81) in pim_channel, ...
            fail rule/M5.S.2: 27198 of 'Min. vertical spacing between M5 : 40nm' ...
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for pim_channel
    SIGNOFF FAIL pim_channel (not signed off): 27 passed; failed: drc, lvs, record

There were three causes. The script that merges the kit cells which the
partition's GDS brings a second time changed the partition's instances in
place, and each change moved the others of the cell, so the partition cell
kept 30,022 of its 491,262 instances. Every DRC rule on M2, M3 and M5 and the
latch-up rule fired inside the partitions for that reason. The script now
writes each parent's instances anew, and the partition in the top's GDS
equals its own GDS shape for shape. The V6 markers were the top's own: the
rails' via stacks to M7 used the grid tool's default V6 arrays, whose cuts
stand closer than the deck allows. ``pdn.tcl`` now gives that connection a
cut pitch of 0.08 um, as the M7 to M8 connection had. The record had no row
for the top yet.

A trial of slack, electrical, clocks, DRC and LVS on the rebuilt layout
passed all five, and a second whole run, with ``--record``, then passed every
check. It wrote the top's figures to the record for later runs::

    PASS  lvs          7 of 7 items passed, 295 s
    PASS  ir           2 of 2 items passed, 421 s
    PASS  drc          3 of 3 items passed, 1170 s
    PASS  levels       1 of 1 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pim_channel: 29 passed; not applicable: frozen, antenna, rebuilt,
    faults, record

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - First whole run
     - Second whole run
   * - Setup slack, SS / TT / FF
     - +57.1 / +182.6 / +248.0 ps
     - +52.2 / +178.5 / +243.8 ps
   * - Hold slack, SS / TT / FF
     - +28.1 / +16.3 / +9.8 ps
     - +31.9 / +16.0 / +10.2 ps
   * - Clock latency at the top's registers, SS / TT / FF
     - 432.5 / 326.8 / 267.0 ps
     - 441.9 / 338.7 / 279.6 ps
   * - Skew at the top's registers, largest port register offset
     - 11.6 ps, 6.3 ps
     - 9.6 ps, 5.7 ps
   * - Clock slew at register pins (typical)
     - 24.5 ps
     - 25.2 ps
   * - Static drop, VDD / VSS (limit 2.5%)
     - 2.33% / 2.19%
     - 2.33% / 2.19%
   * - Power on the workload
     - 262.7 mW
     - 262.7 mW (8 x 32.18 mW in the partitions)
   * - DRC markers judged, LVS
     - 118,213, fail
     - 0, pass
   * - Cells less taps and fill
     - 2,133 um2
     - 2,168 um2

The partitions' own registers, by their views, lie within -12.1 to +1.7 ps of
the mean at the top's registers at every corner in the flow's report. The
worst drop stands at the partitions' own nodes, where the analysis feeds each
partition's 32.18 mW, and leaves 0.17 points of the top's share. Flat timing
across the hierarchy is not part of this check: the top is timed with the
partition's views as given. The DRC ran on 216 of the die's 1,078 windows, and
339,247 markers of the 17 rules that stock blocks also break were not judged.
