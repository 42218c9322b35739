Whole sign-off of the partition: pass
=====================================

Once the reference model took the interleaved readout slices and the bench's
reset run was mended, the bench, coverage and gate-level simulation passed on
the routed partition, and their pending rows were removed. The whole run on
the same layout then passed every check (commit ``2660a9a``, 10 minutes on six
threads)::

    PASS  slack        36 of 36 items passed
    PASS  clocks       10 of 10 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS pim_bank_pair: 27 passed; not applicable: frozen, antenna,
    rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, worst mode and corner
     - +43.2 ps
   * - Hold slack, worst mode and corner
     - +14.4 ps
   * - Power in the workload
     - 32.2 mW
   * - Die
     - 78.084 by 108.810 um (8,496 um2)
   * - Core
     - 75.924 by 106.650 um (8,097 um2)
   * - Cells (no fill or taps)
     - 4,015 um2
   * - Signal wire
     - 284 mm

Not applicable here: antennas (the kit has no antenna rules), the levels
check (the partition holds no hardened block) and goals (the partition's
limits set none). DRC counts no marker beyond the classes that a stock
block of the kit also has, and LVS treats the SRAM macros as black boxes,
since the kit ships no layout for them.
