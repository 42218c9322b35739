Integration notes
=================

These notes are for the logic die's top-level integration, which places two
copies of ``pim_channel``, one per channel. The block's behaviour at its
ports is in *Interface specification*; this page covers what the die needs
to place, connect, time and test it.

Views
-----

``make handoff`` collects the views of both levels into ``build/handoff/``
with a manifest that names the commit and the sign-off run that judged the
layout: GDS, LEF abstract, Liberty at the slow (SS, 0.63 V, 100 C), typical
and fast corners, the final netlist, SPEF at each corner and stand-alone
SDCs. Our own SDCs place the port budgets with the sign-off command's helper,
which an integrator's timer lacks, so the hand-off holds one SDC for each mode
and corner with the reference register's clock arrival written in as
numbers. ``make handoff-check`` reads the set back as an integrator would
(top run record 07).

The Liberty views are written from the routed layout, one corner per
session, from an SDC without driving cells, so the clock port's own driver is
not counted into every arc. Timing through the SRAM macros rests on their
typical-only view with a 10% derate, so every figure that involves them is
an estimate: the partitions' operand reads, the bank read and write-back
paths into and out of them, their power and the static drop.

The kit's stock sequential Liberty files carry a ``when`` condition on the
clock gates' clock arcs. OpenSTA cannot show that condition true, drops the
arc, and then leaves the lanes' gated registers unclocked in scan shift. Our
timing sessions and the sign-off command read copies without the condition
(``build/kit/liberty``, made by ``flow/kit/clock_gate_arcs.py``), and the
die's timing should do the same.

Placement and pins
------------------

The block is a long rectangle placed with its south edge against the memory
die's column I/O strip. Every bank port, the global data bus and the command
port sit on the south edge in the strip's order: bank pair 0 (banks 0 and 1)
at the west end to pair 7 at the east end, and the bus and command pins
between pairs 3 and 4. The bank pins of pair p lie exactly below partition
p's own pins, so the die's wires to the strip should run straight north. The
register ring, both clocks, both resets and the scan ports enter on the north
edge, with the clocks at the middle.

Signals use M1 to M7 inside the block. M8 and M9 carry only the block's power
mesh, and the die's bumps connect to it from above.

Clocks
------

``clk`` (1,066 MHz) and ``ring_clk`` (100 MHz) are asynchronous to each
other. The block's tree balances its own registers against the partitions'
internal insertion delay, so the die sees one insertion delay for ``clk``.
Port budgets count from the clock arrival of the register nearest the mean
over all of the clock's registers, as the sign-off command measures it, and
the stand-alone SDCs give that arrival as a number. In scan shift both
clocks run at 10 ns.

The insertion delay from each clock port to the registers' clock pins,
over every register of the top and the eight partitions, read in flat
timing on the sign-off runs' netlists and parasitics with 5% OCV (earliest
early arrival to latest late arrival):

.. list-table::
   :header-rows: 1

   * - Clock
     - SS
     - TT
     - FF
   * - ``clk``
     - 383.1 to 482.6 ps
     - 289.5 to 366.1 ps
     - 236.3 to 301.3 ps
   * - ``ring_clk``
     - 54.0 to 69.5 ps
     - 39.4 to 52.0 ps
     - 31.6 to 42.6 ps

Inside the block the partitions are timed from their own Liberty views. On
the paths across a partition's edge these views agree with flat timing
within 3 ps on the broadcast, select, reset and readout pins. On the bank
read and scan inputs, which end at registers right behind the pins, a view
reads setup 14 to 26 ps worse and hold 13.6 ps better than flat timing, and
on the write-back outputs hold 10.5 ps worse (top run record 08). The block's
sign-off therefore rests on flat timing for hold on the bank read inputs,
where it passes at +7.4 ps at FF. The view of ``pim_channel`` itself was not
compared with flat timing of the die.

Resets
------

``rst_n`` and ``ring_rst_n`` are asserted asynchronously and released inside
the block through synchronizers, so the die may drive them from any clock.
``rst_n`` must stay low for at least 48 ``clk`` cycles and ``ring_rst_n``
for at least 4 ``ring_clk`` cycles; both may be asserted together or alone.
The block accepts its first command four cycles after the first ``clk``
edge that samples ``rst_n`` high (*Interface specification*, section *Core
reset*).

Register ring
-------------

The block is one stop of the die's register ring. The ring controller
reaches it with a hop count equal to the number of stops before it, and must
keep at most one request outstanding on the ring. A response returns within
10 ring cycles.

Scan
----

The block has eleven chains. Chains 0 to 7 run through the partitions
(chain c threads partitions 0 to 3 for c below 4, and partitions 4 to 7
otherwise), chains 8 and 9 hold the top's ``clk`` registers and chain 10
its ``ring_clk`` registers. No chain mixes clocks, and none holds a lockup
latch. The reset synchronizers and the first stages of the ring crossing's
synchronizers are off the chains. ``scan_en`` drives the test enable of
every clock gate.

Power
-----

The block's M8/M9 mesh is fed at 84 points on each rail, one under each
power bump of a 40 um pitch, which the sign-off configuration lists as the
supply's sources. The block takes 3% of the supply in static drop, measured
from the bumps: 2.5% in the top's grid and 0.5% in each partition, because
the two drops add. Any drop in the bumps, the package and the die's own
supply network comes on top and is the die's share. The last sign-off runs
read 2.32% on VDD and 2.18% on VSS at the top and 0.39% in the partition. Each
active SRAM macro counts as 1.5 mW, so these figures are estimates.

Two copies
----------

The die places two copies of ``pim_channel``, one per channel, unmirrored,
because each copy's south-edge pins follow its column I/O strip from west
to east. Nothing inside the block is shared between the copies. Each is one
stop of the register ring with its own hop count, and each has its own
clock, reset and scan connections. The hand-off check links a netlist with
two copies against the LEF and Liberty (top run record 07).
