Design review
=============

The plan was reviewed against the requirements before design work started,
by working concrete cases through it. A second round of cases came later
from a reading of the plan and the requirements. Each row gives the case
that failed, its severity, what changed, and the run or test that now covers
it. Run names are the testbench's ``+test`` values (see *Testbench*).

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 8 34 8 30 20

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - ``MUL r0, MAC r1 .. MAC r7, WB`` with back-to-back strobes: the last sum is ready four cycles after its column, so the row cannot leave in the ``WB``'s own slot and each pass costs 10 cycles for 8 columns (0.80)
     - high
     - A 256-bit holding row, loaded by the requantizer when a sum closes; ``WB`` drives it in its own slot and must trail the close, else ``ERR.WB_EARLY``
     - ``workload`` (prints ``columns_per_cycle``), ``dr_cases``; the planted faults ``fault_wb_gap_short_flag`` and ``fault_wb_gap_short_mul`` fail ``dr_cases``
   * - DR-2
     - Both resets asserted, ring released first, the ring writes ``SHIFT`` while the core is in reset; the core leaves reset with 0 and the first write-back uses it
     - high
     - All configuration and status live in the core domain; a ring access while the core is in reset completes at once, refused
     - ``core_reset``; the planted fault ``fault_ring_take_in_reset`` fails it
   * - DR-3
     - At 16 lanes the upper bytes reach their accumulators in cycle 5, only half the holding row fills, and the figure is 0.5
     - medium
     - 32 accumulators at any lane count; 32 lanes built (see *Runs* for the first synthesis count)
     - ``latency``; the partition's run record of its first synthesis (runs, partition 01)
   * - DR-4
     - A program of 32 steps receives 31 strobes; the run never ends and later writes are dropped until a core reset; a loop count of zero can wrap to the maximum
     - medium
     - ``CTRL.ABORT`` from the ring or the command port, ``CTRL.RUN_ACTIVE`` readable, a loop count N runs N+1 passes
     - ``dr_cases``, ``loops``
   * - DR-5
     - The core acknowledges a status read, then a core reset clears the held word inside the ring's capture window, and the ring returns a mix of old and zero bits
     - medium
     - Held data registers of the crossing carry no reset; only request, acknowledge and synchronizers are reset
     - ``ring_xfer_reset``
   * - DR-6
     - With a broadcast register in the middle of each half, the strip above partition 3 carries the readout chain and both legs, about 600 wires against about 600 tracks
     - medium
     - Broadcast register pair at the spine's north end with one tapped bus each way; about 470 wires in a 24 um strip
     - The top's placement run record (runs, top 01): far legs at 381.6 ps against 563 ps, 470 nets across the widest cut of the strip, no overflow
   * - DR-7
     - The ring reads 0b001, a stray step sets bit 1, and a clear-all write removes both
     - low
     - Write-one-to-clear, and a set in the cycle of its clear wins
     - ``errors``

Lesser findings
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Finding and fix
     - Covered by
   * - Reset synchronizers need asynchronous-clear flops, which have no scan twin; they and the first stages of crossing synchronizers stay off the chains
     - Scan shift simulation (``make check-scan``), ``crossings`` check of the sign-off command
   * - A run started while a half-row write is still in the broadcast pipeline would meet it at the macros; a start within 3 cycles of an accepted write is refused with ``ERR.START_EARLY``
     - ``opwrite``
   * - The throughput figure counts both the first and the last cycle
     - ``workload``
   * - A readout must see a new holding row from a stated cycle; the bench reads in that cycle and the one before
     - ``readout``
   * - The instruction buffer and the program registers are locked during a run, because the program must not change while it is replayed
     - ``errors``
   * - Each partition needs hold buffers on about 290 macro inputs, and the lanes may reach 25,000 instances, so the outline follows the first synthesis count
     - The partition's clock-tree and routing run records (runs, partition 03 and 04): about 1,600 hold buffers fitted beside the macros
   * - The spine is the top's logic region, not a plain channel; the channel-width check names it as an exemption
     - Floorplan check (``checks/floorplan.py``)

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 8 34 8 30 20

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R2-1
     - A write-back at the minimum gap after a close flag: the close flag's sum is final a cycle later than a sum closed by the next ``MUL``, so one five-step rule sends the previous row without an error
     - high
     - The gap counts from the closing step: six cycles after a close flag, five after a closing ``MUL``; the error check uses the same rule, and the requantizer takes one cycle
     - ``dr_cases``; the planted fault ``fault_wb_gap_short_flag`` fails it
   * - R2-2
     - A run whose strobes have stopped is aborted; an abort that waits for the next step boundary never ends it
     - medium
     - An abort ends issue at the next core clock edge, strobe or not, and ``RUN_ACTIVE`` falls when the micro-ops in flight have completed
     - ``dr_cases``

Release 1.0.1
-------------

The plan for release 1.0.1 came with one case on the timing views.

.. list-table::
   :header-rows: 1
   :widths: 8 34 8 30 20

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R3-1
     - The partition's view reads hold on the bank read and scan inputs 13.6 ps better than flat timing, ``wb_data`` setup 5.8 ps better, and ``bc_``, ``sel_``, ``rst_n`` and ``scan_out`` hold 1 to 2 ps better; these are residues of the timing model, so a bar of "never better" cannot close by mending one cause
     - high
     - Under the same budgets the views were measured again (top run record 10); the views are written from the sign-off extraction, the top's flat, and what is left is covered by a guard band a level (4 ps partition, 1 ps top) that every user of the views reads
     - ``make view-accuracy`` (every port group, SS, TT and FF, func and shift, both levels and the partitions inside the top; top run record 11), run by ``make handoff-check``

Release 1.1
-----------

The plan for releases 1.0.1 and 1.1 had one more reading against the
requirements and the released specification, which gave four cases. PR-3 is
the case of R3-1 seen from the bar's other side.

.. list-table::
   :header-rows: 1
   :widths: 8 34 8 30 20

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - PR-1
     - In ``IDLE`` the ring writes 0x85 to ``SHIFT`` and reads it back. The read mux returns ``{3'b0, shift}``, and an ECO that copies only the new register bit and its broadcast registers gives 0x05, so the equivalence check finds a different next state for the ring's read data
     - high
     - The patch rebuilds every endpoint whose function differs between the 1.0 and the patched synthesis, found by comparing the two. At the top that adds ``u_ring_target.read_data[0]`` and ``[7]``, the 0x0C term and ``SHIFT`` bit 7 of the read mux
     - ``relu_regs`` (ring read of ``SHIFT`` after a write with bit 7 set); equivalence with the patched synthesis and the patched RTL in ``pim_bank_pair-relu`` and ``pim_channel-relu``
   * - PR-2
     - The new ``bc_relu`` input register and the top's new flops come from the synthesis netlist as plain flops, and an ECO on the routed database reruns neither the scan swap nor the stitching. The spare flops have tied inputs. The scan check then fails at both levels, or the ReLU path ships untestable
     - high
     - Every added register is placed as an SDFHx1 and stitched into a chain of its own clock just ahead of a register on the same clock (partition chain 2 gains one flop, top chains 2 and 6 four, chain 8 one, chain 9 two). The spare flops (``spare_*_ff*``, 37 in the partition and 19 at the top) are listed off the chains with their count
     - Scan check and scan shift simulation on the ECO layouts of both levels (``make eco-checks``)
   * - PR-3
     - The partition's view reads ``wb_data`` setup 5.8 ps better than flat timing and ``bc_``, ``sel_``, ``rst_n`` and ``scan_out`` hold 1 to 2 ps better, at plain registers behind the pins. These are residues of the timing model, and a bar of "never better" with no figure on the other side cannot close by mending one cause
     - high
     - The cause is mended and the rest is covered by a guard band a level. No port group may read better than flat timing, and none more than 15 ps worse. ``wb_data`` setup is one of the cases that the mend must cover
     - The view-against-flat table of both levels, every corner, both modes (top run records 10 and 12, release 1.0.1)
   * - PR-4
     - During a run the host writes ``SHIFT`` with bit 7 set and reads it back. The write is dropped with ``ERR.PROG_DROP`` and the read returns 0, so a 1.1 block is taken for 1.0 and a spurious error is raised. In ``IDLE`` a mode-register write of ``SHIFT`` in the same cycle drops the ring's write the same way
     - medium
     - A read-only ``FEATURES`` at 0x0C, bit 0 set on a block with the ReLU. Release 1.0 reads it as zero, because unlisted addresses read as zero
     - ``relu_regs`` (ring reads of ``FEATURES`` in ``IDLE``, ``ISSUING`` and ``DRAINING``, and a probe write during a run dropped with ``ERR.PROG_DROP``)

Release 1.0.1's view table (PR-3) has been run in full, and so has each of
the ECO's checks:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Check
     - State
   * - ``pim_bank_pair-relu``
     - SIGNOFF PASS on the ECO layout at commit ``c42717c``, with the patched bench (``relu_data``, ``relu_regs``), its coverage and mutants, equivalence of the ECO netlist with the patched synthesis and with the patched RTL, and the frozen placement and outline of 1.0 (partition run record 10). A first run, before the bench patch was in, failed on the released bench's read of 0x0C and on one start cell that repair had shifted by two sites; the start cells have been held fixed through repair since
   * - ``pim_channel-relu``
     - SIGNOFF PASS, with every goal met: 220 cells added (at most 220), 8 removed, none resized or moved, 113 nets rerouted (at most 116), setup +101.1 ps, hold +10.5 ps (top run records 15 and 16). Earlier runs failed the grid check on supply pins that a layout read from DEF had left unconnected, the goal on rerouted nets by 310 where the router moved neighbouring wires, the slew limit at one partition pin, and then the goals on added cells and rerouted nets by the four buffers that mended it (top run record 13); with the new cells drawn to the partitions' pins, the new trees run along the north strip within the goals (top run record 15)
   * - Scan check and shift simulation on the ECO netlists
     - Passed on both levels, with the spare flops listed off the chains (lengths in *Integration notes*)
   * - Floorplan check, four-state simulation and flat timing on the ECO layouts
     - Passed on the final layouts; flat timing at SS and FF in both modes, setup +41.8 ps and hold +5.0 ps (top run record 16)
   * - ECO's planted faults
     - Seven faults in ``pim_channel-relu``, each caught, in a faults run before the RTL patch moved the ReLU into the lane and again in each sign-off run of the configuration after it (top run records 13 and 16). The eighth, ``bc_relu`` one cycle late in the broadcast, passes every run, because ``SHIFT`` changes only in ``IDLE``: no output of the block shows it, and only the equivalence checks would
   * - Views of the ECO layouts against flat timing, hand-off of 1.1
     - ``make handoff`` builds the 1.1 set and ``make handoff-check`` reads it back on the final layouts; its views meet release 1.0.1's bar (partition -7.4 to -1.1 ps, top -5.9 to -0.5 ps, partitions inside the top -10.4 to -3.9 ps) (top run record 16)
   * - Release runs of 1.1
     - ``signoff run --release`` of ``pim_bank_pair-relu`` and ``pim_channel-relu`` passed from a clean checkout, after ``make signoff`` had given SIGNOFF PASS for all four configurations there (top run record 16)

Release 1.2
-----------

The plan for release 1.2 was read against the requirements and the 1.1
layout, and its cases worked through before the fix was made.

.. list-table::
   :header-rows: 1
   :widths: 8 34 8 30 20

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - MR-1
     - The ring has sent two bytes of an instruction, and its third ``INSTR_BYTE`` write meets a mode-register ``INSTR_PTR`` write. The pointer write clears the byte count, the ring's byte is lost and its fourth byte starts a new word, with every response normal. The first plan left the pair out of ``RING_LOST``
     - high
     - A ring ``INSTR_BYTE`` write that is not the fourth byte, meeting a mode-register ``INSTR_PTR`` write in ``IDLE``, sets ``RING_LOST``. The opposite pair does not, because the ring's pointer write is taken
     - ``ring_lost`` in the run ``errors,relu_regs,ring_lost`` (the ring's byte first to fourth against the pointer write, and the opposite pair, each run as a program); the fault ``ring_lost_byte_missing``; equivalence of the fix's netlist with the patched synthesis and RTL in ``pim_channel-ringlost``
   * - MR-2
     - The set term is an OR over twelve registers with the next state and two read-mux terms, and each top group has one AOI22x1, two each of NAND2x1, NOR2x1 and INVx2, and one BUFx4, spread along the spine, the north strip and the south margin. Mapping onto types alone can pick cells hundreds of microns apart that x1 gates cannot drive in the period
     - high
     - The mapping takes cells from the real inventory with their places, bounds every new wire at 102 um (what a NAND2x1 drives within the 320 ps slew limit at SS), and a script assigns each gate and times the new paths before any layout run. The 48 gates fit the eight groups within 85 um of the register file, with an estimate of +11.7 ps setup and +10.6 ps hold
     - The assignment and its estimate in top run record 17, then the whole sign-off run of ``pim_channel-ringlost``
   * - MR-3
     - With ``layers`` listing every layer that the fix left untouched, a router that carries a patch net on M6 or moves neighbour wires on M7 simply drops those layers from the list, so the check can never fail and the number of masks has no bound
     - high
     - ``layers`` holds V5 to V8 and M6 to M9, chosen before the run. The changed nets are routed on M2 to M5 with every other net held as special wiring, and the script refuses any start net with wires above M5 that would gain a pin. The first run still failed the check, on a scan enable net with wires on M6 and M7, which the assignment had not screened; it now is
     - The ``[frozen]`` check of ``pim_channel-ringlost``, and the layer-by-layer comparison of the 1.1 and 1.2 layouts (V1 to V4 and M2 to M5 changed, top run record 17)
   * - MR-4
     - Renaming ``spare_G_ff8`` to the RTL register's name counts a cell removed and one added under ``[frozen]``, against goals of zero. Keeping it leaves an on-chain flop that matches the off-chain pattern ``spare_*_ff*``
     - medium
     - The instance keeps its name, its output net takes the register's name and carries the register's value (the flop stores it inverted), and the 18 unused spare flops are listed by name. The chain that gains the flop gains an inversion. A first run failed ``rtl`` while the net carried the inverted value
     - The scan check's chain table of the 1.2 netlist (chain 9, 1,048 flops, inverted, 18 spare flops listed by name), and the equivalence, ``rtl`` and ``[frozen]`` checks of ``pim_channel-ringlost``
   * - MR-5
     - The plan said that the block behaves bit for bit as 1.1 without a meeting of the writers, but a ring read of ``FEATURES`` gives 0x03, which the 1.1 bench's ``errors`` and ``relu_regs`` runs and the ``features_missing`` fault flag. It also set the bit on a meeting of program-register writes during a run, where ``PROG_DROP`` already reports them
     - medium
     - ``FEATURES`` and ``ERR`` bit 7 are the only differences from 1.1, and a meeting on a program register outside ``IDLE`` does not set ``RING_LOST``. Two 1.1 checks of ``ERR`` itself meet the same rule: ``errors`` loses a ring write of ``ERR`` to mode-register writes and now expects 0x84, ``relu_regs`` writes ``SHIFT`` from both ports in ``IDLE`` and now expects bit 7 set, and the bench's clear writes 0xFF (``eco/ringlost/README.rst``)
     - ``ring_lost`` (meetings on a program register in ``IDLE`` and during a run, on ``CTRL`` and ``ERR`` in every run state), the faults ``ring_lost_in_run`` and ``features_ring_lost_missing``
   * - MR-6
     - The partition's setup fell from +90.4 ps in 1.0.1 to +47.5 ps in 1.1, on a path from ``u_control.shift[1]`` through the shifter and saturation that ends in the ReLU's AOI21x1 and AND2x2
     - low
     - None in the released layouts. The AOI21, the AND2 and the rising endpoint took 76.7 of the 94.9 ps, the sign net's new pins and wire 14.4 ps, the ``relu`` net none. A mask from the accumulator's sign, in parallel with the shifter, takes the AOI21 off the path (estimated +74 ps), for a later rebuild. The 1.2 mapping learned from it: late inputs enter near the end, and start nets on critical paths are tapped once
     - Partition run record 09

Each of the fix's checks has been run in full:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Check
     - State
   * - ``pim_channel-ringlost``
     - SIGNOFF PASS in the ``make signoff`` run on a fresh clone of ``0c51dec``, with the patched bench, coverage, mutants and the seven planted faults, equivalence with the patched synthesis and the patched RTL, the frozen base layers, pins, pin order, outline and V5 to M9, and every goal met: 0 cells added, removed, resized or moved, 94 nets rerouted (at most 94); setup +25.3 ps, hold +10.3 ps. Its release run passed in the same clone (top run record 18). Earlier runs failed ``rtl`` and ``[frozen]`` as MR-3 and MR-4 say (top run record 17)
   * - Scan check and shift simulation on the 1.2 netlist
     - Passed: chain 9 at 1,048 flops and inverted, the 18 unused spare flops listed by name (``make lost-checks``)
   * - Floorplan check, four-state simulation and flat timing on the 1.2 layouts
     - Passed; flat timing setup +19.4 ps at SS and hold +4.8 ps at FF in ``func`` (``make lost-checks``)
   * - Views of the 1.2 top against flat timing, hand-off of 1.2
     - ``make handoff`` builds the 1.2 set and ``make handoff-check`` reads it back; the views meet release 1.0.1's bar (top -5.9 to -0.5 ps, the partitions inside the top -10.4 to -3.9 ps)
   * - Masks
     - ``make lost-masks``: V1 to V4 and M2 to M5 changed, every other layer and every cell placement the same (top run record 17)

Testbench at other periods
--------------------------

The plan for the 9600 speed grade was read against the requirements, the
earlier records and the testbench, which that grade will lock. Two of the
cases concern the testbench and are fixed ahead of the grade. The sweep
named below runs every bench run at 0.75, 0.830, 0.832, 0.833, 0.86, 0.938
and 1.0 ns with seeds 1 to 16, on the 1.2 sources, in Verilator and in the
simulator that ``tools/`` names (testbench notes, *Clocks at any period*).

.. list-table::
   :header-rows: 1
   :widths: 8 34 8 30 20

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SG-1
     - The bench started ``clk`` at 1 ps and toggled it every half period, rounded to the picosecond, and put ring edges on odd picoseconds. At 0.833 ns the simulated period was 0.834 ns and ``errors,relu_regs,ring_lost`` failed with seed 1. At 0.832 and 0.86 ns rising ``clk`` edges met ring edges, where the ring-write aiming counted the wrong ``clk`` edge (seeds 11 and 3). At 0.830 ns ``ring_xfer_reset`` failed with seed 3, because ``rst_n`` fell at the instant of the ring edge that judged a request
     - high
     - Clock edges computed from their number in femtoseconds, ``clk`` edges on even and ring edges on odd femtoseconds so that they never meet, and the aiming and the waits on the ring phase from the same edge times. The 0.830 ns case is a race of the bench, not a fault of the RTL or of the model's rule
     - ``make bench-sweep`` (all twelve runs, the four failing cases among them); its sample ``make ci-bench-sweep`` in CI
   * - SG-2
     - The bench counted times in 0.938 ns cycles. Its core reset of 48 cycles is 40.0 ns at 0.833 ns and 39.8 ns at 0.830 ns, under the four ``ring_clk`` periods that the specification says it covers, and ``ring_xfer_reset`` stepped every cycle only up to offset 40, where the acknowledge arrives at 0.938 ns and not at 0.833 ns
     - high
     - The interface specification gives the core reset minimum as 40 ns and 48 cycles, whichever is longer, with what the ring stop needs. The bench derives every reset length, sweep bound and step from the period: ``reset_min`` resets at that minimum at every period, and ``ring_xfer_reset`` steps every cycle from 15 to 45 ns after the request
     - ``reset_min``, ``core_reset``, ``ring_xfer_reset`` and the ``FEATURES`` sweep of ``relu_regs`` in ``make bench-sweep``. The survivors' proofs take both periods from the design, and ``make prove-mutants-9600`` runs them on the 2.0 copy at 0.833 ns against 10 ns; the four-state reset check holds the reset for the minimum at its period (``make check-xprop`` with ``CHECK_XPROP_PERIOD=0.833`` in ``make checks-9600``)

``make bench-sweep`` at ``a276a96`` passed all 1,344 cases in both
simulators (top run record 19). On the way it found one check of the
reference model that was stricter than the specification, a refusal that a
passing frame delays, which the model now allows. The bench's 0.938 ns
stimulus stays as it was in every run but ``core_reset`` and
``ring_xfer_reset``, whose derived waits and steps changed it.

Release 2.0
-----------

The other three cases of the same reading concern the grade itself, and
each was folded into its plan (*Design plan*, section *Release 2.0: the 9600
speed grade*).

.. list-table::
   :header-rows: 1
   :widths: 8 34 8 30 20

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SG-3
     - The plan read partition run record 09's +74 ps as a gain, but it is the holding row's estimated slack with the mask taken from the sum's sign, which is still -30.7 ps at 0.833 ns. It left out the top's ``scan_in`` in ``func`` (+97.2 ps, so -7.8 ps at 0.833 ns), and the bank read inputs that it would speed up carry flat timing's worst hold (+4.8 ps at FF). SLVT, the main lever, was kept out of synthesis and of every repair by the flow's don't-use list
     - high
     - The plan's 2.0 section lists each shortfall at 0.833 ns by class of path, with its 1.x figure and the lever for it. SLVT is admitted only on the cells where the plan puts it (the accumulators, the requantizer and the top's legs), within 32% of each level's cells. The bank read inputs stay out of SLVT and are bounded by hold at FF. A target that three well-founded attempts miss is listed with its best figure and cause
     - The 2.0 trial to placement (partition run record 11, top run record 21); the sign-off runs of ``pim_bank_pair_9600`` and ``pim_channel_9600``; ``make checks-9600``, with flat timing at SS and FF in both modes on the 2.0 layouts and the SLVT share of each level measured by the floorplan check (``checks/floorplan.py``, ``make check-floorplan``)
   * - SG-4
     - The plan let open items stand in ``tb/pending`` once the bench is locked. A project list there must stay within the locked list, and the list that the project's records and README name is ``signoff/pending``
     - medium
     - Open items stay in ``signoff/pending``. The locked ``tb/pending`` holds the single row ``*``, and the project has no ``tb/pending`` of its own
     - The sign-off command's lock check (``signoff run --only lock``)
   * - SG-5
     - Release 1.2's chain table is fixed in the specification (chain 9 of 1,048 flops and inverted, with ``spare_9_ff8`` ahead of ``u_register_file.err[3]``). A rebuild stitches the chains again by placement, so ``scan_out`` in ``shift`` no longer matches 1.2 and the die's scan patterns change. That contradicted the plan's "cycle for cycle at every port" and "no change for the die but timing and power"
     - medium
     - The function is 1.2's in ``func``. The chains keep their number and their scan ports, *Interface specification* gives the 2.0 chain table, and *Integration notes* say that the die's scan patterns are generated again for 2.0
     - ``make check-scan`` in ``make checks-9600`` (scan shift through every chain of the 2.0 layouts); the ``[frozen]`` check of ``pim_channel_9600`` against the 1.2 top layout (pins, pin order and outline)
