Sign-off from a clean checkout
==============================

``make signoff`` ran on a fresh clone at commit ``f5302ac``, with the layout
thread counts pinned (8 for the partition, 4 for the top). It rebuilt both
levels from synthesis to GDS, ECOs included, and the partition's
``eco.def`` and the top's ``final.def`` came out byte for byte equal to the
databases of the earlier whole runs. The GDS files differ only in their
time stamps. Its summary::

    SIGNOFF PASS pim_bank_pair: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, goals, faults
    SIGNOFF PASS pim_channel: 30 passed; not applicable: frozen, antenna,
    rebuilt, faults
    floorplan: PASS   (both levels)
    scan_shift: PASS  (both levels)
    xprop: PASS
    FAIL func slow: setup slack -0.0009 ns is negative
    make signoff: FAIL, not signed off

.. list-table:: Flat timing
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
     - Across the partition edge (setup, hold)
   * - func, SS
     - -0.9 ps
     - +31.9 ps
     - +45.2 ps, +52.0 ps
   * - func, FF
     - +253.3 ps
     - +5.4 ps
     - +253.3 ps, +10.9 ps
   * - shift, SS
     - +152.9 ps
     - +31.9 ps
     - +4.49 ns, +52.0 ps
   * - shift, FF
     - +555.6 ps
     - +5.4 ps
     - +4.70 ns, +10.9 ps

The one failing path lies inside partition 3, from a lane's product register
to bit 31 of its accumulator. Flat timing uses the layout tool's timer with
its default model of gate inputs that carry one signal and switch together,
which the sign-off command's timer lacks. With that model off, the same
session reads +43.1 ps, and OpenSTA on the same inputs reads +43.2 ps, as the
partition's own sign-off does. The partition's own flow timing in the layout
tool read +31.9 ps on its own extraction, so the flat context costs a further
32 ps on this path that we have not traced. Flat hold at FF is +5.4 ps, 9 ps
below the partition's own +14.4 ps, so the partition's hold margin is thinner
in context than alone.

Next: more setup margin on the partition's accumulate paths by an ECO, then
both levels' sign-off again.
