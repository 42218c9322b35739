Sign-off from a clean checkout, and release 1.0
===============================================

After the partition's setup margin and output fix (partition run record 08)
we rebuilt the top on the new partition views. Its own flow ended at +101.1 ps
of setup and +10.6 ps of hold after the ECO, on its own extraction. A first
whole sign-off run of the top was stopped from outside after its gatesim
check, with every check until then passing, so its figures were recorded by a
run of the checks that give them (``--only`` with ``--record``).

``make signoff`` then ran on a fresh clone at commit ``52d1309``, with an
empty home folder and the layout thread counts pinned (8 for the partition,
4 for the top). It rebuilt both levels from synthesis to GDS, and the
partition's ``eco.def`` and the top's ``final.def`` came out
byte for byte equal to the databases that the earlier runs had judged. The
whole sign-off runs and the project's checks followed, about an hour in all::

    SIGNOFF PASS pim_bank_pair: 29 passed; not applicable: frozen, antenna,
        rebuilt, levels, faults
    SIGNOFF PASS pim_channel: 31 passed; not applicable: frozen, antenna, rebuilt
    check-floorplan          pass
    check-scan               pass
    check-xprop              pass
    flat-timing              pass
    make signoff: PASS, signed off

The top's run included the six planted faults (``faults 6 of 6``), the
``levels`` check against the partition's whole run, and the new goals on
both outlines. Static drop at the top is 2.32% on VDD and 2.18% on VSS, so
0.18 points of the top's 2.5% share remain (it was 0.17 before the rebuild).

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (``f5302ac``)
     - After (``52d1309``)
   * - Partition setup, hold
     - +43.2 ps, +14.4 ps
     - +90.4 ps, +14.5 ps
   * - Top setup, hold
     - +52.2 ps, +10.2 ps
     - +97.7 ps, +10.5 ps
   * - Flat timing, setup at SS, hold at FF
     - -0.9 ps, +5.4 ps
     - +61.8 ps, +5.7 ps
   * - Top drop, VDD and VSS
     - 2.33%, 2.19%
     - 2.32%, 2.18%
   * - Top cell area (own)
     - 2,168 um2
     - 2,032 um2
   * - Power with the partitions
     - 262.7 mW
     - 261.5 mW

In the same clone, brought forward to commits that change only checks and
documents, ``make handoff`` collected the hand-off set and ``make
handoff-check`` passed (record 07). The release runs followed, one at a
time, in that clone:


.. list-table::
   :header-rows: 1

   * - Level
     - Commit
     - Result
   * - ``pim_bank_pair``
     - ``56c62f2``
     - ``SIGNOFF PASS pim_bank_pair: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``
   * - ``pim_channel``
     - ``aae738a``
     - ``SIGNOFF PASS pim_channel: 31 passed; not applicable: frozen, antenna, rebuilt``

The release bars added nothing that failed: the pending list is empty, and
the top's run again passed its six planted faults, DRC on its sampled
windows and the record.

Not run in this record: ``make prove-mutants``, and DRC beyond the windows
that the sign-off deck samples (36 of 88 at the partition, 216 of 1,078 at
the top). An earlier text of this record called the mutant proofs' ring job
open; it was closed before these runs (commits ``9c4859d`` and
``d0c00c4``). ``make prove-mutants`` passed at ``d0c00c4``, finishing at
08:54 UTC on 2026-12-25 after 5.6 minutes, and again at ``2994e9a``,
started at 11:55 UTC the same day, in 10.0 minutes, both proofs of the
survivors passing and both controls giving counterexamples (top run record
12).
