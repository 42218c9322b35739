Sign-off from a clean checkout, and release 1.0.1
=================================================

Release 1.0.1 keeps release 1.0's layouts, RTL and outlines and mends the
timing views (record 11). This record gives the runs that sign it off.

``make signoff``
----------------

A fresh clone of commit ``f9c4754`` (started 12:29 UTC on 2026-12-25), with
``THREADS=8``, took 35 minutes::

    final-pim_bank_pair          pass
    signoff-views-pim_bank_pair  pass
    final-pim_channel            pass
    signoff-pim_bank_pair        PASS
    signoff-pim_channel          PASS
    check-floorplan              pass
    check-scan                   pass
    check-xprop                  pass
    flat-timing                  pass
    make signoff: PASS, signed off

    SIGNOFF PASS pim_bank_pair: 29 passed; not applicable: frozen, antenna,
        rebuilt, levels, faults
    SIGNOFF PASS pim_channel: 31 passed; not applicable: frozen, antenna, rebuilt

The rebuilt ``eco.def`` of the partition and ``final.def`` of the top are
byte for byte those of release 1.0. The partition's sign-off is release
1.0's (its configuration did not change): setup +90.4 ps, hold +14.5 ps. The
top's sign-off now reads the partitions through the sign-off views and their
4 ps band:

.. list-table::
   :header-rows: 1

   * - Top figure
     - Release 1.0 (``52d1309``)
     - Release 1.0.1 (``f9c4754``)
   * - Setup, worst over modes and corners
     - +97.7 ps
     - +97.2 ps
   * - Hold, worst over modes and corners
     - +10.5 ps
     - +10.5 ps
   * - Static drop, power, cell area
     - 2.32% (VDD), 261.5 mW, 2,032 um2
     - the same

The top's worst hold is a top-level path (``ring_in_`` at FF), which the
views do not touch. Flat timing did not change either, since it reads no
view: func SS +61.8 ps setup, func FF +5.7 ps hold, shift SS +151.3 ps,
shift FF +5.7 ps; across the partitions' edge +111.8 ps and +7.4 ps.

Hand-off and its read-back
--------------------------

In the same clone, brought forward to ``f4220a0`` (tests and records only),
``make handoff`` (5 minutes, the top's sign-off extraction and flat-written
views included) and ``make handoff-check`` (4 minutes) passed:

- two copies of ``pim_channel`` link against its LEF and slow Liberty; the
  LEF, each corner's Liberty and the netlist agree on 4,719 signal pins; the
  south edge holds its 4,646 pins in the specification's order, pin by pin;
- each level's stand-alone SDCs give sign-off's worst setup and hold within
  0.001 ps in both modes at SS and FF;
- the read-back fails, as it must, on five spoiled copies: a pin renamed in
  the LEF (link fails), in the fast Liberty (pins differ), in the netlist
  (link fails), two south-edge pins swapped (out of order at 2 places), and
  a stand-alone SDC whose hold uncertainty is 2 ps higher (gap -2.000 ps);
  the same read-back on the untouched set passes;
- ``make view-accuracy``: every one of the 150 lines meets the bar
  (partition -7.4 to -1.1 ps, top -5.9 to -0.5 ps, the partitions' views
  inside the top -10.4 to -3.9 ps).

Port slack by group, func, setup at SS and hold at FF, from the read-back:
top ``bank_`` inputs +107.3 and +15.0 ps (1.0: +97.7 and +20.8), outputs
+179.2 and +50.3 ps (+177.1, +53.9); ``scan_in`` +97.2 and +12.7 ps
(+97.9, +12.7); ``scan_out`` +162.0 and +48.7 ps (+165.3, +48.7); the other
groups as in 1.0. The bank inputs' setup gained 9.6 ps because the mended
partition view no longer carries the router's extraction on the read path;
their hold lost 5.8 ps to the 4 ps band and the mended view.

Release runs
------------

In the same clone at ``f4220a0``, one at a time:

.. list-table::
   :header-rows: 1

   * - Level
     - Time
     - Result
   * - ``pim_bank_pair``
     - 7.5 min
     - ``SIGNOFF PASS pim_bank_pair: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``
   * - ``pim_channel``
     - 19.6 min
     - ``SIGNOFF PASS pim_channel: 31 passed; not applicable: frozen, antenna, rebuilt``

The top's record check passed against release 1.0's figures (setup 0.5%
apart, within its 2%). Then ``signoff run signoff/pim_channel.toml --only
slack --record`` in the same clone wrote the new setup figure (0.097227 ns)
to ``runs/signoff.csv``; no other figure changed.

Other runs
----------

- CI (``.ci/run`` on a fresh clone of ``f9c4754`` with an empty HOME): pass,
  906 s, with the top's early run reading the new views' constraints without
  the band, as it must before layout.
- ``make prove-mutants`` at ``2994e9a``: passed in 10.0 minutes beside other
  runs (ring stop's proof 508 s, its control's counterexample 90 s).

Not run in this record: DRC beyond the windows that the sign-off deck samples
(36 of 88 at the partition, 216 of 1,078 at the top).
