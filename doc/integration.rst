Integration notes
=================

These notes are for the logic die's top-level integration, which places two
copies of ``pim_channel``, one per channel. The block's behaviour at its
ports is in *Interface specification*; this page covers what the die needs
to place, connect, time and test it.

Views
-----

``make handoff`` collects the views of both levels into ``build/handoff/``:
GDS, LEF abstract, Liberty at the slow (SS, 0.63 V, 100 C), typical and fast
corners, the final netlist, SPEF and the SDC of each mode. The Liberty views
are written from the routed layout, one corner per session, from an SDC
without driving cells, so the clock port's own driver is not counted into
every arc. Timing through the SRAM macros rests on their typical-only view
with a 10% derate, so those figures are estimates.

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
internal insertion delay, so the die sees one insertion delay for ``clk``,
given by the block's Liberty view. Port budgets count from the mean clock
arrival at the port registers, as the sign-off command measures them. In
scan shift both clocks run at 10 ns.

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

The block's M8/M9 mesh is fed at points about 40 um apart that stand for the
die's power bumps; the sign-off configuration lists them as the supply's
sources. The static drop limit of 3% per rail is shared as 2.5% in the top's
grid and 0.5% in each partition. Each active SRAM macro counts as 1.5 mW.
