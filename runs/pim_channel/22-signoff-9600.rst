Release 2.0: sign-off of both levels at 0.833 ns
================================================

Both 2.0 configurations were signed off in the working build, partition
first, each in one whole run with ``--record`` (commits ``8f6c485`` and
``b21b449``)::

    SIGNOFF PASS pim_bank_pair_9600: 29 passed; not applicable: antenna,
        rebuilt, levels, faults, record
    SIGNOFF PASS pim_channel_9600: 31 passed; not applicable: antenna,
        rebuilt, record

The first top failed
--------------------

The first whole run of the top failed one check::

    fail setup/func/SS: -0.002785 ns (at least 0), scan_in[1] to
        gen_pair[0].u_pair/scan_in[1]; 2 of 7666 endpoints miss

The layout tool's timer had read that layout at +7.6 ps, so it was 10 ps
optimistic there. The cause was in what it timed: the top's layout read the
partition's layout views without their guard band, while sign-off reads the
sign-off views with the band (4 ps on every partition clock pin, and the
widened derates). The chain inputs carry the command port's 470 ps in
``func``, and partition 0's clock pin is early, so those paths had no room
for either difference. Two changes, both for the grade alone:

- The top's layout reads the partition's sign-off views and the views' guard
  band, as sign-off does (design plan, *Release 2.0*).
- The ECO stage, which picks each partition's clock delay buffer for the
  best slack at its bank ports, now weighs its ``scan_in`` setup too.
  Partition 0 took a ``BUFx6f`` and the others kept theirs or lost them.

The run was stopped after its power and drop checks, so that the layout
could be built again.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``pim_bank_pair_9600``
     - ``pim_channel_9600``
   * - Setup at SS, func
     - +52.3 ps (``bc_wr_data[84]`` into ``u_control``)
     - +19.8 ps (``scan_in[3]`` into partition 0)
   * - Hold, worst corner
     - +13.3 ps at FF
     - +9.5 ps at FF (``bank_rd_data[1214]`` into partition 4)
   * - Layout timer at the end of the flow, setup
     - +55.2 ps, 2.9 ps better than sign-off
     - +15.3 ps, 4.5 ps worse than sign-off
   * - Static drop, VDD and VSS
     - 0.41% and 0.44% (0.5%)
     - 2.22% and 2.15% (2.5%)
   * - Power in the workload, TT
     - 36.5 mW
     - 297.7 mW
   * - SLVT share
     - 0%
     - 0%
   * - Mutants, all and control
     - 30 of 30, 20 of 20
     - 29 of 30, 19 of 20 (the two known survivors)
   * - Planted faults
     - 
     - 20 of 20 caught (6 of 1.0, 7 of 1.1, 7 of 1.2)
   * - Coverage, lines and branches
     - 100%, 100%
     - 100%, 100%

The layout timer came within the plan's 10 ps of sign-off at both levels,
but in the partition it read 2.9 ps better, against the aim of never being
optimistic, on the same path as sign-off's worst (the broadcast write data
into ``u_control``, an input port's path). The first routed partition,
before the spare groups, read 14 ps worse than sign-off on the operand
row's wires.
With 52 ps of slack we left it, and it stands in the open items.

The first planted-fault run failed one item of its own making: the 1.0
fault that swaps the slice bits was configured as caught by the run
``readout``, whose name in 1.2's bench is ``readout,relu_data``. The fault
was caught by ``workload`` in that run, and by ``readout,relu_data`` once
the name was corrected.

The project's checks
--------------------

``make checks-9600`` on the same layouts passed every check:

- Floorplan: the partition starts at 52.1% (50 to 54%), the macros, pins
  and channels as at 1.x, SLVT 0 of 30,692 cells in the partition and 0 of
  14,476 at the top.
- Scan: 4 partition chains of 938 to 939 flops and 11 top chains, none
  inverted, every chain shifted in simulation, the 37 and 19 spare flops and
  the synchronizers off the chains (the chain table is in the interface
  specification, *Scan chains of release 2.0*).
- Four-state reset at 0.833 ns with the core reset at its minimum of 49
  cycles: every output known after reset.
- Flat timing across the hierarchy::

      flat func slow: setup 0.0176 ns, hold 0.0334 ns, boundary setup 0.0284 ns
      flat func fast: setup 0.1725 ns, hold 0.0109 ns, boundary hold 0.0119 ns
      flat shift slow: setup 0.0873 ns, hold 0.0334 ns
      flat shift fast: setup 0.4556 ns, hold 0.0109 ns

The plan's estimate of -63.2 ps for flat timing came from the 1.x layouts
less 105 ps. Built for 0.833 ns, the partition keeps +52.3 ps of its own,
and flat timing reads +17.6 ps, on the top's ``scan_in`` paths again.

``make equiv-rtl-9600`` proved the 2.0 RTL equal to 1.2's at both levels
(3,950 and 2,205 registers paired, both ways), and ``make
prove-mutants-9600`` proved both survivors equivalent at 0.833 ns against
10 ns in 388 s.
