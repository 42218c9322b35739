Release 1.1: make signoff, release runs and hand-off from a clean checkout
==========================================================================

``make signoff`` ran on a fresh clone of commit ``20318a9`` with eight
threads (``make signoff THREADS=8``). It rebuilt both levels of 1.0 from
synthesis to GDS, then the ECO of release 1.1 on those layouts, ran the
sign-off command on the four configurations one at a time, and ran the
project's checks on both sets of layouts, in 62 minutes (3,692 s)::

    final-pim_bank_pair      pass
    signoff-views-pim_bank_pair pass
    final-pim_channel        pass
    eco-pim_bank_pair        pass
    eco-signoff-views-pim_bank_pair pass
    eco-pim_channel          pass
    signoff-pim_bank_pair    PASS
    signoff-pim_channel      PASS
    signoff-pim_bank_pair_relu PASS
    signoff-pim_channel_relu PASS
    check-floorplan          pass
    check-scan               pass
    check-xprop              pass
    flat-timing              pass
    eco-checks               pass
    make signoff: PASS, signed off

    SIGNOFF PASS pim_bank_pair: 29 passed; not applicable: frozen, antenna,
        rebuilt, levels, faults
    SIGNOFF PASS pim_channel: 31 passed; not applicable: frozen, antenna, rebuilt
    SIGNOFF PASS pim_bank_pair-relu: 30 passed; not applicable: antenna,
        rebuilt, levels, faults
    SIGNOFF PASS pim_channel-relu: 32 passed; not applicable: antenna, rebuilt

The DEFs of both releases at both levels are byte for byte those of the
working build that top run record 15 and partition run record 10 judged.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``pim_bank_pair`` 1.0.1
     - ``pim_bank_pair-relu``
     - ``pim_channel`` 1.0.1
     - ``pim_channel-relu``
   * - Setup at SS
     - +90.4 ps
     - +47.5 ps
     - +97.2 ps
     - +101.1 ps
   * - Hold
     - +14.5 ps
     - +14.5 ps
     - +10.5 ps
     - +10.5 ps
   * - Cell area
     - 4,038 um2
     - 4,108.6 um2
     - 2,032.2 um2
     - 2,056.7 um2
   * - Power in the workload (TT)
     - 32.0 mW
     - 32.1 mW
     - 261.5 mW
     - 262.1 mW

``make eco-checks`` (in that run) on the ECO layouts: the floorplan check
of both levels, the scan check with the spare flops listed off the chains
(partition chains of 938, 938, 939 and 938 flops; top chains 2 and 6 of
3,756, chain 8 of 1,045, chain 9 of 1,047), the four-state reset simulation,
and flat timing across the hierarchy with eight copies::

    PASS  func slow: setup_ns 0.0418  hold_ns 0.0315  boundary_setup_ns 0.1064  boundary_hold_ns 0.0433
    PASS  func fast: setup_ns 0.2687  hold_ns 0.0050  boundary_setup_ns 0.2687  boundary_hold_ns 0.0050
    PASS  shift slow: setup_ns 0.1008  hold_ns 0.0315  boundary_setup_ns 4.5572  boundary_hold_ns 0.0433
    PASS  shift fast: setup_ns 0.5383  hold_ns 0.0050  boundary_setup_ns 4.7438  boundary_hold_ns 0.0050

The worst flat hold, +5.0 ps at FF (1.0.1: +5.7 ps), is a 1.0 path from
the top's port ``bank_rd_data[1245]`` through its port buffer to
``gen_pair[4].u_pair/gen_lane[27].u_lane.column_byte[5]``; record 13's
earlier ECO layout read +6.4 ps.

Release runs
------------

In the same clone, brought forward to ``c5cf89e``, which changes documents,
records and the make targets of the proofs and the hand-off, and no layout:

- ``signoff run signoff/pim_bank_pair_relu.toml --release -j 8`` passed in
  7.8 minutes::

      PASS  frozen       2 of 2 items passed
      PASS  goals        7 of 7 items passed
      PASS  record       15 of 15 items passed
      SIGNOFF PASS pim_bank_pair-relu: 30 passed; not applicable: antenna,
          rebuilt, levels, faults

- ``signoff run signoff/pim_channel_relu.toml --release -j 8`` passed in
  19.2 minutes::

      PASS  frozen       5 of 5 items passed
      PASS  levels       1 of 1 items passed
      PASS  goals        7 of 7 items passed
      PASS  faults       7 of 7 items passed
      PASS  record       16 of 16 items passed
      SIGNOFF PASS pim_channel-relu: 32 passed; not applicable: antenna, rebuilt

  with the same figures as the ``make signoff`` run (setup +101.1 ps, hold
  +10.5 ps, 262.1 mW).

Hand-off
--------

In the same clone at ``c5cf89e``, four threads:

- ``make handoff`` (release 1.1, the default) wrote the 1.1 set, 32 files
  and the manifest, in 5.1 minutes; ``make handoff-check`` passed. The
  read-back links two copies of the top against the LEF and all three
  Liberty corners (4,719 pins), checks the south edge pin by pin, and gives
  each level's sign-off worst setup and hold from its stand-alone SDC with a
  gap of 0.000 ps; it fails, as it must, on each of five spoiled copies. The
  views against flat timing, every port group, three corners, both modes:
  the partition -7.4 to -1.1 ps, the top -5.9 to -0.5 ps, the partitions
  inside the top -10.4 to -3.9 ps, none better than flat (``bc`` includes
  the new ``bc_relu``)::

      handoff-check: PASS
      handoff-check bad inputs: PASS
      view-accuracy: PASS

- ``make handoff RELEASE=1.0.1`` (5.4 minutes) and ``make handoff-check
  RELEASE=1.0.1`` (4.5 minutes) built and read back the 1.0.1 set from the
  1.0 layouts: the same three lines, PASS.

``make prove-mutants-relu`` was not run in this clone; its run is in record
15.
