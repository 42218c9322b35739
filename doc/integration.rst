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
SDCs. The SPEF files are the sign-off run's extraction, which gives the same
parasitics at each corner on this kit, so a level's three SPEF files are
one file under three names (one SHA-256 in the manifest); the corners'
timing differs by the cells alone. Our own SDCs place the port budgets
with the sign-off command's helper, which an integrator's timer lacks, so
the hand-off holds one SDC for each mode
and corner with the reference register's clock arrival written in as
numbers. ``make handoff-check`` reads the set back as an integrator would
(top run record 07): two copies link against the LEF and the slow Liberty,
the pins of the LEF, of each corner's Liberty and of the netlist agree, the
south edge holds its pins in order, and each stand-alone SDC gives the
sign-off run's worst setup and hold within 1 ps. The same target spoils
copies of the set (a pin renamed in the LEF, in the fast Liberty and in the
netlist, two south-edge pins swapped, and a stand-alone SDC 2 ps off) and
passes only if the read-back fails on each, and then compares the views with flat timing (*View
accuracy*).

The Liberty views are written from each level's final netlist and the
sign-off command's own extraction of its layout, one corner a session, from
the functional SDC without port drivers, so that the clock port's own driver
is not counted into every arc. ``pim_channel``'s view is written flat: each
partition copy is the partition's netlist with the partition's extraction,
not the partition's view. Timing through the SRAM macros rests on their
typical-only view with a 10% derate, so every figure that involves them is
an estimate: the partitions' operand reads, the bank read and write-back
paths into and out of them, their power and the static drop.

Each level's views come with a guard band, ``LEVEL_view_guard.sdc``, which
the view writer makes from the same sessions: 1 ps for ``pim_channel`` and
4 ps for ``pim_bank_pair``. A timer that reads a view sources that file after
its own clocks, uncertainty and derates, and calls the procedure in it with
the instances that the view times and its own setup and hold uncertainty and
early and late derates. Each check at the view's inputs then takes the
uncertainty plus the band at the view's clock pins, and each clock-to-output
arc the derates widened so that it moves by at least the band. The band
covers what is left between a view and flat timing of the same layout (see
*View accuracy* below). Our stand-alone SDC of ``pim_channel`` holds the
partitions' band written in, since it times the top with the partitions as
their views.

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
between pairs 3 and 4. Within pair p the lanes run west to east, and lane
i's pins are, west to east, ``bank_rd_data[256p+8i]`` to
``bank_rd_data[256p+8i+7]`` and then ``bank_wb_data[256p+8i]`` to
``bank_wb_data[256p+8i+7]``: the read and write-back bytes of the lane side
by side, as the design plan places them. ``make handoff-check`` reads the
abstract back and checks this order pin by pin, the bus and command pins as
one group. The bank pins of pair p lie exactly below partition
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

View accuracy
-------------

``make view-accuracy`` (run by ``make handoff-check``) times each level's
view against flat timing of the same level from the hand-off set, under the
same stand-alone SDC, at SS, TT and FF in ``func`` and ``shift``: flat is the
level's netlist with its extraction (``pim_channel`` with every partition as
its netlist and extraction), view is one instance of the Liberty view. It
also times the top with the partitions as their views, as the block's
sign-off does, against the top flat. The figures are the view's worst slack
less flat timing's over the port groups (``bank_rd_``, ``bank_wb_``,
``gdb_wr_``, ``gdb_rd_``, ``cmd_``, ``ring_in_``, ``ring_out_``,
``scan_in`` and ``scan_out`` at the top; ``rd_``, ``wb_``, ``bc_``, ``sel_``,
``ro_``, ``rst_n``, ``scan_in`` and ``scan_out`` at the partition), both
modes, in ps; a negative figure reads worse in the view (top run record 11):

.. list-table::
   :header-rows: 1

   * - View
     - Corner
     - Setup, view less flat
     - Hold, view less flat
   * - ``pim_channel``
     - SS
     - -5.9 to -0.5
     - -3.4 to -1.2
   * - ``pim_channel``
     - TT
     - -5.9 to -0.5
     - -3.3 to -1.2
   * - ``pim_channel``
     - FF
     - -5.9 to -0.6
     - -3.7 to -1.1
   * - ``pim_bank_pair``
     - SS
     - -7.4 to -3.9
     - -4.6 to -1.1
   * - ``pim_bank_pair``
     - TT
     - -7.0 to -4.0
     - -4.6 to -3.8
   * - ``pim_bank_pair``
     - FF
     - -6.7 to -3.9
     - -4.4 to -3.9
   * - ``pim_bank_pair`` inside the top
     - SS
     - -8.0 to -3.9
     - -4.6 to -4.0
   * - ``pim_bank_pair`` inside the top
     - TT
     - -7.1 to -3.9
     - -4.6 to -4.0
   * - ``pim_bank_pair`` inside the top
     - FF
     - -10.4 to -3.9
     - -4.6 to -4.0

No group reads better in a view than flat, and none more than 15 ps worse.
Without the bands the views read up to 0.53 ps better than flat timing at
the top (``scan_in`` setup, SS) and 2.9 ps better at the partition (``rd``
hold, SS, where the port driver meets one lumped pin capacitance in the view
and the extracted net behind the pin in flat timing). Shift reads as func on
every hold line and within 0.1 ps on setup, so the ``func`` view serves both
modes.

The reset ports are not covered. ``rst_n`` and ``ring_rst_n`` carry a bound
of one period that ignores clock latency (``set_max_delay
-ignore_clock_latency``), and a view's check holds the latency, so the view
reads that bound 31 ps (FF) to 52 ps (SS) better than flat timing. The die
should take the reset ports' bound from the stand-alone SDC on the netlist.

Resets
------

``rst_n`` and ``ring_rst_n`` are asserted asynchronously and released inside
the block through synchronizers, so the die may drive them from any clock.
``rst_n`` must stay low for at least 48 ``clk`` cycles and at least 40 ns,
whichever is longer (48 cycles at 0.938 ns), and ``ring_rst_n`` for at least
4 ``ring_clk`` cycles; both may be asserted together or alone.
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
synchronizers are off the chains, and from release 1.1 so are the spare
flops, whose inputs are tied. ``scan_en`` drives the test enable of every
clock gate.

Release 1.1 adds one flop to partition chain 2, so top chains 2 and 6, which
thread it through four partitions, grow by four. The top's own new flops
join chains 8 and 9. Each added flop adds one inversion to its chain. Lengths in
flops and the inversion between ``scan_in`` and ``scan_out``, from the scan
check on the 1.0 and 1.1 netlists:

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - 1.0 and 1.0.1
     - 1.1
     - Added in 1.1
   * - Partition 0, 1, 3
     - ``clk``
     - 938, not inverted
     - 938, not inverted
     -
   * - Partition 2
     - ``clk``
     - 938, not inverted
     - 939, inverted
     - ``u_control.relu``
   * - Top 0, 1, 3, 4, 5, 7
     - ``clk``
     - 3,752, not inverted
     - 3,752, not inverted
     -
   * - Top 2 and 6
     - ``clk``
     - 3,752, not inverted
     - 3,756, not inverted
     - ``u_control.relu`` of each partition threaded
   * - Top 8
     - ``clk``
     - 1,044, not inverted
     - 1,045, inverted
     - ``u_broadcast_west.bc_relu``
   * - Top 9
     - ``clk``
     - 1,045, not inverted
     - 1,047, not inverted
     - ``u_register_file.relu``, ``u_broadcast_east.bc_relu``
   * - Top 10
     - ``ring_clk``
     - 67, not inverted
     - 67, not inverted
     -

Release 1.2 changes only top chain 9, which gains the spare flop that holds
``RING_LOST`` (``spare_9_ff8``, just ahead of ``u_register_file.err[3]``):
1,048 flops, inverted. Every other chain is as in 1.1.

Release 2.0 has the same chains as 1.2 in number and threading, four in each
partition and eleven at the top, on the same scan ports. Placement stitches
them again, so their lengths, inversions and order change (*Interface
specification*, section *Scan chains of release 2.0*). The die's scan
patterns must be generated again for 2.0, because patterns made for 1.2 do
not apply to it.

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

Release 1.1
-----------

Release 1.1 is a functional ECO on the 1.0 layouts (*Design plan*, section
*Release 1.1: ReLU on write-back*). The block's outline, pins and pin order,
clocks and resets do not change, and neither do the partition's outline or
its other pins.

The partition gains one input, ``bc_relu``. Its pin is on the north edge on
M5, one track (0.048 um) east of ``bc_shift[4]``, at x = 40.332 um from the
partition's west edge (the shape spans 40.320 to 40.344 um). The top drives
it from the broadcast registers that drive ``bc_shift``, and it has the same
budget: 563 ps outside the partition and 347 ps inside in ``func``, 5 ns in
``shift``.

Both levels carry spare cells for a later fix in the metal layers. Each
group holds two NAND2x1, two NOR2x1, two INVx2, one AOI22x1, one BUFx4 and
one SDFHx1 (all RVT) and a TIELOx1 that ties every input, the flop's clock
included. The cells of group G are named ``spare_G_gate0`` to
``spare_G_gate7``, ``spare_G_ff8`` and ``spare_G_tie``, and are dont_touch.

.. list-table::
   :header-rows: 1

   * - Level
     - Groups
     - Cells
     - Area
     - Places
   * - ``pim_bank_pair``
     - 37
     - 370
     - 41.5 um2, 1.02% of the cell area
     - Spread over the partition's logic, one group in each of 37 bins of a 12 by 12 grid
   * - ``pim_channel``
     - 19
     - 190
     - 21.3 um2, 1.05% of the cell area
     - Along the north strip and the spine, one group in each of 19 bins of a 24 by 24 grid

Seen from the die, the 1.1 hand-off differs from release 1.0.1's only by the
partition's pin ``bc_relu``, the chain lengths and inversions above and the
spare cells. The views are written again from the ECO layouts, so their
figures move with the change. ``make handoff RELEASE=1.1`` builds the 1.1 set
and ``make handoff-check RELEASE=1.1`` reads it back (top run records 13 and
14).

Release 1.2
-----------

Release 1.2 is a fix in the metal layers of the 1.1 top (*Design plan*,
section *Release 1.2: a lost ring write reported*). The partitions are 1.1's,
unchanged, and the block's outline, ports, pins, pin order, clocks, resets
and base layers are those of 1.1: the same cells in the same places, fill
included. For the die:

- ``ERR`` bit 7 is ``RING_LOST``, a ring write lost to a mode-register write
  in the same cycle, and ``FEATURES`` reads 0x03 (*Interface specification*,
  *Lost ring writes*). Ring software that clears ``ERR`` with 0x7F leaves
  ``RING_LOST`` set; 0xFF clears every bit.
- Top chain 9 holds 1,048 flops and inverts (1.1: 1,047, not inverted).
- Eight masks are cut again: V1, M2, V2, M3, V3, M4, V4 and M5. M1, the base
  layers and V5 to M9 are unchanged (top run record 17).
- The fix uses 49 of the top's 190 spare cells, in the eight groups nearest
  the register file (groups 6 to 12 and 18): 15 NAND2x1, 11 NOR2x1, 15 INVx2,
  7 AOI22x1 and one SDFHx1. Left for a later fix: 23 NAND2x1, 27 NOR2x1, 23
  INVx2, 12 AOI22x1, 19 BUFx4 and 18 SDFHx1, among them groups 0 to 5 and 13
  to 17 whole. The partitions' 37 groups each are all unused.

The timing views of the top are written again from the 1.2 layout, with the
1.1 partition's views. ``make handoff`` builds the 1.2 set and ``make
handoff-check`` reads it back.

Release 2.0: the 9600 speed grade
---------------------------------

Release 2.0 is the 9600 speed grade of the block, for a die on an
LPDDR5X-9600 channel (*Design plan*, section *Release 2.0: the 9600 speed
grade*). It does what release 1.2 does in the functional mode, cycle for
cycle, but both levels are built again from synthesis to GDS for the
shorter period. The top keeps 1.2's outline, pins and pin order, and the
partition keeps the outline of 1.1, so the part drops into the same place
on the die, where it differs only in timing, power and the scan chains.
The 1,066 MHz grade stays as released, and the notes above still apply to
it.

Clocks, budgets and reset
~~~~~~~~~~~~~~~~~~~~~~~~~

``clk`` runs at 0.833 ns (1,200.5 MHz). ``ring_clk`` and the scan shift
clock stay at 10 ns, and the two clocks are still asynchronous. The
external budgets stay in nanoseconds as in 1.x, because the memory strip,
the global data bus and the command decoder do not get faster with our
clock: 375 ps on the bank ports, 470 ps on the global data bus and the
command port, and 5 ns on the ring. The whole 105 ps that the period loses
comes out of the block's side of each port. The insertion delays under
*Clocks* and the figures under *View accuracy* were read on the 1.x layouts
and do not carry over. The 2.0 set has its own views and stand-alone SDCs.

The core reset minimum under *Resets* holds at any period: 40 ns and 48
``clk`` cycles, whichever is longer. At 0.833 ns the 40 ns bind, so
``rst_n`` must stay low for at least 49 cycles. ``ring_rst_n`` keeps its
4 ``ring_clk`` cycles.

The scan chains are stitched again, and the die's scan patterns must be
generated again for 2.0 (see *Scan*).

Power
~~~~~

Each active SRAM macro counts as 1.7 mW at 0.833 ns, which is its 1.5 mW
at 1,066 MHz scaled by the access rate, so the block's power and static
drop rise by about an eighth. The shares do not change: 2.5% in the top's
grid and 0.5% in each partition. To keep the top within its share, its M8
and M9 straps are 2.0 um wide (1.6 um at 1.x) at the 1.x pitch. The mesh is
fed from the same bump sites as in 1.2, so the die's bumps do not move.
Static drop and power of the 2.0 layouts:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``pim_bank_pair_9600``
     - ``pim_channel_9600``
   * - Static drop, VDD and VSS (share)
     - 0.41% and 0.44% (0.5%)
     - 2.22% and 2.15% (2.5%)
   * - Power in the workload, TT
     - 36.4 mW
     - 297.3 mW with the eight partitions (1.2: 262.1 mW)

The figures come from the sign-off runs of both configurations at commit
``9d77c35`` (top run record 23). The two drops add to 2.66% of the 3% in
all.

As at 1.x, these rest on the macros' estimated power and are estimates.
The pin mapping, read latency and macro placement in *Macro rebanking* hold
for 2.0 unchanged, and only the macros' power in the IR analysis differs
(1.7 mW each, as above).

Spare cells
~~~~~~~~~~~

Both levels carry the spare groups of 1.1 in kind and count: 37 groups in
each partition and 19 at the top. Each group holds two NAND2x1, two
NOR2x1, two INVx2, one AOI22x1, one BUFx4 and one SDFHx1 (all RVT), with a
TIELOx1 that ties every input, and its cells are named as in 1.1. No spare
cell is used in 2.0, and the spare flops are on no scan chain.

In each partition 30 groups stand among the lanes and 7 among the control
logic, the operand buffer and the readout register. At the top the groups
no longer spread along the north strip and the south margin, where 1.2
found no use for them. They stand beside the logic that a metal fix would
touch: the register file, the sequencer, the instruction buffer, the
aligner and the readout. The table gives each top group's place as the
place log of the 2.0 top reports it, before legalization puts its cells on
sites, and the logic that it sits among:

.. list-table::
   :header-rows: 1

   * - Group
     - x (um)
     - y (um)
     - Among the cells of
   * - 0
     - 383.55
     - 61.73
     - ``u_register_file.*``
   * - 1
     - 381.45
     - 59.79
     - ``u_sequencer.*``
   * - 2
     - 365.93
     - 57.92
     - ``u_instr_buffer.*``
   * - 3
     - 368.81
     - 53.81
     - ``u_instr_buffer.*``
   * - 4
     - 370.95
     - 53.46
     - ``u_instr_buffer.*``
   * - 5
     - 373.29
     - 53.65
     - ``u_instr_buffer.*``
   * - 6
     - 376.46
     - 49.22
     - ``u_instr_buffer.*``
   * - 7
     - 380.52
     - 49.35
     - ``u_instr_buffer.*``
   * - 8
     - 373.21
     - 12.61
     - ``u_aligner.*``
   * - 9
     - 391.49
     - 11.06
     - ``u_aligner.*``
   * - 10
     - 357.25
     - 86.03
     - ``u_readout.*``
   * - 11
     - 363.07
     - 85.19
     - ``u_readout.*``
   * - 12
     - 368.45
     - 85.00
     - ``u_readout.*``
   * - 13
     - 373.93
     - 78.98
     - ``u_readout.*``
   * - 14
     - 381.43
     - 80.54
     - ``u_readout.*``
   * - 15
     - 388.23
     - 84.78
     - ``u_readout.*``
   * - 16
     - 393.65
     - 85.97
     - ``u_readout.*``
   * - 17
     - 399.05
     - 87.51
     - ``u_readout.*``
   * - 18
     - 404.36
     - 80.66
     - ``u_readout.*``

Hand-off
~~~~~~~~

``make handoff RELEASE=2.0`` builds both levels of the grade and collects
their views into ``build/9600/handoff``, with a manifest that names the
commit and the sign-off runs of ``pim_bank_pair_9600`` and
``pim_channel_9600``. The set holds the same files under the same cell
names as 1.2's, so a die of the 9600 grade links it in place of the 1.2
set. ``make handoff-check RELEASE=2.0`` reads it back with the grade's own
modes, as ``make handoff-check`` does for 1.x (see *Views*), and compares
the 2.0 views with flat timing against the same bar (*View accuracy*).

Releases 1.2.1 and 2.0.1
------------------------

Releases 1.2.1 and 2.0.1 mend two faults of the core reset that every
earlier release of both grades has (*Interface specification*, sections
*Core reset*, *Ring reset* and *Register ring*). Release 1.2.1 replaces 1.2
on a die of the 1,066 MHz grade and 2.0.1 replaces 2.0 on one of the 9600
grade. Each is a functional ECO on its release's top. The partitions are
those of 1.1 and 2.0, unchanged, and so are the block's outline, ports,
pins, pin order, clocks, budgets and scan chains.

- The ring stop sees each reset through a synchronizer that ends in a
  sampling register, so it sees a fall of ``rst_n`` or ``ring_rst_n`` from
  the first ``ring_clk`` edge after it, one edge later than before, and the
  release as before. A request judged in the ring cycle in which ``rst_n``
  falls is passed to the core and refused 5 ring cycles after the request,
  where 1.2 and 2.0 refused it at once, or, near an edge, could answer it
  twice or never. After ``ring_rst_n`` falls, a frame may still leave in the
  next ring cycle.
- A fourth ``INSTR_BYTE`` that reaches the instruction buffer in cycle
  ``X+1`` or ``X+2`` of a core reset is lost, from either port. On 1.2 and
  2.0 it was stored. Software that writes instructions around a core reset
  should write ``INSTR_PTR`` and all four bytes again after it.
- The reset minimums stay as under *Resets* and, for 2.0.1, under *Clocks,
  budgets and reset*: 40 ns and 48 ``clk`` cycles for ``rst_n`` (49 cycles at
  0.833 ns), and 4 ``ring_clk`` cycles for ``ring_rst_n``.
- The ECO places new cells and removes old ones in the top's base layers,
  so every mask of the top is cut again. The two new synchronizer
  registers are off the chains, as every synchronizer register is, and the
  ECO rewires no scan input. The scan check reads every chain with the
  length, inversion and clock that it has on 1.2 and 2.0, so the die's scan
  patterns of 1.2 and 2.0 still apply. The spare cells are all as before.

The timing views of the top are written again from each ECO layout, with
the partition's views of its release. ``make handoff RELEASE=1.2.1`` and
``RELEASE=2.0.1`` build the sets, with the same files under the same cell
names as 1.2's and 2.0's, and ``make handoff-check`` with the same release
reads each back.
