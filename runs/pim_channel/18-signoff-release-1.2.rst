Release 1.2 signed off from a clean checkout
============================================

``make signoff`` ran on a fresh clone of ``0c51dec`` with its build folder
empty. It rebuilt both levels of 1.0 from synthesis to GDS, then 1.1's ECO
on those layouts, then 1.2's metal fix on the 1.1 top (map, assignment,
estimate and routing), and ran the five configurations one at a time and
every project check on the three sets of layouts. It took 5,719 s, of which
about 25 minutes shared the machine with CI and the release run below::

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

    SIGNOFF PASS pim_channel-ringlost: 32 passed; not applicable: antenna, rebuilt

The clone rebuilt the 1.1 and 1.2 tops byte for byte as the working build
that top run record 17 judged (same DEF of each, same assignment: seed 1,
improved by the same three moves to +11.7 ps). The sign-off figures of
``pim_channel-ringlost`` are those of record 17: setup +25.3 ps, hold +10.3
ps, 0 cells added, removed, resized or moved, 94 nets rerouted, drop 2.33%
and 2.19%, 262.1 mW. Flat timing on the 1.2 layouts::

    flat func slow: setup 0.0194 ns, hold 0.0315 ns, boundary setup 0.1140 ns, boundary hold 0.0408 ns, PASS
    flat func fast: setup 0.2729 ns, hold 0.0048 ns, boundary setup 0.2823 ns, boundary hold 0.0048 ns, PASS
    flat shift slow: setup 0.0281 ns, hold 0.0315 ns, boundary setup 4.5547 ns, boundary hold 0.0408 ns, PASS
    flat shift fast: setup 0.5096 ns, hold 0.0048 ns, boundary setup 4.7436 ns, boundary hold 0.0048 ns, PASS

In the same clone, ``signoff run signoff/pim_channel_ringlost.toml
--release`` passed in 1,603 s::

    SIGNOFF PASS pim_channel-ringlost: 32 passed; not applicable: antenna, rebuilt

``make handoff`` (release 1.2) wrote 32 files and the manifest from the
working build's layouts of ``0c51dec``, byte for byte those of the clone,
and ``make handoff-check`` passed: 76 read-back items, the same read-back
failing on each spoiled copy, and the views against flat timing within
release 1.0.1's bar::

    pim_bank_pair setup: difference from -7.396 ps (wb func SS) to -3.927 ps (rst_n func SS)
    pim_bank_pair hold: difference from -4.621 ps (wb func SS) to -1.120 ps (rd func SS)
    pim_channel setup: difference from -5.887 ps (bank_wb func SS) to -0.467 ps (scan_in func SS)
    pim_channel hold: difference from -3.610 ps (bank_wb func FF) to -1.126 ps (ring_in func FF)
    pim_bank_pair in pim_channel setup: difference from -10.404 ps (rd func FF) to -3.920 ps (rst_n func SS)
    pim_bank_pair in pim_channel hold: difference from -4.583 ps (scan_out func FF) to -3.949 ps (rd func TT)
    view-accuracy: PASS

CI (``.ci/run``, with the bench, coverage and mutants of 1.0, 1.1 and 1.2)
passed on a fresh clone of ``7b07f13`` in 1,372 s, while ``make signoff``
shared the machine; the commits after it change only documents and records.

Not run here: the 1.1 and 1.0.1 hand-off sets were not built again (their
targets are unchanged since top run record 16), and ``make lost-masks``
ran in the working build only (top run record 17).
