Interface specification
=======================

The block ``pim_channel`` is the processing-in-memory unit of one LPDDR5X
channel. It receives mode-register writes and column step strobes from the
channel's command decoder, keeps a 32-entry program, and replays it so that
each strobe becomes one column step in all eight ``pim_bank_pair``
partitions at once. Each partition multiplies the 32 bytes of a DRAM column
with 32 bytes of an operand row and accumulates the products. Results leave
on the bank write-back ports or on the global data bus.

This page is what verification works from. Every cycle number here is a
rising edge of ``clk`` unless it names ``ring_clk``.

It describes release 1.2.1. Release 1.1 adds the ReLU of the requantizer
(``SHIFT.RELU``), the read-only register ``FEATURES`` and the partition input
``bc_relu``; everything marked *1.1* is absent from releases 1.0 and 1.0.1,
which behave as this page says with ``RELU`` clear, read ``SHIFT`` bit 7 and
address 0x0C as zero, and have no ``bc_relu``. Release 1.2 adds
``ERR.RING_LOST`` and ``FEATURES`` bit 1; everything marked *1.2* is absent
from release 1.1, which reads ``ERR`` bit 7 as zero and ``FEATURES`` as 0x01.
Release 1.2.1 mends how the ring stop sees both resets and which writes a
core reset cuts. The sentences marked *1.2.1* do not hold for releases 1.0
to 1.2 and 2.0, whose ring stop reads each reset's asynchronous fall in many
registers, so that a request judged near the fall can get two responses or
none, and whose instruction buffer stores a fourth ``INSTR_BYTE`` that
reaches it in cycle ``X+1`` or ``X+2`` of a core reset.

The 9600 speed grade (release 2.0)
----------------------------------

Release 2.0 is the 9600 speed grade of the block, for an LPDDR5X-9600
channel. ``clk`` runs at 0.833 ns (1,200.5 MHz), and ``ring_clk`` and the
scan shift clock stay at 10 ns. In the functional mode it behaves exactly
as release 1.2, cycle for cycle and bit for bit at every port, and
``FEATURES`` reads 0x03. Its ports, pins and pin order are those of release
1.2, and every functional rule on this page applies to it as written.
Release 2.0.1 is release 2.0 with the mend of 1.2.1, and behaves exactly as
release 1.2.1.

The core reset minimum is the rule under *Core reset*, 40 ns and 48 ``clk``
cycles, whichever is longer, which gives 49 cycles at 0.833 ns.

The port budgets stay in nanoseconds, because the memory strip, the global
data bus and the command decoder do not get faster with the core clock:

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - External delay
   * - ``bank_rd_data``, ``bank_wb_data``
     - ``clk``
     - 375 ps
   * - ``gdb_*``, ``cmd_*``, and ``scan_in`` and ``scan_out`` 0 to 9 in the functional mode
     - ``clk``
     - 470 ps
   * - ``ring_in_*``, ``ring_out_*``, ``scan_in[10]``, ``scan_out[10]``
     - ``ring_clk``
     - 5 ns
   * - Every port in scan shift
     - both at 10 ns
     - 5 ns

The scan chains keep their number and their ports, but placement stitches
them again, so their lengths, inversions and order change. The chain table
of release 2.0 is under *Scan chains of release 2.0*, and scan patterns of
release 1.2 do not apply to it.

Cycle numbering
---------------

A request is *on the port* in cycle ``t`` when it is stable across the
rising edge that ends cycle ``t``. The port registers capture it at that edge
and hold it in cycle ``t+1``. Unless stated otherwise, every rule below is
decided with the state as it stands in cycle ``t+1``.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Meaning
   * - ``clk``
     - in
     - Core clock, 1,066 MHz (0.938 ns)
   * - ``ring_clk``
     - in
     - Register-ring clock, 100 MHz, asynchronous to ``clk``
   * - ``rst_n``
     - in
     - Core reset, active low, asserted asynchronously
   * - ``ring_rst_n``
     - in
     - Ring reset, active low, asserted asynchronously

Core reset
~~~~~~~~~~

``rst_n`` passes a two-flop synchronizer with asynchronous clear, then one
register at the top, then one register in each partition and one more at the
top, so the top and all eight partitions leave reset on the same edge. All
core logic behind it has a synchronous reset.

The assertion passes the same pipeline. If ``rst_n`` falls in cycle ``X``,
every core register takes its reset value at the edge that ends cycle
``X+2``, and every ``clk``-domain output is zero from cycle ``X+3`` on. Requests on the
ports in cycles ``X`` to ``X+2`` are lost, and so is a ring write that the
core performs in cycle ``X+1`` or ``X+2`` (*1.2.1*). An operand write
accepted in cycle ``X-1`` is lost, and a full write accepted in cycle
``X-2`` stores only its row half 0. The outputs in cycles ``X+1``
and ``X+2`` still carry the results of requests made before cycle ``X``
(a readout requested in cycle ``X-6`` or ``X-5``, for example).

Let cycle 0 be the cycle that ends with the first ``clk`` edge at which
``rst_n`` is sampled high. Requests on the command port and the global data
bus are ignored up to and including cycle 3. A request on the port in cycle
4 is the first that is accepted.

``rst_n`` must stay low for at least 40 ns and for at least 48 ``clk``
cycles, whichever is longer. The 40 ns are four ``ring_clk`` periods, which
the ring stop needs to give up its half of a transfer (see *Register
ring*). It sees the core reset from the first or the second ``ring_clk``
edge after ``rst_n`` falls, and drops its request to the core and cancels
the transfer at the next edge, so by 30 ns after the fall (*1.2.1*). The
core's request synchronizer is held in reset until after ``rst_n`` rises,
so it never sees a request that the stop has given up, and the fourth
period is margin. The
48 cycles cover the four register stages of the core's reset path with
room to spare and keep the minimum of the 1,066 MHz grade. At its 0.938 ns
clock the minimum is 48 cycles (45 ns). Below 0.834 ns the 40 ns bind: 49
cycles at 0.833 ns and 54 at 0.75 ns.

A core reset alone returns every core register to the value listed in
*Register map*, clears every pipeline, accumulator, holding row and port
register, and leaves the ring stop working. It keeps the contents of the instruction
buffer and the operand buffer, which are undefined until first written after
power-up, apart from the writes that it cuts. Ring requests during a core reset are refused (see *Register
ring*).

Ring reset
~~~~~~~~~~

``ring_rst_n`` passes a two-flop synchronizer in the ``ring_clk`` domain.
Let ring cycle 0 be the ring cycle that ends with the first ``ring_clk``
edge at which ``ring_rst_n`` is sampled high. A frame on ``ring_in_*`` in
ring cycle 1 or earlier is ignored, and a frame in ring cycle 2 is the
first that is taken.

``ring_rst_n`` must stay low for at least 4 ``ring_clk`` cycles (40 ns).

A ring reset alone clears the ring stop, abandons a transfer in progress
without a response, and leaves the core running with its configuration and
any run in progress. The stop is cleared at the second ``ring_clk`` edge
after ``ring_rst_n`` falls (*1.2.1*), so a frame may still leave in the ring
cycle after the fall, and a request judged in the ring cycle of the fall
may still be passed to the core and is then abandoned.

Both resets may be asserted and released in any order. The minimum lengths
above hold whether they are asserted alone or together.

Ports
-----

``pim_channel``
~~~~~~~~~~~~~~~

All inputs except the clocks and resets are sampled by ``clk`` unless the
table names ``ring_clk``.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Meaning
   * - ``cmd_mrw_valid``
     - 1
     - in
     - Mode-register write
   * - ``cmd_mrw_addr``
     - 7
     - in
     - Mode-register address
   * - ``cmd_mrw_data``
     - 8
     - in
     - Mode-register operand
   * - ``cmd_step``
     - 1
     - in
     - Column step strobe
   * - ``cmd_rd_valid``
     - 1
     - in
     - Readout request
   * - ``cmd_rd_part``
     - 3
     - in
     - Partition to read (0 to 7)
   * - ``cmd_rd_acc``
     - 1
     - in
     - 0 reads the write-back holding row, 1 an accumulator slice
   * - ``cmd_rd_slice``
     - 2
     - in
     - Accumulator slice s (accumulators 4j+s, j = 0 to 7), when ``cmd_rd_acc`` is 1
   * - ``gdb_wr_valid``
     - 1
     - in
     - Operand write from the global data bus
   * - ``gdb_wr_data``
     - 256
     - in
     - Global data bus write data
   * - ``gdb_wr_part``
     - 3
     - in
     - Partition written
   * - ``gdb_wr_row``
     - 6
     - in
     - Operand row written (0 to 63)
   * - ``gdb_wr_chop``
     - 1
     - in
     - 1 for a 128-bit chopped write, 0 for a full 256-bit write
   * - ``gdb_wr_bus_half``
     - 1
     - in
     - Chopped write: the bus half that carries the data (0 is bits 127:0)
   * - ``gdb_wr_row_half``
     - 1
     - in
     - Chopped write: the row half written (0 is bytes 0 to 15)
   * - ``gdb_rd_valid``
     - 1
     - out
     - Readout data valid
   * - ``gdb_rd_data``
     - 256
     - out
     - Readout data, zero when ``gdb_rd_valid`` is 0
   * - ``bank_rd_data``
     - 2048
     - in
     - Bank read ports; pair p on bits 256p+255 to 256p
   * - ``bank_wb_data``
     - 2048
     - out
     - Bank write-back ports; pair p on bits 256p+255 to 256p
   * - ``ring_in_valid``
     - 1
     - in
     - Ring frame present (``ring_clk``)
   * - ``ring_in_resp``
     - 1
     - in
     - 0 for a request, 1 for a response
   * - ``ring_in_hop``
     - 4
     - in
     - Stops still to pass before the target
   * - ``ring_in_write``
     - 1
     - in
     - 1 for a write request
   * - ``ring_in_refused``
     - 1
     - in
     - Response refused
   * - ``ring_in_addr``
     - 7
     - in
     - Register address
   * - ``ring_in_data``
     - 8
     - in
     - Write data, or read data of a response
   * - ``ring_out_*``
     - as ``ring_in_*``
     - out
     - The same seven fields leaving the stop (``ring_clk``)
   * - ``scan_en``
     - 1
     - in
     - Scan shift enable, 0 in functional mode
   * - ``scan_in``
     - 11
     - in
     - Scan chain inputs
   * - ``scan_out``
     - 11
     - out
     - Scan chain outputs

Byte ``i`` of a 256-bit row, column or bus word is bits ``8i+7`` to ``8i``.

Scan chains at the top: chains 0 to 3 run through partitions 0, 1, 2 and 3
in that order, chains 4 to 7 through partitions 4 to 7, chains 8 and 9 hold
the top's ``clk`` registers, and chain 10 holds its ``ring_clk`` registers.
In the RTL the partitions' chains are joined in that order and the top's
own scan outputs are tied low, because the top's chains are stitched in the
layout.

Chain lengths: each partition chain holds 938 flops, top chains 0 to 7 hold
3,752, chain 8 1,044, chain 9 1,045 and chain 10 67. In release 1.1
partition chain 2 holds 939 (the ``bc_relu`` input register) and inverts,
top chains 2 and 6 hold 3,756, chain 8 1,045 and inverts, and chain 9 1,047.
In release 1.2 chain 9 holds 1,048 and inverts: the spare flop
``spare_9_ff8`` holds ``RING_LOST`` and stands just ahead of
``u_register_file.err[3]``. The reset synchronizers and the first stage of
each ring crossing synchronizer are on no chain. Neither are release 1.1's
spare flops, 37 in each partition (``spare_*_ff*``) and at the top those that
no fix has used, whose inputs are tied (integration notes, *Scan*). In
release 1.1 the top has 19. In release 1.2 it has 18: ``spare_0_ff8`` to
``spare_8_ff8`` and ``spare_10_ff8`` to ``spare_18_ff8``.

Scan chains of release 2.0
^^^^^^^^^^^^^^^^^^^^^^^^^^

The table gives the chains as placement stitched them in the release 2.0
layouts, with their lengths and the inversion between ``scan_in`` and
``scan_out``.

.. list-table::
   :header-rows: 1

   * - Level
     - Chain
     - Clock
     - Flops
     - Inverts
   * - ``pim_bank_pair``
     - 0, 1, 2
     - ``clk``
     - 938 each
     - no
   * - ``pim_bank_pair``
     - 3
     - ``clk``
     - 939
     - no
   * - ``pim_channel``
     - 0, 1, 2, 4, 5, 6
     - ``clk``
     - 3,752 each (four partition chains)
     - no
   * - ``pim_channel``
     - 3, 7
     - ``clk``
     - 3,756 each (four partition chains)
     - no
   * - ``pim_channel``
     - 8
     - ``clk``
     - 1,046
     - no
   * - ``pim_channel``
     - 9
     - ``clk``
     - 1,047
     - no
   * - ``pim_channel``
     - 10
     - ``ring_clk``
     - 67
     - no

The ``bc_relu`` input register is on partition chain 3, so top chains 3 and
7, which each thread chain 3 of four partitions, hold four flops more than
the other partition chains. ``make check-scan`` traced these chains in the
2.0 layouts and shifted through every one of them.

The reset synchronizers, the first stage of each ring crossing synchronizer
and the spare flops (``spare_*_ff*``, 37 in each partition and 19 at the
top) are on no chain.

``pim_bank_pair``
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Meaning
   * - ``clk``
     - 1
     - in
     - Core clock
   * - ``rst_n``
     - 1
     - in
     - Synchronous reset from the top's reset pipeline, active low
   * - ``rd_data``
     - 256
     - in
     - Bank read port (south edge)
   * - ``wb_data``
     - 256
     - out
     - Bank write-back port (south edge)
   * - ``bc_op_valid``
     - 1
     - in
     - A micro-op is present
   * - ``bc_op``
     - 2
     - in
     - Micro-op code, as the instruction's ``op`` field
   * - ``bc_close``
     - 1
     - in
     - Close flag of the micro-op
   * - ``bc_close_prev``
     - 1
     - in
     - A MUL micro-op closes the sum that is open before it
   * - ``bc_row``
     - 6
     - in
     - Operand row of a MAC or MUL, or the row of a half-row write
   * - ``bc_wr_valid``
     - 1
     - in
     - A half-row write is present
   * - ``bc_wr_half``
     - 1
     - in
     - Row half of the write (0 is bytes 0 to 15)
   * - ``bc_wr_data``
     - 128
     - in
     - Half-row write data, byte 0 first
   * - ``bc_ro_acc``
     - 1
     - in
     - Readout source, as ``cmd_rd_acc``
   * - ``bc_ro_slice``
     - 2
     - in
     - Readout slice, as ``cmd_rd_slice``
   * - ``bc_shift``
     - 5
     - in
     - Requantizer shift, from the ``SHIFT`` register
   * - ``bc_relu``
     - 1
     - in
     - *1.1*: ReLU on write-back, from ``SHIFT.RELU`` (north edge)
   * - ``sel_wr``
     - 1
     - in
     - This partition takes the half-row write
   * - ``sel_ro``
     - 1
     - in
     - This partition answers the readout
   * - ``ro_data``
     - 256
     - out
     - Readout register, zero when not selected
   * - ``scan_en``
     - 1
     - in
     - Scan shift enable
   * - ``scan_in``
     - 4
     - in
     - Scan chain inputs
   * - ``scan_out``
     - 4
     - out
     - Scan chain outputs (tied low in the RTL)

The ``bc_`` and ``sel_`` inputs are taken into the partition's input
register at the edge that ends the cycle in which they are presented. The
top drives all eight partitions with the same ``bc_`` values in the same
cycle. For a micro-op or request presented in cycle ``k`` (cycle ``t+3``
of *Timing of a step*):

.. list-table::
   :header-rows: 1

   * - Cycle
     - What happens in the partition
   * - ``k+1``
     - Input register; row address at the macros; a half-row write is stored at the edge that ends this cycle
   * - ``k+2``
     - ``MAC``, ``MUL``: column on ``rd_data``. ``WB``: holding row of cycle ``k+1`` on ``wb_data``. Readout: ``ro_data`` holds the row selected in cycle ``k+1``
   * - ``k+5``
     - Closing ``MUL``: holding row loaded at the edge that ends this cycle
   * - ``k+6``
     - Accumulators hold the new sum. Close flag: holding row loaded at the edge that ends this cycle

``bc_relu`` is a ``bc_`` input like ``bc_shift``: the top drives it from
the same broadcast registers in the same cycle as ``bc_shift``, and the
partition takes it into the same input register, so it reaches the lanes
in the same cycle as the shift field and has the same input budget.

``ro_data`` is zero in every cycle that does not follow a cycle with
``sel_ro`` in the input register. ``wb_data`` keeps its value between
``WB`` micro-ops.

Register map
------------

Mode-register writes and ring accesses share one map of 7-bit addresses and
8-bit data. The mode-register port can only write. Addresses not listed read
as zero, and writes to them are ignored.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``CTRL``
     - W, R
     - 0x00
     - Write: bit 0 ``START``, bit 1 ``ABORT``. Read: bit 0 ``RUN_ACTIVE``.
   * - 0x01
     - ``ERR``
     - R, W1C
     - 0x00
     - Sticky error bits, see *Errors*
   * - 0x02
     - ``PROG_LAST``
     - RW
     - 0x00
     - Bits 4:0, index of the program's last instruction
   * - 0x03
     - ``SHIFT``
     - RW
     - 0x00
     - Bits 4:0, requantizer right shift. *1.1*: bit 7 ``RELU``, ReLU on write-back
   * - 0x04
     - ``LOOP0_START``
     - RW
     - 0x00
     - Bits 4:0, first instruction of loop 0 (innermost)
   * - 0x05
     - ``LOOP0_COUNT``
     - RW
     - 0x00
     - Bits 7:0, extra passes of loop 0
   * - 0x06
     - ``LOOP1_START``
     - RW
     - 0x00
     - As loop 0
   * - 0x07
     - ``LOOP1_COUNT``
     - RW
     - 0x00
     - As loop 0
   * - 0x08
     - ``LOOP2_START``
     - RW
     - 0x00
     - As loop 0 (outermost)
   * - 0x09
     - ``LOOP2_COUNT``
     - RW
     - 0x00
     - As loop 0
   * - 0x0A
     - ``INSTR_PTR``
     - RW
     - 0x00
     - Bits 4:0, buffer entry that the next packed instruction goes to
   * - 0x0B
     - ``INSTR_BYTE``
     - W, reads as zero
     - 
     - One byte of an instruction, least significant byte first
   * - 0x0C
     - ``FEATURES``
     - R
     - 0x03
     - *1.1*: bit 0, the requantizer has the ReLU. *1.2*: bit 1, ``ERR`` has ``RING_LOST``. Read only: writes are ignored and set no error

Unused bits of a register read as zero. A write to ``INSTR_PTR`` also
clears the packer's byte count. Each write to ``INSTR_BYTE`` shifts one
byte into the packer. The fourth write stores the instruction in entry
``INSTR_PTR``, increments ``INSTR_PTR`` (31 wraps to 0) and clears the
byte count.

``START`` and ``ABORT`` read as zero and act only when written as one. A
write with both bits set acts as ``ABORT`` alone.

``RELU`` (*1.1*) is bit 7 of ``SHIFT`` and is written with the shift field
by the same write: it resets to 0 with the core reset, a ring reset or an
abort leaves it, and a write during a run is dropped with the rest of the
write (see *Program writes during a run*). Reading ``SHIFT`` returns
``RELU`` in bit 7 and the shift field in bits 4:0.

``FEATURES`` (*1.1*) tells software which features the block has. Bit 0 is
1 on a block with the ReLU. On releases 1.0 and 1.0.1 the address is
unlisted and reads as zero, so one ring read finds the feature; the read
has no side effect and works in any run state. Writing ``RELU`` and reading
it back is not a valid probe: the write is dropped during a run (and sets
``ERR.PROG_DROP``), and in ``IDLE`` it loses to a mode-register write of
``SHIFT`` in the same cycle.

Program writes during a run
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A write to ``PROG_LAST``, ``SHIFT``, ``LOOPn_*``, ``INSTR_PTR`` or
``INSTR_BYTE`` while the run state is not ``IDLE`` is dropped and sets
``ERR.PROG_DROP``, because the program must not change while it is
replayed. Writes to ``ERR`` and ``CTRL`` are always taken.

Two writers on one register
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A mode-register write on the port in cycle ``t`` reaches the core registers
in cycle ``t+1``. A ring write reaches them in the ``clk`` cycle in which the
core takes it (see *Register ring*). The two writes meet when they reach the
registers in the same cycle.

Writes that meet both take effect if they address different registers. If
they address the same register, the mode-register write is taken and the
ring write is dropped. The ring still receives a normal response, and
*1.2* ``ERR.RING_LOST`` reports the loss (see *Lost ring writes*).

One pair of different registers interacts: ``INSTR_PTR`` and
``INSTR_BYTE`` written in the same cycle, from either port. The pointer
takes the written value and the byte count is cleared. If the byte was the
fourth, its instruction is still stored in the entry that the old pointer
named, and the pointer then takes the written value without the increment.
A byte that is not the fourth is lost, because the count is cleared. Where
the ring wrote that byte in ``IDLE``, *1.2* ``RING_LOST`` reports it. Where the ring
wrote the pointer, the ring's write is taken and nothing is reported.

Lost ring writes
~~~~~~~~~~~~~~~~

*1.2*: ``ERR`` bit 7, ``RING_LOST``, tells ring software that a ring write
which would otherwise have taken effect was lost to a mode-register write in
the same cycle. The ring's response is normal in every case, so software
that must know whether its write landed reads ``ERR`` after it. The bit is
set by the meetings below, whatever data the two writes carry (a
mode-register write of 0x00 to ``CTRL`` still costs the ring its
``START``).

.. list-table::
   :header-rows: 1
   :widths: 34 34 16 16

   * - Ring write
     - Mode-register write in the same cycle
     - Run state
     - ``RING_LOST``
   * - ``CTRL`` or ``ERR``
     - The same register
     - any
     - set
   * - ``PROG_LAST`` to ``INSTR_BYTE``
     - The same register
     - ``IDLE``
     - set
   * - ``PROG_LAST`` to ``INSTR_BYTE``
     - The same register
     - ``ISSUING``, ``DRAINING``
     - not set
   * - ``INSTR_BYTE``, first to third byte
     - ``INSTR_PTR``
     - ``IDLE``
     - set
   * - ``INSTR_BYTE``, first to third byte
     - ``INSTR_PTR``
     - ``ISSUING``, ``DRAINING``
     - not set
   * - ``INSTR_BYTE``, fourth byte
     - ``INSTR_PTR``
     - any
     - not set
   * - ``INSTR_PTR``
     - ``INSTR_BYTE``
     - any
     - not set
   * - ``FEATURES`` or an unlisted address
     - The same address
     - any
     - not set
   * - Any other register
     - A different register
     - any
     - not set

Outside ``IDLE`` a program write from either port is dropped and
``PROG_DROP`` reports it (see *Program writes during a run*), so a meeting
there loses nothing that the ring would otherwise have written. Writes to ``FEATURES`` and to unlisted
addresses are ignored from both ports, so nothing is lost there either. A
ring write that is refused leaves ``RING_LOST`` as it is. One that the core
has taken sets it by the table, even if a ring reset then abandons its
transfer.

When the core takes the meeting ring write in cycle ``a`` (the
mode-register write was on the port in cycle ``a-1``), ``RING_LOST`` is set
at the edge that ends cycle ``a``. A ring read of ``ERR`` that the core
performs in any later ``clk`` cycle sees it.

``RING_LOST`` behaves as the other ``ERR`` bits. It stays set until a write
of one to bit 7 clears it, from either port, and a write of zero to bit 7
leaves it. A meeting in the cycle of a clear wins, so the bit stays set.
For example, a mode-register write of 0x80 to ``ERR`` that meets a ring
write to ``ERR`` clears nothing: the ring's write is lost and sets the bit
in the same cycle. A core reset clears ``RING_LOST``, and a ring reset
leaves it.

``FEATURES`` reads 0x03 on release 1.2, whose bit 1 announces
``RING_LOST``, and 0x01 on release 1.1. On 1.1 ``ERR`` bit 7 reads as zero
and a meeting sets nothing.

Instruction set
---------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 1:0
     - ``op``
     - 0 ``NOP``, 1 ``MAC``, 2 ``MUL``, 3 ``WB``
   * - 2
     - ``close``
     - ``MAC`` or ``MUL``: the sum closes after this step's product
   * - 8:3
     - ``row``
     - ``MAC`` or ``MUL``: operand row
   * - 9
     - ``end0``
     - This instruction ends the body of loop 0
   * - 10
     - ``end1``
     - Ends the body of loop 1
   * - 11
     - ``end2``
     - Ends the body of loop 2
   * - 31:12
     - reserved
     - Written as zero and ignored; the buffer does not store them

``MAC`` adds, in every lane ``i`` (0 to 31), the signed product of column
byte ``i`` and operand byte ``i`` to accumulator ``i``. ``MUL`` loads the
product into the accumulator, which starts a new sum. Both read the column
from the bank read port and the operand row ``row`` from the operand
buffer. Accumulators are 32 bits and wrap. ``WB`` drives the write-back
holding row on the bank write-back port. ``NOP`` takes its step and does
nothing. ``close`` and ``row`` are ignored on ``WB`` and ``NOP``.

Sums, requantizing and the holding row
--------------------------------------

A sum is *open* from the first ``MAC`` or ``MUL`` after a close. It closes
in either of two ways:

- at a step whose ``close`` flag is set, after that step's product has been
  added, or
- at a ``MUL`` step while a sum is open; the ``MUL`` itself then starts the
  next sum.

Only a core reset clears the open sum. A start or an abort leaves it, so a
``MUL`` at the start of the next run closes a sum that the previous run left
open. A ``MUL`` with its own close flag that also closes an open sum counts
as a close by flag for the write-back gap.

At a close every accumulator is requantized: it is shifted right
arithmetically by ``SHIFT``, rounded half up (the last bit shifted out is
added), and saturated to the range -128 to 127. With ``SHIFT`` = 0 there is
no rounding. With ``SHIFT.RELU`` set (*1.1*), a result below zero then
enters the holding row as zero: a negative sum that saturates to -128
becomes 0, and one that rounds half up to zero is zero already. A zero or
positive result, the accumulators, the accumulator readout and the edges at
which the holding row is loaded are unchanged, and with ``RELU`` clear the
block behaves cycle for cycle as release 1.0. The values of ``SHIFT`` and
``RELU`` that apply at a close are those in the partitions' input register
when the holding row is loaded; since both change only in ``IDLE``, they
are the values that stood when the run in which the close happens started,
also for a sum left open by one run and closed by the next run's first
``MUL``. The 32 results form the 256-bit write-back holding row, byte
``i`` from accumulator ``i``. The holding row keeps its value until the
next close.

The holding row is loaded at these edges, where ``t`` is the cycle of the
closing step's strobe on ``cmd_step``:

- close flag: at the edge that ends cycle ``t+9``,
- closing ``MUL``: at the edge that ends cycle ``t+8``.

Run state
---------

The sequencer is in one of three states: ``IDLE``, ``ISSUING`` and
``DRAINING``. ``CTRL.RUN_ACTIVE`` reads 1 in ``ISSUING`` and ``DRAINING``.

Start
~~~~~

A write of ``CTRL.START`` in cycle ``t0`` starts a run if the state is
``IDLE`` and no global data bus write was accepted in cycles ``t0-3`` to
``t0``. The state is ``ISSUING`` from cycle ``t0+2``, with the program
counter at 0 and each loop counter loaded from its ``LOOPn_COUNT``. A
``LOOPn_COUNT`` write that meets the start is loaded only at the loop's
first reload, and any other program write that meets it applies to the
run.

A start in ``IDLE`` within that window is refused: the state stays
``IDLE`` and ``ERR.START_EARLY`` is set, because the operand write could
still be in the broadcast pipeline when the first micro-op reaches the
operand buffer. A start in ``ISSUING`` or ``DRAINING`` is ignored without
an error. Start writes from the ring count from the cycle in which the core
takes the ring write, as if it were a mode-register write one cycle earlier.

Steps
~~~~~

A strobe on ``cmd_step`` in cycle ``t`` is a step. If the state in cycle
``t+1`` is ``ISSUING``, the instruction at the program counter is issued in
cycle ``t+1``. Every strobe in ``ISSUING`` issues exactly one instruction,
so the strobes may come in every cycle with no bubble, also at a loop end.

After the instruction at program counter ``pc`` issues, the next program
counter is found as follows, innermost loop first:

1. If ``end0`` is set: if loop counter 0 is not zero, it is decremented and
   the next pc is ``LOOP0_START``; otherwise loop counter 0 is reloaded from
   ``LOOP0_COUNT`` and the search goes on.
2. The same for ``end1`` with loop 1, then ``end2`` with loop 2.
3. If no loop jumped and ``pc`` equals ``PROG_LAST``, the program is
   finished. Otherwise the next pc is ``pc+1``, and 31 wraps to 0.

A loop whose count is ``N`` therefore runs its body ``N+1`` times. A count
of 0 runs it once, and the maximum of 255 runs it 256 times.

A strobe while the state is ``IDLE`` sets ``ERR.STEP_IDLE``. A strobe while
the state is ``DRAINING`` sets ``ERR.STEP_LATE``. Neither issues anything.

Drain and abort
~~~~~~~~~~~~~~~

When the step at ``t`` issues the program's last instruction, the state is
``DRAINING`` from cycle ``t+2`` and ``IDLE`` from cycle ``t+10``. By then
the last micro-op's product is in its accumulator and a holding row that it
closed has been loaded.

A write of ``CTRL.ABORT`` in cycle ``a`` while the state is ``ISSUING``
ends issue at once: a strobe in cycle ``a`` still issues, and the state is
``DRAINING`` from cycle ``a+2`` and ``IDLE`` from cycle ``a+10``. The abort
does not wait for a strobe, so it also ends a run whose strobes have
stopped. An abort in ``IDLE`` or ``DRAINING`` does nothing. An abort from
the ring counts from the cycle in which the core takes the ring write, as
if it were a mode-register write one cycle earlier.

Operand writes
--------------

A global data bus write in cycle ``u`` is accepted if the state is
``IDLE`` in cycle ``u+1``. Otherwise it is dropped and sets
``ERR.OPW_DROP``.

A full write (``gdb_wr_chop`` = 0) stores bus bytes 0 to 15 in row half 0
and bytes 16 to 31 in row half 1 of the addressed row. A chopped write
stores the bus half ``gdb_wr_bus_half`` in row half ``gdb_wr_row_half``
and leaves the other row half unchanged. The aligner turns a full write into
two half-row writes in consecutive cycles, row half 0 first.

The command decoder must leave at least one idle cycle on ``gdb_wr_valid``
after a full write, as the channel's column timing does. A write in the
cycle after an accepted full write is dropped and sets ``ERR.WR_BUSY``.

An accepted write is visible to a ``MAC`` or ``MUL`` of any run that
starts after it.

Timing of a step
----------------

For a step whose strobe is on ``cmd_step`` in cycle ``t`` (the step lead is
5 cycles):

.. list-table::
   :header-rows: 1

   * - Cycle
     - What happens
   * - ``t+1``
     - Strobe in the command register; the instruction issues
   * - ``t+2``
     - Micro-op in the issue register
   * - ``t+3``
     - Micro-op in the broadcast register at the spine
   * - ``t+4``
     - Micro-op in every partition's input register; row address at the macros
   * - ``t+5``
     - ``MAC`` or ``MUL``: column on ``bank_rd_data``. ``WB``: holding row on ``bank_wb_data``
   * - ``t+9``
     - The accumulators hold the sum including this step's product

The column of a ``MAC`` or ``MUL`` must be on the bank read port in cycle
``t+5`` exactly. The bank read port is ignored in every other cycle.

A ``WB`` drives the holding row as it stands in cycle ``t+4`` onto
``bank_wb_data`` from cycle ``t+5``. The port keeps that value until the
next ``WB``. It is zero after a core reset.

The column-to-accumulator latency is therefore 4 cycles, and the micro-op
reaches all eight partitions 2 cycles after it leaves the issue register.

Write-back gap
~~~~~~~~~~~~~~

A ``WB`` sends the sum most recently closed before it in step order, also
across run boundaries. It must come late enough for that sum's holding
row:

- at least 6 cycles after the strobe of a step that closed the sum by its
  flag,
- at least 5 cycles after the strobe of the ``MUL`` that closed it.

A ``WB`` earlier than that sets ``ERR.WB_EARLY`` and drives the holding row
as it stands, which is the previous sum's row. With strobes in every cycle
the gaps are 6 and 5 steps.

Readout
-------

A readout request in cycle ``t`` returns its row on ``gdb_rd_data`` in cycle
``t+7``, with ``gdb_rd_valid`` high for that one cycle. The row is the one
that the addressed partition holds in cycle ``t+4``: the holding row, or
slice ``s`` of the accumulators, with accumulator ``4j+s`` on bits
``32j+31`` to ``32j`` (j = 0 to 7). Slice 0 is therefore accumulators 0, 4,
8 and so on to 28. A slice interleaves the accumulators this way so that
bits ``32j+31`` to ``32j`` of every source come from lanes ``4j`` to
``4j+3``, which lie side by side, and the readout mux needs no wires across
the partition.

So a readout sees a holding row loaded at the edge that ends cycle ``t+3``
or earlier. For a close flag at strobe cycle ``c`` the first readout that
sees the new row is in cycle ``c+6``; for a closing ``MUL``, ``c+5``. The
accumulators after a step at ``c`` are seen by a readout in cycle ``c+5``.

Readout requests may come in every cycle and may come during a run; they
do not disturb it. Readouts are accepted in every run state. The cycle
after reset rule of *Core reset* applies.

Errors
------

``ERR`` bits are set by the events below and stay set until the ring or a
mode-register write clears them by writing one. If an event sets a bit in
the same cycle as a write of one clears it, the bit stays set.

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Set by
   * - 0
     - ``OPW_DROP``
     - Global data bus write while not ``IDLE``
   * - 1
     - ``PROG_DROP``
     - Program or instruction write while not ``IDLE``
   * - 2
     - ``STEP_IDLE``
     - Step strobe in ``IDLE``
   * - 3
     - ``STEP_LATE``
     - Step strobe in ``DRAINING``: the run ended with steps still coming
   * - 4
     - ``WB_EARLY``
     - ``WB`` before its sum's holding row is ready
   * - 5
     - ``START_EARLY``
     - Start within 3 cycles after an accepted operand write
   * - 6
     - ``WR_BUSY``
     - Global data bus write in the cycle after a full write
   * - 7
     - ``RING_LOST``
     - *1.2*: ring write lost to a mode-register write in the same cycle (see *Lost ring writes*)

Register ring
-------------

The ring is a chain of stops clocked by ``ring_clk``. A frame has the seven
fields of ``ring_in_*``. The ring controller keeps at most one request
outstanding on the ring and waits for its response before it sends the
next.

A frame on ``ring_in_*`` in ring cycle ``r`` leaves on ``ring_out_*`` in
ring cycle ``r+2`` unchanged, except for a request with ``hop`` = 0:

- a request with ``hop`` > 0 leaves with ``hop`` decremented,
- a response leaves unchanged,
- a request with ``hop`` = 0 is for this stop.

A request for this stop is refused when the core is in reset as the ring
stop sees it, or when the stop is still busy with an earlier request. A
refused request leaves in ring cycle ``r+2`` as a response with
``refused`` = 1, its address, and data 0. A request on ``ring_in_*`` in
ring cycle ``r`` is judged with the state of ring cycle ``r+1``.

The ring stop sees ``rst_n`` through a synchronizer whose output register
samples it on ``ring_clk`` edges (*1.2.1*). The stop sees the core in reset
from the first ``ring_clk`` edge after ``rst_n`` falls until the second
``ring_clk`` edge that samples ``rst_n`` high. A fall less than a register's
setup time before an edge may be seen only at the next edge. So a request
judged in the ring cycle in which ``rst_n`` falls is passed to the core, and
the reset then cuts its transfer (see below). A request judged in any later
ring cycle of the reset is refused. If ring cycle 0 ends with the first
``ring_clk`` edge that samples ``rst_n`` high, a request in ring cycle 0 is
refused and one in ring cycle 1 is passed to the core.

Otherwise the stop passes the request to the core through a request and
acknowledge handshake with two-flop synchronizers. The core performs the
access in one ``clk`` cycle (a write, or a read of the register as it stands
in that cycle) and acknowledges. The stop then sends a response with
``refused`` = 0, the address, and for a read the data read (for a write,
the data written). The response leaves once the handshake has returned to
idle (acknowledge seen low), within 10 ring cycles of the request on
``ring_in_*``; the exact cycle depends on the phase between the clocks. If
a forwarded frame must leave in the same ring cycle, the response waits one
ring cycle. The stop is busy from the ring cycle after the request until
the cycle before its response leaves, so a request judged in the cycle in
which the response leaves is taken.

A response carries ``hop`` = 0 and the request's ``write`` bit, also when it
is refused.

A core reset during a transfer ends it with a response that is either
refused, or carries the whole word read before the reset. It is refused
when the stop sees the reset before it has seen the acknowledge, which is
always so for a request judged in the ring cycle in which ``rst_n`` falls,
and the refusal then leaves 5 to 7 ring cycles after the request. As for every
other response, a forwarded frame that must leave in the same ring cycle
goes first, and each forwarded frame that leaves within that window moves
its end one ring cycle later. A ring reset
during a transfer abandons it without a response. A write that a core
reset refuses, or whose transfer a ring reset abandons, may have been
performed. To send an instruction again, software writes ``INSTR_PTR``,
which clears the byte count, and then all four bytes. ``ring_out_valid`` is
0 whenever no frame leaves.

Unused inputs
-------------

The fields that a port's valid bit does not enable are ignored. The
bank read port is ignored outside the cycles named in *Timing of a step*.
