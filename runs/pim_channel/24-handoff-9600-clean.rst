Release 2.0: the hand-off built and read back from a clean checkout
===================================================================

The clone of top run record 23, in which ``make signoff THREADS=8`` and
``signoff run --release`` of both 2.0 configurations had passed, was brought
forward to ``514e8aa``, which changes records, the README and CI's synthesis
prerequisite alone. Its layouts stayed those of that run: the final DEFs of
both 2.0 levels have the SHA-256 of the working build's.

The first try wrote the set with "with uncommitted changes" in its
manifest, since the logs of record 23 lay untracked in the clone's root. They
were moved out of the checkout, and both targets ran again on a clean tree,
at eight threads::

    make handoff RELEASE=2.0 THREADS=8         206 s   exit 0
    make handoff-check RELEASE=2.0 THREADS=8   241 s   exit 0

``make handoff`` wrote 32 files to ``build/9600/handoff`` (GDS, LEF,
Liberty at three corners, the view guard bands, netlists, SPEF at three
corners and twelve stand-alone SDCs), each named in ``manifest.csv`` with
its bytes and SHA-256; both layouts are "layout of commit 514e8aa; judged by
the sign-off run in build/9600/signoff_levels/LEVEL: SIGNOFF PASS". The
read-back (excerpt)::

    pass  two copies of pim_channel link: u_channel0 4719 of 4719 pins, u_channel1 4719 of 4719 pins
    pass  south edge bit by bit in the specification's order (4646 pins)
    pass  pim_bank_pair func SS setup: sign-off 78.141 ps, stand-alone 78.141 ps, gap +0.000 ps
    pass  pim_bank_pair func FF hold: sign-off 13.522 ps, stand-alone 13.522 ps, gap -0.000 ps
    handoff-check: PASS
    pass  case 5, a stand-alone SDC 2 ps off sign-off's hold: read-back exit 1, FAIL  pim_bank_pair func SS hold: sign-off 37.668 ps, stand-alone 35.668 ps, gap -2.000 ps
    handoff-check bad inputs: PASS
    pim_bank_pair setup: difference from -7.666 ps (wb func SS) to -3.819 ps (rd func SS)
    pim_channel setup: difference from -4.599 ps (bank_wb shift FF) to -0.697 ps (scan_in shift SS)
    pim_channel hold: difference from -2.995 ps (bank_wb func FF) to -0.789 ps (scan_out func FF)
    pim_bank_pair in pim_channel setup: difference from -7.324 ps (ro func TT) to -3.892 ps (bc shift TT)
    pim_bank_pair in pim_channel hold: difference from -5.185 ps (scan_out func SS) to -4.068 ps (rd func FF)
    view-accuracy: PASS

All 76 read-back items passed and each of the five spoiled copies failed as
it should. The views against flat timing give the same differences as in
the working build (top run record 23).

Noticed: the three SPEF files of each level are the same file under three
names (one SHA-256 a level in the manifest), in this set and in every 1.x
set, since they are the sign-off run's extraction, which gives the same
parasitics at each corner. The corners' timing differs by the cells alone.
The integration notes say so. The GDS and SPEF of the clone differ from the working
build's only in the times they were written (the GDS's library and
structure headers, the SPEF's date line); the DEFs and netlists are equal.
