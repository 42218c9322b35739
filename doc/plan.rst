Lambare-PIM bank compute block: design plan
============================================

``pim_channel`` is the processing-in-memory unit of one LPDDR5X-PIM channel,
on the logic die under the DRAM stack. It sits beside the memory die's column
I/O strip and sees every column that the channel's sixteen banks deliver. A
program of up to 32 instructions, loaded through mode-register writes, turns
each column step of the command decoder into one multiply-accumulate step in
all eight bank-pair partitions at once. The block is built on ASAP7 for a
core clock of 1,066 MHz (0.938 ns), twice the column rate of an
LPDDR5X-8533 channel, from eight identical hardened partitions
(``pim_bank_pair``) and a top level that holds everything shared.

The ports, registers and cycle rules are in *Interface specification*. This
page explains how the design is built and where its sizes and margins come
from.

Data flow
---------

A step starts as a strobe on ``cmd_step``. The sequencer at the top issues
the instruction at its program counter, and the micro-op travels through two
registers to the eight partitions, which all act on it in the same cycle. A
``MAC`` step reads one column of 32 INT8 weights from the bank read port and
one row of 32 INT8 activations from the operand buffer, multiplies them byte
by byte in 32 lanes and adds the products to 32 accumulators of 32 bits.
When a sum closes, each accumulator is shifted, rounded and saturated to
INT8, and the 32 bytes wait in the write-back holding row until a ``WB``
step drives them onto the bank write-back port.

Back-to-back steps alternate the two banks of a pair, so each bank sees one
column every two cycles and a partition takes one column step every cycle.
Neither bank port has back-pressure; the column timing of the DRAM decides
when data is there, and the step lead of 5 cycles is fixed so that the
operand row and the column arrive in the same cycle.

Operand rows are loaded from the 256-bit global data bus. The burst-chop
aligner at the top places a 128-bit chopped write into the addressed half of
a row, and splits a full write into two half-row writes, so the broadcast
bus to the partitions carries only 128 data bits. Results can also be read
back over the global data bus: the readout request selects one partition and
either its holding row or a slice of eight accumulators, and the eight
partitions' readout buses are ORed together, since only the selected one
drives anything but zero.

Top level
---------

.. list-table::
   :header-rows: 1

   * - Unit
     - Job
     - Placement
   * - Command and bus port registers
     - Capture ``cmd_*`` and ``gdb_wr_*``
     - Spine, south end, beside the pins
   * - Register file
     - Configuration and error bits, shared by the command port and the ring
     - Spine, south
   * - Instruction packer and buffer
     - Four byte writes make an instruction; 32 entries in flip-flops, one clock gate an entry
     - Spine, south
   * - Sequencer
     - Run state, program counter, three loop counters, issue register
     - Spine, south
   * - Aligner
     - Half-row writes from full and chopped bus writes
     - Spine, south
   * - Broadcast registers
     - One copy drives partitions 0 to 3, one drives 4 to 7
     - Spine, north end
   * - Readout merge
     - West and east OR registers, final OR into the bus register
     - Spine, north end and south end
   * - Ring stop
     - Register-ring node on ``ring_clk``, handshake to the core registers
     - Spine, north
   * - Reset entry
     - Synchronizers for both resets and the reset pipeline
     - Spine, north

Partition
---------

.. list-table::
   :header-rows: 1

   * - Unit
     - Job
   * - Input register
     - Micro-op, half-row write, readout select and requantizer shift
   * - Operand buffer
     - 64 rows of 256 bits on four ``fakeram7_128x64``; macro m holds bytes 8m to 8m+7
   * - Port registers
     - Column in, write-back row out, one byte slice a lane
   * - Lanes
     - 32 signed 8x8 multipliers over two cycles, 32-bit accumulators, requantizer
   * - Holding row
     - 256 bits, loaded when a sum closes
   * - Readout register
     - Holding row or an accumulator slice when selected, zero otherwise

The operand buffer was planned on one 64x256 macro, which the current memory
release withdraws. It is rebanked on four 128x64 macros read with the same
address in the same cycle, so the read latency stays one cycle and nothing
downstream changes. Rows 64 to 127 are never addressed. *Macro rebanking*
maps the old macro's pins to the new ones.

Pipeline
--------

Cycle 0 is the cycle in which the column is on the bank read pins, five
cycles after its strobe.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Partition
   * - -1
     - Micro-op in the input register; the macros take the row address
   * - 0
     - Column on the pins; the macros read
   * - 1
     - Column and operand row registered; partial products formed
   * - 2
     - Partial products registered; 16-bit product formed
   * - 3
     - Product registered; accumulator adds (a closing ``MUL`` requantizes the old sum here)
   * - 4
     - Accumulator holds the new sum; a close flag requantizes it here

Column to accumulator takes 4 cycles, the requirement's limit. The
multiplier is split over two cycles because an 8x8 signed multiply, its
16-bit reduction and a 32-bit add do not fit one 0.938 ns cycle at the slow
corner together with the wire from the port registers.

The requantizer shifts first and then adds the rounding bit to the eight
bits that survive, with the saturation decided from the bits above them. It
therefore needs no 32-bit adder and fits one cycle, and a write-back can
follow a closing ``MUL`` by five steps. A close flag closes one cycle later
than a closing ``MUL``, because the flagged step's own product must be in
the accumulator first, so its write-back needs six steps. A program of
eight-column tiles writes back one tile while it accumulates the next with
room to spare.

Lockstep broadcast
~~~~~~~~~~~~~~~~~~

The issue register sits at the spine's south end with the sequencer. The
micro-op then passes the broadcast register pair at the spine's north end
and the partitions' input registers, two cycles after issue against a limit
of four. Every partition has the same depth, and every partition receives
its own ``sel_wr`` and ``sel_ro`` lines, so the eight copies need no
position strap and stay identical.

The longest leg runs from the spine's north end to partition 0's north-edge
pins, about 380 um along the north strip. At roughly 0.8 ps/um for a
buffered M4/M6 wire at the slow corner, the wire costs about 300 ps, and
with the register's clock-to-output, the partition's input budget and
uncertainty the leg is estimated at 590 ps. If placed timing misses there,
the fallback is a register halfway along each bus, with an equal-depth delay
register for the two inner partitions.

Clocks and resets
-----------------

``clk`` and ``ring_clk`` enter at the middle of the north edge. The top's
clock tree runs along the north strip to each partition's clock pin and to
the top's own registers, and is balanced against the partitions' insertion
delay as their timing views report it. Only the ring stop and the ring side
of the crossing run on ``ring_clk``.

The ring reaches the core registers through one request and acknowledge
handshake. Both flags pass two-flop synchronizers, and the address, write
data and read data sit in held registers that change only while the other
side is not looking. The held registers carry no reset, so a core reset
during a read cannot tear the word that the ring is capturing.

Each reset is asserted asynchronously and released through a two-flop
synchronizer in its own domain. The core reset then passes one register at
the top and one register in each partition, and the top's own logic takes
one more register at the top, so every core register leaves reset on the
same edge. Logic behind the pipeline uses synchronous reset, because no
ASAP7 scan flop has an asynchronous one. The minimum reset lengths (for
``rst_n`` 48 ``clk`` cycles and 40 ns, whichever is longer, and 4
``ring_clk`` cycles for ``ring_rst_n``) come from the four core reset stages
and from the ring stop, which must see a core reset through its own
synchronizer and clear its half of a transfer before the core leaves reset.
The ring stop counts in ``ring_clk`` periods, so its part of the core reset
is a time (four periods) and not a number of ``clk`` cycles.

Scan and clock gating
~~~~~~~~~~~~~~~~~~~~~

Every flip-flop is on a scan chain except the reset synchronizers and the
first stage of each crossing synchronizer. A partition has four chains.
At the top, chain c of partition 0 continues into chain c of partition 1 and
so on to partition 3, and likewise for 4 to 7, so the threading stays within
a half and the wires are short. The top's own registers form two ``clk``
chains and one ``ring_clk`` chain. A chain never mixes clocks, so no lockup
latches are needed. In ``shift`` both clocks run at 10 ns and ``scan_en`` is
held at 1 by case analysis.

Clock gates are the kit's integrated clock-gate cell behind a wrapper, with
the test enable tied to ``scan_en``. Stage valid bits drive the gate enables,
in the manner of the pipelined processor of the reference lecture (section
on the pipelined implementation), so an idle pipeline stage does not clock
its 256-bit registers.

Floorplan
---------

The outline is a long rectangle, about five times wider than tall, fixed at
RTL freeze. From west to east it holds partitions 0 to 3, a spine of about
70 um and partitions 4 to 7, all unmirrored, with 10 um plain channels
between neighbouring partitions. A strip about 24 um tall runs along the
whole north edge above the partitions.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 765.072 by 139.320 um (5.5 to 1)
   * - Core
     - 1.08 um inside the die
   * - Partitions
     - 78.084 by 108.810 um, 6.48 um above the south edge
   * - Plain channels
     - 10.044 um (18 rows of sites)
   * - Spine
     - 70.092 um, from x = 347.652 to 417.744 um
   * - North strip
     - 24.03 um, from y = 115.29 um

The die follows from the partition: 8 x 78.084 + 6 x 10.044 + 70.092 =
755.0 um of partitions, channels and spine, with 5.2 um at the west end and
4.9 um at the east end for the core margin and the end rows, gives 765 um.
In height, 6.48 um below the partitions, 108.81 um of partition and the
24.03 um strip give 139.32 um.

Pins
~~~~

Every bank port, the global data bus and the command port sit on the south
edge in the order of the memory die's column I/O strip: pair 0 (banks 0 and
1) at the west end, pair 7 at the east end, and the bus and command port
below the spine between pairs 3 and 4. Within a pair, the read and
write-back bytes of lane i sit side by side, and lane i is placed above
them. A partition's 512 data pins on an 80 um edge need a pitch of about
0.156 um, a little over three M5 tracks (0.048 um). The ring, the clocks,
the resets and the scan ports enter on the north edge.

Partition size
~~~~~~~~~~~~~~

The first synthesis at 32 lanes gave 22,627 cells against the planned 26,000,
close enough to keep 32 lanes (see *Runs*). The floorplan script sizes the
core from the synthesized cell area, with every flop counted at the size of
its scan twin, because the layout swaps them in after the floorplan:

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Standard cells (scan flops counted)
     - 3,440 um2
   * - Four macros
     - 1,445 um2
   * - Core at 52% starting utilization
     - 3,440 / 0.52 + 1,445 = 8,060 um2
   * - Core
     - 75.924 by 106.650 um (8,097 um2)
   * - Die (1.08 um margin)
     - 78.084 by 108.810 um (8,496 um2)

The width is set by the south pins rather than by the area: 512 pins at
three M5 tracks (0.144 um) need 73.7 um. The height then follows from the
area, so the partition is a little shorter than the plan's 122 um. A gap
of 0.48 um between the stacked macros, which lets the router reach the
lowest pin of each upper macro, adds one row (0.27 um) to the height.

Macros are placed at the north end of the partition: two stacked against
the west edge and mirrored so their pins face east, two against the east
edge facing west. The west pair holds bytes 0 to 15 and feeds lanes 0 to 15
in the west half. The operand registers sit beside the macro pins, with
room for the hold buffers that the macros' 50 ps hold time needs on every
input. The lanes fill the south 70 um as byte slices above their pins, so
the operand row travels at most about 100 um in its cycle.

North strip and channels
~~~~~~~~~~~~~~~~~~~~~~~~

Horizontal top-level wires cannot cross a partition, since the partitions
own M1 to M6 and M7 runs vertically, so they run in the north strip. Its
widest point carries 256 readout bits, about 160 broadcast bits and about
40 others (selects, resets, scan, clock), about 470 wires. The placed top's
global route puts 470 nets across the widest cut (above partition 1): 186 on
M2, 174 on M4 and 110 on M6. M4 (0.048 um pitch) and M6 (0.064 um pitch) give 500 and 375
tracks in 24 um; with a fifth of them taken by power and blockages, about
700 remain, so the strip runs at about two thirds of its tracks, with M2
as spill. The 10 um channels between partitions carry only the power
straps and the few wires that drop from the strip to the south pins of the
spine. They stay under the requirement's 12 um.

Timing budgets
--------------

The core clock is 0.938 ns. Setup is checked at SS, 0.63 V, 100 C with 28
ps of uncertainty and 5% derate, early and late, on cells and nets; hold at
SS and FF with 8 ps. The macros have only a typical view, so they take a
10% derate.

Each port budget below is the share of the period spent outside the block.
What remains inside is the period less the budget and the 28 ps of setup
uncertainty.

.. list-table::
   :header-rows: 1

   * - Interface
     - Outside the block
     - Left inside
   * - Bank read and write-back (top)
     - 375 ps
     - 535 ps
   * - Global data bus and command port (top)
     - 470 ps
     - 440 ps
   * - Register ring (top, ``ring_clk``)
     - 5 ns
     - 4.97 ns
   * - Partition ``rd_``, ``wb_``
     - 410 ps (375 ps plus the top's short wire)
     - 500 ps
   * - Partition ``bc_``, ``sel_``, ``rst_n``
     - 563 ps (0.6 of the period; the top owns the strip)
     - 347 ps
   * - Partition ``ro_``
     - 516 ps (0.55 of the period)
     - 394 ps

Budgets count from the mean clock arrival at the port registers. The split
between the levels matters only where a wire crosses the partition edge.
For the broadcast, the top spends 0.6 of the period on the strip wire, and
the partition has the rest to its input register, which sits just inside
its north edge.

Power
-----

The top carries a mesh on M8 and M9, fed at points about 40 um apart that
stand for the die's power bumps, and brings it down to the partitions'
M6 supply pins through M7 straps. Partitions use M1 and M2 rails, M5 and M6
straps, and join each macro's supply pins. The static drop limit of 3% is
shared out as 0.5% inside a partition and 2.5% at the top, because the two
drops add.

The plan's first estimate is about 31 mW a partition, of which 6 mW are the
four macros at 1.5 mW each, and about 275 mW for the block, roughly
2.3 W/mm2 over 780 by 152 um, so the top's mesh needs wide straps.

Checks outside the sign-off command
-----------------------------------

Our own scripts measure what ``signoff`` does not: the start utilization,
channel widths (the spine is the top's logic region and is named as such),
pin sides and order, macro orientation, routing layers, SLVT share, the
instance count over all levels, flat timing across the hierarchy, a scan
shift simulation through every chain, and a four-state simulation in which
no control output is unknown after reset.

Release 1.1: ReLU on write-back
-------------------------------

Release 1.1 adds an optional ReLU to the requantizer. With ``SHIFT.RELU``
set, a result below zero enters the holding row as zero, and with it clear
the block behaves as 1.0 (*Interface specification*). The bit reaches the
partitions as the new input ``bc_relu`` through the same broadcast registers
as ``bc_shift``, and ``FEATURES`` at 0x0C tells software that the block has
it.

We make the change as a functional ECO on the 1.0 layouts of both levels,
as it would be made on a block whose base layers had already gone to masks.
``rtl/`` and ``tb/`` stay as released, so ``make`` still rebuilds 1.0. The
RTL and bench changes are patches in ``eco/``, which ``make eco-src``
applies to a copy in ``build/relu/src``. The patched RTL is synthesized with
the 1.0 script and constraints, and that netlist is the reference that the
ECO netlist must match.

Finding the patch
~~~~~~~~~~~~~~~~~

The patch comes from comparing the two syntheses, not from reading the RTL
(``flow/lib/eco_patch.py``). Every endpoint of both netlists (register data
and enable inputs, macro and block inputs, output ports) is simulated on
8,192 random patterns, with each register state, macro output and input port
a free variable that both netlists share by name, and ``scan_en`` held at 0.
An endpoint whose function differs, or that is new, is rebuilt on the 1.0
layout from the patched synthesis' fan-in cone. The walk back stops at a net
that has an equal net (same function) in the 1.0 layout, and that net is
reused. Where there are several, we take the one whose driver is nearest the
endpoint. Start cells that are left driving nothing are removed.

The walk is only short if the patched synthesis keeps a net that the 1.0
layout also has. The RTL patch therefore keeps the lane's 1.0 holding-row
input as a kept net (``holding_next``) and puts the ReLU behind it. Without
it, synthesis restructured the whole requantizer, and the partition's patch
was 1,861 cells added and 1,133 removed (6,490 and 6,886 when whole cones
are copied back to registers), with setup missing by about 500 ps.

.. list-table::
   :header-rows: 1

   * - Level
     - Endpoints compared
     - Changed
     - Cells added
     - Cells removed
     - Endpoints rewired
   * - ``pim_bank_pair``
     - 4,955
     - 257: the 256 holding-byte inputs and the new register ``u_control.relu``
     - 295: the register, 257 AND2x2, 28 AOI21x1, 4 AO21x1, 5 inverters
     - 0
     - 256
   * - ``pim_channel``
     - 7,904
     - 13: ``bc_relu`` of each partition, the new registers ``u_register_file.relu``, ``u_broadcast_west.bc_relu`` and ``u_broadcast_east.bc_relu``, and ``u_ring_target.read_data[0]`` and ``[7]``
     - 24: 3 registers, 21 gates
     - 8 gates of the old read mux
     - 10

The two read-data bits are the ring read mux's terms for ``FEATURES`` (bit 0
at 0x0C) and ``SHIFT`` bit 7. The partition gains one input pin,
``bc_relu``, on its north edge one M5 track (0.048 um) east of
``bc_shift[4]``, behind an input buffer (``relu_eco_input``, BUFx2). The
top's ports do not change.

Layout
~~~~~~

``flow/pim_bank_pair/relu.tcl`` and ``flow/pim_channel/relu.tcl`` apply the
patch to the routed 1.0 databases with the steps in ``flow/lib/eco.tcl``.
The start's cells are held (dont_touch and fixed) throughout. New cells go
into free sites near the logic that they serve: each is drawn to the middle
of the cells and pins that it connects to, where a connection to a partition
or a macro counts at that pin, not at the block's origin corner.

Each register that the patch adds is placed as an SDFHx1 and stitched into a
chain of its own clock, just ahead of a start register on the same clock:

.. list-table::
   :header-rows: 1

   * - Level
     - Added register
     - Stitched ahead of
   * - ``pim_bank_pair``
     - ``u_control.relu``
     - ``u_control.readout_acc`` (chain 2)
   * - ``pim_channel``
     - ``u_broadcast_west.bc_relu``
     - ``u_broadcast_west.bc_ro_acc`` (chain 8)
   * - ``pim_channel``
     - ``u_register_file.relu`` (``SHIFT`` bit 7)
     - ``u_register_file.err[0]`` (chain 9)
   * - ``pim_channel``
     - ``u_broadcast_east.bc_relu``
     - ``u_broadcast_east.bc_ro_acc`` (chain 9)

Partition chain 2 therefore grows by one flop, and top chains 2 and 6, which
each thread it through four partitions, by four. *Integration notes* give
the lengths.

Timing repair works only on the new cells and the nets that the change
touched, with the margins of the 1.0 ECO: 45 ps setup and 5 ps hold in the
partition, 10 ps setup and 5 ps hold at the top. Routing is an incremental
global route, after which the wires of every net whose pins changed are
removed and routed again (623 nets in the partition, 115 at the top). The
router reports no violation and no antenna violation, and no start cell
moves.

The router also moves the wires of neighbouring nets to reach the pins of a
new cell that stands under them. At the top, where the goal on rerouted nets
leaves almost no room for that, each new cell goes on the nearest free sites
that no start wire on M2 and no V1 via crosses, and the wires of every net
whose pins do not change are held as special wiring, which the router only
avoids, for the whole detailed route (top run record 13). The partition's
ECO legalizes its new cells on any free site, and its router moved 269
neighbouring nets, within the partition's goal.

Spare cells
~~~~~~~~~~~

Spare cells go in with the ECO, so that a later fix can be made in the metal
layers alone. A group is two NAND2x1, two NOR2x1, two INVx2, one AOI22x1,
one BUFx4 and one SDFHx1, all RVT, with a TIELOx1 that ties every input,
the flop's clock included. A group takes 1.12 um2, and each level gets as
many groups as 1% of its cell area needs, rounded up:

.. list-table::
   :header-rows: 1

   * - Level
     - Cell area
     - Groups
     - Spare cells
     - Spare area
   * - ``pim_bank_pair``
     - 4,064.6 um2
     - 37
     - 370
     - 41.5 um2 (1.02%)
   * - ``pim_channel``
     - 2,034 um2
     - 19
     - 190
     - 21.3 um2 (1.05%)

The core is divided into 12 by 12 bins in the partition and 24 by 24 at the
top. The bins that hold logic (20 cells or more) are taken in serpentine
order, every few picked evenly, and each group is placed at the middle of
one bin's cells. The groups therefore spread over the partition's logic
and, at the top, along the north strip and the spine. The cells of group G
are ``spare_G_gate0`` to ``spare_G_gate7``, ``spare_G_ff8`` and
``spare_G_tie``, and every one is dont_touch. The spare flops
(``spare_*_ff*``, 37 and 19) stay off the scan chains, because their inputs
are tied, and the scan check lists them with their count.

Verifying the ECO
~~~~~~~~~~~~~~~~~

Each level has its own sign-off configuration for the ECO,
``pim_bank_pair-relu`` and ``pim_channel-relu``, with the same locked limits
as 1.0. The 1.0 configurations keep passing on the 1.0 layouts.

.. list-table::
   :header-rows: 1

   * - Check
     - What it holds the ECO to
   * - Equivalence (both ECO configurations)
     - The ECO netlist against the patched synthesis and against the patched RTL
   * - ``[frozen]`` (both ECO configurations)
     - Placement and outline against the 1.0 layout, and at the top also the pins and their order. The top lists its eight replaced gates as exceptions
   * - Goals (both ECO configurations)
     - Cells added, removed, resized and moved, and nets rerouted, within the figures below
   * - Scan check and shift simulation (``make eco-checks``)
     - Every chain of both ECO layouts, with the spare flops listed off the chains
   * - Four-state simulation (``make eco-checks``)
     - No control output unknown after reset, on the patched RTL
   * - Flat timing (``make eco-checks``)
     - Setup and hold at SS and FF in ``func`` and ``shift`` across both levels
   * - Views against flat timing
     - Release 1.0.1's bar on the views written from the ECO layouts: no port group better than flat, none more than 15 ps worse
   * - Testbench
     - The patched bench, cycle for cycle against the patched model, with the runs ``relu_data`` and ``relu_regs`` added
   * - Mutants and planted faults
     - Mutants of the patched RTL, each killed by the bench, and the ECO's planted faults, each caught by the run that covers its hazard

The goals are set from the patch's counts before the layout run. Cells added
are the patch, the spare groups and a quarter of the patch again for timing
repair. Nets rerouted are the nets that the patch creates or changes, with
the port, scan and tie nets (about 850 in the partition and 93 at the top),
and a quarter again.

.. list-table::
   :header-rows: 1

   * - Goal
     - ``pim_bank_pair``
     - ``pim_channel``
   * - ``cells_added``
     - at most 740 (296 patch cells with the input buffer, 370 spare, 74 repair)
     - at most 220 (24 patch, 190 spare, 6 repair)
   * - ``cells_removed``
     - 0
     - at most 8
   * - ``cells_resized``
     - 0
     - 0
   * - ``cells_moved``
     - 0
     - 0
   * - ``nets_rerouted``
     - at most 1,064
     - at most 116

A first run of ``pim_bank_pair-relu`` measured 724 cells added, none removed
or resized, 955 nets rerouted, and one start cell moved by two sites in
repair. The start's cells have been held fixed through repair since, and the
signed-off ECO has 692 cells added and 892 nets rerouted (partition run
record 10). The top's first layout had 310 nets rerouted, 197 of them moved
only to make way, which led to the placement on clear sites and the held
wires above (top run record 13). Its next layouts still drew the new
``bc_relu`` inverters and buffers towards the partitions' origin corners, so
that the west tree ran down to the south margin and back up to the
partitions' north pins, and one leg broke the slew limit at the last
partition pin; breaking the legs at 120 um to mend it took four buffers more
than the goal allows. Counted at the partitions' pins, the trees run along
the north strip, and the same repair needs the six buffers that the goal
allows (top run record 15).

Release 1.2: a lost ring write reported
---------------------------------------

Release 1.2 reports a ring write that the rule for two writers on one
register drops, in the sticky bit ``ERR.RING_LOST`` (bit 7), and
``FEATURES`` bit 1 announces it (*Interface specification*, *Lost ring
writes*). Apart from those two bits the block behaves as 1.1. The fix is
made on the released 1.1 top in the metal layers alone, with the spare
cells that 1.1 placed, as it would be once the base layers are on silicon.
The partitions stay as in 1.1, and so do the top's ports, pins and outline.

As for 1.1, ``rtl/``, ``tb/`` and 1.1's patches stay as they are. The RTL
and bench changes are patches in ``eco/ringlost/``, which ``make lost-src``
applies after 1.1's to a copy in ``build/ringlost/src``. The patched top is
synthesized with the same script, and that netlist is the reference.

Patch and mapping
~~~~~~~~~~~~~~~~~

The patch finder of 1.1 (``flow/lib/eco_patch.py``), run on the 1.1 and the
patched syntheses, finds three changed endpoints among 7,905: the new
register ``u_register_file.ring_lost`` and the ring read mux's inputs of
``u_ring_target.read_data[1]`` and ``[7]``. Its patch rebuilds both read
bits with 19 complex gates (OA332, AND5, OR4 and the like) and removes nine,
which no metal fix can do. The patch is therefore mapped by hand onto the
spare groups' gate types, NAND2x1, NOR2x1, INVx2 and AOI22x1, on nets that
the 1.1 layout already has (``flow/pim_channel/ringlost_map.py``):

- A meeting is found by comparing the two addresses. Bits 1 and 0 are
  compared through the command port's two-bit decodes and the held ring
  address, bits 3 and 2 bit by bit, and the write valids, the register map's
  range and the run state qualify the result. The held ring fields reach the
  core under the one-period bound of the crossing, and the register map's
  decodes of the ring address use up to 580 ps of it, so the held address
  register's own bits are used instead.
- A ring byte that is not the fourth, lost to a pointer write, comes from
  the ``INSTR_BYTE`` decode, the pointer write's decode and the packer's
  byte count.
- The new bit holds unless a write of one clears it, and a core reset clears
  it. Its next state takes the clear from both ports' ``ERR`` decodes and
  data bit 7.
- The ring read of ``ERR`` bit 7 and ``FEATURES`` bit 1 go into the read
  mux's OA332 groups of ``LOOP1_COUNT`` bit 7 and ``LOOP0_COUNT`` bit 1,
  which the read enable already gates, by rewiring their two inputs. They
  stay off the mux's slowest input.

Each start net is named in the map by its function, not its name, and
``flow/lib/eco_spare_map.py`` finds it by random simulation among the 1.1
layout's nets, in either polarity, with the address registers biased to the
register map so that the decodes are exercised. Only nets whose wires stay
on M5 or below are taken, because a net that gains a pin is routed again.
Where an address bit feeds the register map's decodes, it is tapped once and
inverted by a spare inverter, so that the decodes see little new load. The
script then checks the patched 1.1 netlist against the patched synthesis at
every register input (2,168, on 8,192 uniform and 8,192 biased patterns)
before anything else runs. The layout has no net of the command port's
address bit 1 below M6, which is why bits 1 and 0 are compared through
decodes.

The mapped patch is 48 gates and one flop:

.. list-table::
   :header-rows: 1

   * - Type
     - Used
     - In the top's 19 groups
     - Left
   * - NAND2x1
     - 15
     - 38
     - 23
   * - NOR2x1
     - 11
     - 38
     - 27
   * - INVx2
     - 15
     - 38
     - 23
   * - AOI22x1
     - 7
     - 19
     - 12
   * - BUFx4
     - 0
     - 19
     - 19
   * - SDFHx1
     - 1
     - 19
     - 18

Assignment and timing estimate
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every gate is assigned to a spare cell of its type before any layout run.
The register file's cells lie near (382, 62) um, and the eight spare groups
within 85 um of it (six on the spine, two on the north strip) carry all 48
gates. No new wire may be longer than what the weakest spare gate (NAND2x1)
drives within the slow corner's 320 ps slew limit: 102 um, at 0.185 fF/um
and 3 fF of pins.

The assignment is annealed against a linear delay model: arrival times at
the start nets and required times at the pins that the patch takes over,
read from the 1.1 layout's extraction, the spare gates' Liberty delays at
their loads, and the load that each start net gains. Four seeds are
annealed, and each assignment within the wire bound is timed in the
place-and-route tool's timer, with wire estimates at the assigned places for
the 94 nets whose pins change and the 1.1 extraction for the rest. The best
is then improved in the timer: the gates on the worst path, and those that
load one of its nets, try the nearest spare cells of their type, and the
move that raises the worst slack most is kept. The result must meet setup
at SS and hold at FF on the new paths and over the whole top, or ``make``
stops there, since the patch would then not fit the spares.

Layout
~~~~~~

``flow/pim_channel/ringlost.tcl`` reads the 1.1 DEF, wires the spare cells
as the assignment says, and routes only the nets whose pins change, on M2 to
M5, with every other net's wires held as special wiring. No cell is added,
removed, resized or moved, and the fill stays. The spare flop that becomes
``RING_LOST`` (``spare_9_ff8``) keeps its name. Its output net takes the
register's name and carries its value, so the flop, which has only QN,
stores the value inverted. It is clocked from ``clknet_leaf_86_clk``, the
leaf of three of the ``ERR`` flops, and goes into their chain ahead of
``u_register_file.err[3]``, so that chain grows by one flop and one
inversion. Its scan enable comes from a net of the enable's tree that stays
below M6.

Verifying the fix
~~~~~~~~~~~~~~~~~

The configuration ``pim_channel-ringlost`` includes the top's locked
limits, reads the 1.1 partitions, and names the 1.1 top layout as its
``[frozen]`` start, keeping base layers, pins, pin order and outline, with
V5 to V8 and M6 to M9 listed as frozen layers. Its goals hold cells added,
removed, resized and moved at zero, and nets rerouted at the 94 that the
assignment counts. Its equivalence checks compare the fix's netlist with the
patched synthesis and with the patched RTL. The project's own checks run on
the 1.2 layouts (``make lost-checks``), and ``make lost-masks`` compares the
1.1 and 1.2 layouts layer by layer for the masks that changed.

Release 2.0: the 9600 speed grade
---------------------------------

A device for LPDDR5X-9600 runs its channel's columns at 600 MHz, so its PIM
unit needs a core clock of 1,200 MHz. Release 2.0 is that speed grade of the
block: release 1.2's function with ``clk`` at 0.833 ns (1,200.5 MHz), built
again from synthesis to GDS at both levels. Its sign-off configurations are
``pim_bank_pair_9600`` and ``pim_channel_9600``. Both levels keep the
outlines of 1.2, and the top keeps 1.2's pins and pin order, so the die sees
the new part differ only in timing, power and the scan chains. A
``[frozen]`` check holds the top to the 1.2 top layout (pins, pin order and
outline) and the partition to the 1.1 partition layout (outline). The
partition's pins may move where the top's floorplan allows. Releases 1.0 to
1.2 stay as released and rebuild byte for byte.

The flow is the same flow with the grade as a setting. ``make GRADE=9600``
with any target runs the same steps on the grade's designs and constraints,
and builds in ``build/9600``. The grade's RTL is a patched copy that ``make
grade-src-9600`` makes: ``rtl/`` with the patches of 1.1 and 1.2, then
``grade/9600/rtl.patch``. Each hunk of that patch names the path that it
fixes, and none changes a cycle at a port. The bench is release 1.2's as
locked, which is ``tb/pim_channel_tb.sv`` and ``tb/pim_model.sv`` with
``eco/bench.patch`` and ``eco/ringlost/bench.patch`` and no other patch. It
derives every time that it counts from the period, so at 0.833 ns it holds
the core reset for 49 cycles, where the 40 ns bind.

Budgets at 0.833 ns
~~~~~~~~~~~~~~~~~~~

The memory strip, the global data bus and the command decoder do not get
faster with our clock, so the external delays stay in nanoseconds: 375 ps
on the bank ports, 470 ps on the bus and command port and 5 ns on the ring.
All of the 105 ps that the period loses therefore comes out of the block's
share. The internal share of a bank port falls from 563 to 458 ps (833 -
375), and that of the bus and command port from 468 to 363 ps (833 - 470).

The partition's budgets are split as before. ``rd_`` and ``wb_`` keep
410 ps, the block's 375 ps and the short wire to the partition edge. The
north-edge inputs (``bc_``, ``sel_``, ``rst_n`` and ``scan_in``) take 0.6
of the period and the outputs (``ro_`` and ``scan_out``) 0.55, so the top
and the partition both lose in proportion. On the broadcast, for example,
the top's strip wire goes from 563 to 500 ps and the partition's side from
375 to 333 ps. Crossings and resets keep a bound of one ``clk`` period,
833 ps.

In the table, inside is the period less the budget. The 28 ps of setup
uncertainty comes off it as in *Timing budgets*.

.. list-table::
   :header-rows: 1

   * - Interface
     - Outside, 0.938 ns
     - Outside, 0.833 ns
     - Inside, 0.938 ns
     - Inside, 0.833 ns
   * - Bank read and write-back (top)
     - 375 ps
     - 375 ps
     - 563 ps
     - 458 ps
   * - Global data bus and command port (top)
     - 470 ps
     - 470 ps
     - 468 ps
     - 363 ps
   * - Register ring (top, ``ring_clk`` at 10 ns)
     - 5 ns
     - 5 ns
     - 5 ns
     - 5 ns
   * - Partition ``rd_``, ``wb_``
     - 410 ps
     - 410 ps
     - 528 ps
     - 423 ps
   * - Partition ``bc_``, ``sel_``, ``rst_n``, ``scan_in``
     - 563 ps (0.6 of the period)
     - 500 ps (0.6 of the period)
     - 375 ps
     - 333 ps
   * - Partition ``ro_``, ``scan_out``
     - 516 ps (0.55 of the period)
     - 458 ps (0.55 of the period)
     - 422 ps
     - 375 ps

Expected shortfalls
~~~~~~~~~~~~~~~~~~~

Since no external delay scales, every setup slack of the released layouts
falls by the whole 105 ps at 0.833 ns. Hold does not depend on the period.
Each class of path, with its figure at 1.x:

.. list-table::
   :header-rows: 1

   * - Path
     - 1.x
     - Source
     - At 0.833 ns
   * - Partition holding row through the ReLU mask of 1.1
     - +47.5 ps
     - partition run record 09
     - -57.5 ps
   * - Same, with the mask taken from the sum's sign (estimate)
     - +74.3 ps
     - partition run record 09
     - -30.7 ps
   * - Partition accumulators' carry chain
     - +90.4 ps
     - partition run record 09
     - -14.6 ps
   * - Flat timing across the hierarchy, ``func`` at SS (1.1)
     - +41.8 ps
     - top run record 16
     - -63.2 ps
   * - Top ``scan_in`` in ``func``, against the command port's budget
     - +97.2 ps
     - top run record 12
     - -7.8 ps
   * - Top bank read inputs
     - +107.3 ps
     - top run record 12
     - +2.3 ps
   * - Top global data bus inputs
     - +111.9 ps
     - top run record 12
     - +6.9 ps

The holding row is the worst class. The mask of 1.1 waits for the sign of
the requantized result, which leaves the saturation last. A mask from the
sum's sign gives the same holding byte for every input and wins back about
27 ps, which still leaves the row 30.7 ps short.

Flat timing lost 20 ps from 1.0 to 1.1, and the mask's AND gate on the
holding-row input took them (top run record 13), so its worst at 0.833 ns is
the holding row again. The accumulators also read worse in flat timing than
alone, +61.8 ps in 1.0 (top run record 08) and so -43.2 ps at 0.833 ns.
Flat timing runs in the layout tool's timer, whose model of gate inputs that
switch together slows the carry chain's full adders, and sign-off's timer
has no such model (top run records 06 and 08). The bank and bus inputs stay
positive, but with almost nothing to spare.

Release 1.2's own worst paths, +25.3 ps at the top and +19.4 ps in flat
timing, run through the metal fix's x1 spare gates (top run record 17). The
grade synthesizes that logic from ordinary cells, so those two figures do
not carry over.

Levers
~~~~~~

We take the levers in this order, each for the classes named:

1. Latency-neutral RTL, for the holding row at both levels. No pipeline
   stage can be added on these paths without changing the cycles at the
   ports. Column to accumulator is at its limit of four cycles, the holding
   row's load edges and the readout are specified to the cycle, and
   ``scan_in`` and the bank inputs end at registers just behind their pins.
   The RTL can only reshape the logic within a cycle. The holding row's hunk
   takes the ReLU mask from the sum's sign (``relu & accumulator[31]``)
   instead of the result's, so it no longer waits for the shifter (partition
   run record 09).
2. SLVT cells on the accumulators, the requantizer and the top's legs,
   within 32% of each level's cells, for the carry chain, the 30.7 ps that
   the holding row still lacks in the shifter and saturation, and the flat
   paths. Synthesis uses none at 1.x, and the flow's don't-use list keeps
   them out of every repair, so the grade would admit them on those cells
   alone. The trial met timing without them (below).
   The bank read inputs stay out of SLVT. They carry flat timing's worst
   hold, +4.8 ps at FF in 1.2 (top run record 18), which in 1.1 was a path
   from ``bank_rd_data`` into a lane's column register (top run record 16).
   A faster cell there takes hold margin that they do not have, so they are
   bounded by hold at FF and not sped up.
3. Placement and repeaters, for the top's ``scan_in`` and the bank and bus
   inputs, which have only a few picoseconds to find and, on the bank
   inputs, may not take SLVT. The rebuild places and sizes every level
   again for the shorter period.
4. The layout tool's timer, held within about 10 ps of sign-off's and never
   optimistic, for every class, because repair and the routing gate act on
   its figures. On 1.2's new register it read 27 ps worse than sign-off
   (top run record 17), which at 0.833 ns would spend repair on paths that
   pass, and a timer that read better than sign-off would let a miss through
   to the sign-off run.

Placed timing at SS, with scan, clock gates, OCV and uncertainty, must come
within 5% of the period (a worst slack of -42 ps or better) at both levels
before any routing run. The 2.0 trial placed the partition at a worst
slack of +21.3 ps with 1.2's RTL and +25.2 ps with the early mask and the
spare groups (partition run record 11), and the top at +70.2 ps and, with
its spare groups, +24.8 ps (top run record 21), all with LVT and RVT alone.
The shortfalls above did not appear at placement: the rebuild places and
repairs every path for the shorter period, which the 1.x figures less
105 ps leave out, and the holding row with the early mask reads no worse
than the carry chain. So the grade uses no SLVT cell at either level (share
0%), and SLVT stays the next lever, should a later change need it.

A target that three different, well-founded attempts miss is listed in
``signoff/pending`` and the README with its best figure and cause, and the
release goes on.

Power and static drop
~~~~~~~~~~~~~~~~~~~~~

Each active macro counts as 1.7 mW, its 1.5 mW at 1,066 MHz scaled by the
access rate (1.5 x 0.938 / 0.833 = 1.69). The logic's power scales with the
clock too, so power and static drop rise by about an eighth:

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - 1.x
     - Estimate at 1.7 mW
   * - Partition
     - 0.5%
     - 0.39% (partition run record 10)
     - about 0.44%
   * - Top, VDD
     - 2.5%
     - 2.33% (top run record 18)
     - about 2.62%
   * - Both levels
     - 3%
     - 2.72%
     - about 3.06%

The top would be over its share, so its grid is designed again on M7 to M9
for the share, with the bump sites of 1.2. The partition's estimate is
within its share before the leakage of the SLVT cells, which it leaves out.
With M8 and M9 straps of 2.0 um in place of 1.6 um, at the same pitch and
under the same bumps, the 2.0 sign-off runs read 2.22% (VDD) and 2.15% (VSS)
at the top and 0.41% and 0.44% in the partition, 2.66% in all (top run
records 22 and 23). The straps are at the widest that the layers allow.

Spare cells
~~~~~~~~~~~

A spare group is that of 1.1: two NAND2x1, two NOR2x1, two INVx2, one
AOI22x1, one BUFx4 and one SDFHx1, all RVT, with a TIELOx1 that ties every
input. Each level gets as many groups as in 1.1, rather than a new count
from 1% of its cell area:

.. list-table::
   :header-rows: 1

   * - Level
     - Groups
     - Cells, ties included
     - Spare flops
     - Source
   * - ``pim_bank_pair_9600``
     - 37
     - 370
     - 37
     - partition run record 10
   * - ``pim_channel_9600``
     - 19
     - 190
     - 19
     - top run record 13

In the partition the groups spread over the logic as in 1.1. At the top,
1.1 spread them over the busy bins of the north strip and the spine, and
1.2 could use only the eight groups within 85 um of the register file. The
other eleven, on the south margin and the north strip, stand 108 to 390 um
away, beyond the 102 um that the weakest spare gate may drive (top run
record 17). The 2.0 top therefore places its groups beside the logic that a
metal fix would touch: the register file, the sequencer, the instruction
buffer, the aligner and the readout. The spare flops stay off the chains.

Scan
~~~~

Placement stitches the chains again, with the same number of chains and the
same scan ports as 1.2: four in each partition and eleven at the top,
threaded as in *Scan and clock gating*. Their lengths, inversions and order
change, so *Interface specification* gives the 2.0 chain table, and the
die's scan patterns must be generated again for 2.0.

Releases 1.2.1 and 2.0.1: the core reset mended
-----------------------------------------------

Two faults of the top's core reset hold in every release of both grades.
The ring domain's copies of ``rst_n`` and ``ring_rst_n`` leave their
synchronizers from registers with asynchronous clear, so they fall at any
time in a ``ring_clk`` period, and the ring stop reads them as data in
about thirty registers. Their paths from that net differ by tens of
picoseconds and each register has its own metastability window, so near an
edge some see the reset and some don't, and a request can get two responses
or none. The instruction buffer's entries and the packer have no reset and
take a fourth ``INSTR_BYTE`` that reaches them in cycle ``X+1`` or ``X+2`` of
a core reset, which the reset must lose.

We mend both at their cause. Each ring-domain synchronizer ends in a
register without asynchronous clear that samples the first, so the stop
sees a fall at one edge, one ``ring_clk`` period later than before, and the
release as before. The buffer's write enables take the reset stage that is
low from cycle ``X+1``. The stop then drops its request by 30 ns after the
fall, within the core reset's 40 ns, so the minimums of 40 ns and 48 cycles
stay. The partitions don't change.

Both tops are released and laid out, so each grade gets a functional ECO on
its released top rather than a new run: about sixty cells on free sites
beside the instruction buffer and the synchronizers, and the nets whose pins
change routed again, with every other cell and wire held. A fix in metal
alone would need a hand mapping of the patch onto the spare gates, as 1.2's
did, for 32 clock gate enables, and the spare groups stay for a later fix.
The scan chains stay as they are, since the new registers are synchronizer
registers and stay off them. Zero-delay simulation can't show the first
fault, so a simulation in which each register samples the reset at its own
offset shows it on 1.2 and its absence on the mended copies, and the bench
gains a test of the fourth byte in cycles ``X`` to ``X+2``.
