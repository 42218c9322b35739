Sign-off with the testbench for any period
==========================================

``make signoff THREADS=8`` ran on a fresh clone of ``a276a96``, the first
commit with the testbench of top run record 19 complete, with its build
folder empty. It rebuilt both levels of 1.0 from synthesis to GDS, 1.1's ECO
and 1.2's metal fix, and ran the five configurations one at a time and every
project check on the three sets of layouts. It started at 10:07:56 UTC on
2026-12-26 and took 5,716 s. Two bench sweeps of six processes ran beside it
for 10 of its first 16 minutes (record 19)::

    signoff-pim_bank_pair    PASS
    signoff-pim_channel      PASS
    signoff-pim_bank_pair_relu PASS
    signoff-pim_channel_relu PASS
    signoff-pim_channel_ringlost PASS
    check-floorplan          pass
    check-scan               pass
    check-xprop              pass
    flat-timing              pass
    eco-checks               pass
    lost-checks              pass
    make signoff: PASS, signed off

The clone rebuilt every released layout byte for byte: the final DEFs of both
1.0 levels, of the 1.1 partition ECO and top, and of the 1.2 top have the
same SHA-256 as those of the clean run at ``0c51dec`` (record 18). The
configurations' timing, power and layout figures are therefore those of
record 18, and the ``record`` check passed in every configuration with
``runs/signoff.csv`` as it stood, so nothing was recorded again. The bench's
one figure, ``bench_columns_per_cycle`` from ``workload``, is 1.000 as
before.

The checks that run the bench, each with the new bench and model:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Mutants, all / control
     - Coverage, lines / branches
     - Faults
   * - ``pim_bank_pair``
     - 30 of 30 / 20 of 20
     - 89 of 89 / 19 of 19
     - none configured
   * - ``pim_channel``
     - 29 of 30 / 19 of 20
     - 413 of 413 / 150 of 150
     - 6 of 6 caught
   * - ``pim_bank_pair-relu``
     - 30 of 30 / 20 of 20
     - 92 of 92 / 23 of 23
     - none configured
   * - ``pim_channel-relu``
     - 29 of 30 / 19 of 20
     - 420 of 420 / 155 of 155
     - 7 of 7 caught
   * - ``pim_channel-ringlost``
     - 29 of 30 / 19 of 20
     - 425 of 425 / 157 of 157
     - 7 of 7 caught

The tops' survivors are the two known ones (testbench notes, *Surviving
mutants*). Bench and the gate-level runs passed in every configuration.

At the same four threads as ``make``'s default a clean run is much slower:
one at ``c053e35`` took 3 h 16 min. The earlier clean run at ``0c51dec``
also ran at eight threads (5,719 s).

Not run here: ``signoff run --release``, ``make handoff`` and ``make
handoff-check``, whose inputs (layouts, constraints, views) are the same as
at ``0c51dec``, where they passed (record 18).
