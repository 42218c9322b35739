Releases 1.2.1 and 2.0.1: make signoff from a clean checkout, and the hand-off
==============================================================================

``make signoff THREADS=8`` ran in a fresh clone of ``60b27e9``, started at
06:54 UTC. Before its 1.2.1 and 2.0.1 sign-off runs the clone was brought
forward to ``822eeb2``, whose commits add the recorded figures of the two new
tops (top run record 25), the records and documents, and nothing else. CI ran
beside it on a fresh clone of ``822eeb2`` and passed in 1,712 s.

Layouts
-------

The run rebuilt every layout from the committed files in 37 minutes. The
final DEFs of all nine layouts (both levels of 1.0, 1.1 and 2.0, the tops of
1.2, 1.2.1 and 2.0.1) have the SHA-256 of the working build's. The 1.1 and
1.2 tops equal those that the scripts of ``c73db83``, before the ECO patch
finder changed, build from the same inputs, so releases 1.0 to 2.0 rebuild as
released.

Sign-off
--------

::

    SIGNOFF PASS pim_bank_pair: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS pim_channel: 30 passed; not applicable: lock, frozen, antenna, rebuilt
    SIGNOFF PASS pim_bank_pair-relu: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS pim_channel-relu: 32 passed; not applicable: antenna, rebuilt
    SIGNOFF PASS pim_channel-ringlost: 32 passed; not applicable: antenna, rebuilt
    SIGNOFF PASS pim_bank_pair_9600: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS pim_channel_9600: 32 passed; not applicable: antenna, rebuilt
    SIGNOFF PASS pim_channel-resetfix: 32 passed; not applicable: antenna, rebuilt
    SIGNOFF FAIL pim_channel_9600-resetfix (not signed off): 31 passed; failed: faults; not applicable: antenna, rebuilt

The clone lay where the sign-off command found no locked limits to compare
with when the two 1.0 runs started, so their ``lock`` check had nothing to
compare. They were put in place during the second run, every later run passed
``lock``, and ``signoff run --only lock`` of both 1.0 configurations then
passed in the same clone.

``pim_channel_9600-resetfix`` failed ``faults``::

    ERROR faults       0 of 3 items passed, 2 s
            error reset_fix_ring_reset_async: patch: there is no file build/9600/resetfix/faults/reset_fix_ring_reset_async.patch

Its configuration names the mend's planted faults as carried onto the 2.0.1
copy, but only ``make resetfix-src`` carried them, and ``make signoff``
builds the top with ``make resetfix-pim_channel_9600``. The working build
had them from an earlier ``make resetfix-src``. From ``7be17ce`` that target
carries them too. The clone was brought forward to ``7be17ce``, the faults
were carried, and the whole sign-off run of ``pim_channel_9600-resetfix``
ran again in the same clone::

    SIGNOFF PASS pim_channel_9600-resetfix: 32 passed; not applicable: antenna, rebuilt

The run took 29 minutes; its figures are those of the failed run, and the
three faults were caught.

The project's own checks, which ``make signoff`` runs after the sign-off
runs, all passed::

    check-floorplan check-scan check-xprop flat-timing eco-checks lost-checks checks-9600: pass
    resetfix-checks reset-skew reset-skew-before: pass

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2.1 (1.2)
     - 2.0.1 (2.0)
   * - Sign-off setup at SS, hold at FF
     - +22.3 ps, +10.4 ps (+25.3, +10.3)
     - +17.1 ps, +2.8 ps (+18.9, +3.0)
   * - Flat timing, func: setup at SS, hold at FF
     - +17.7 ps, +5.0 ps (+19.4, +4.8)
     - +7.3 ps, +2.4 ps (+11.4, +4.3)
   * - Flat timing, shift
     - +27.7 ps, +5.0 ps (+28.1, +4.8)
     - +105.4 ps, +2.4 ps (+105.4, +4.3)
   * - Static drop, VDD and VSS
     - 2.33%, 2.19% (2.33%, 2.19%)
     - 2.22%, 2.15% (2.22%, 2.15%)
   * - Power in the workload, with the partitions
     - 262.1 mW (262.1)
     - 297.3 mW (297.3)
   * - Cells added, removed, resized, moved; nets routed again
     - 72, 54, 0, 0; 194
     - 64, 54, 0, 0; 184
   * - Coverage, lines and branches
     - 100% of 432, 100% of 159
     - 100% of 431, 100% of 157
   * - Mutants, all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - Planted faults of the mend
     - 3 of 3
     - 3 of 3 in the run again

Every scan chain of both new tops has the length, inversion and clock that
it has on 1.2 and 2.0, and the two new synchronizer registers are off the
chains. The flat timing of 2.0.1 reads 4.1 ps less setup across the
partition edge and 1.9 ps less hold than 2.0; those paths were not traced.

Hand-off
--------

In the same clone at ``822eeb2``, after the sign-off runs, ``make handoff
RELEASE=1.2.1 THREADS=4`` wrote the 1.2.1 set in 5 min 26 s, with "layout of
commit 822eeb2; judged by the sign-off run in
build/resetfix/signoff_levels/pim_channel: SIGNOFF PASS" in its manifest, and
``make handoff-check RELEASE=1.2.1 THREADS=4`` passed in 6 min 41 s: 76
read-back items, the five spoiled copies each failing as it should, and the
views against flat timing between -10.4 and -0.5 ps at every port group,
corner and mode (bar: never better, at most 15 ps worse)::

    pim_channel    func   SS     setup        22.346          22.346   +0.000
    pim_channel    func   FF     hold         10.438          10.438   -0.000
    handoff-check: PASS
    handoff-check bad inputs: PASS
    view-accuracy: PASS

A first 2.0.1 hand-off, started before the faults check was mended, named
the failed run in its manifest and was stopped. At ``7be17ce``, after the
run again, ``make handoff RELEASE=2.0.1 THREADS=8`` wrote the 2.0.1 set in
4 min 53 s ("layout of commit 7be17ce; judged by the sign-off run in
build/9600/resetfix/signoff_levels/pim_channel: SIGNOFF PASS") and ``make
handoff-check RELEASE=2.0.1 THREADS=8`` passed in 5 min 32 s: 76 read-back
items, the five spoiled copies each failing, and the views against flat
timing between -7.7 and -0.7 ps::

    pim_channel    func   SS     setup        17.084          17.084   +0.000
    pim_channel    func   FF     hold          2.778           2.778   -0.000
    handoff-check: PASS
    handoff-check bad inputs: PASS
    view-accuracy: PASS

Not run: ``signoff run --release`` of the two new configurations.
