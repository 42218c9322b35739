Release 2.0: the partition's input buffers, sign-off again and the clean run
============================================================================

The hand-off of the layouts of top run record 22 (``make handoff
RELEASE=2.0`` and ``make handoff-check RELEASE=2.0`` at ``f9bae25``) read
back clean: the pins, the stand-alone constraints against sign-off's slack
within 1 ps, and the five spoiled copies, each of which failed as it should.
The views against flat timing failed one group:

.. list-table::
   :header-rows: 1

   * - Level, mode, corner, group
     - Flat setup
     - View setup
     - Difference (bar: 0 to -15 ps)
   * - ``pim_bank_pair``, func and shift, SS, ``rd``
     - 112.5 ps
     - 94.4 ps
     - -18.1 ps, past the bar
   * - Same, TT and FF
     - 184.7 and 221.3 ps
     - 171.2 and 208.4 ps
     - -13.5 and -12.9 ps

Release 1.2's views read the same group 5.2 ps worse than flat timing. The
worst path in flat timing starts at ``rd_data[170]``, whose pin drives
28.6 fF: its input buffer ``input229`` stood at (50.0, 91.0) um, 91 um
above the pin at the south edge and 86 um above the column register that it
feeds. The placement script buffers every input port before the lane guides
are made, and those buffers belong to no guide, so global placement keeps
them out of the guides that cover the lanes. Of the 241 bank read inputs
with a buffer of their own, 167 had it more than 20 um away (median 54 um,
at most 93 um). The view gives the pin as one lumped capacitance, which
over such a wire reads the driver 13 to 18 ps slower than flat timing's
wire does. In 1.1 the same buffers stood as far off (median 38 um), but
repair had put a second buffer at each pin, so the pins drove short wires.

The fix moves each input buffer back to its pin once the guides are gone,
before legalization, for the grade alone (commit ``96d231c``). On a trial
layout in ``build/9600b`` its farthest buffer stood 6.3 um from its pin,
and the views against flat timing of the partition, from its own sign-off
extraction and stand-alone constraints, read every group 3.8 to 7.7 ps
worse than flat timing and none better (``rd`` at SS: 183.0 ps flat,
179.1 ps as view). The layout timer's end-of-flow slack rose from +55.2 to
+70.9 ps. The build in ``build/9600`` gave the same layout byte for byte.

Sign-off again
--------------

Both levels were built again with the fix and signed off in the working
build, partition first, each in one whole run with ``--record`` (commit
``9d77c35`` holds their figures)::

    SIGNOFF PASS pim_bank_pair_9600: 29 passed; not applicable: antenna,
        rebuilt, levels, faults, record
    SIGNOFF PASS pim_channel_9600: 31 passed; not applicable: antenna,
        rebuilt, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Record 22
     - With the input buffers at their pins
   * - Partition setup at SS
     - +52.3 ps (``bc_wr_data[84]``)
     - +78.1 ps (lane 0's carry chain)
   * - Partition hold at FF
     - +13.3 ps
     - +13.5 ps
   * - Partition wire length
     - 256,880 um
     - 232,075 um
   * - Partition layout timer at the end of the flow
     - +55.2 ps, 2.9 ps better than sign-off
     - +70.9 ps, 7.2 ps worse
   * - Top setup at SS
     - +19.8 ps
     - +18.9 ps (``scan_in[2]`` into partition 0)
   * - Top hold at FF
     - +9.5 ps
     - +3.0 ps (``bank_rd_data[213]`` into partition 0)
   * - Top layout timer at the end of the flow
     - +15.3 ps, 4.5 ps worse than sign-off
     - +15.4 ps, 3.5 ps worse
   * - Static drop, partition and top, VDD
     - 0.41%, 2.22%
     - 0.41%, 2.22%
   * - Power, partition and top with partitions
     - 36.5, 297.7 mW
     - 36.4, 297.3 mW
   * - Flat timing, func: setup at SS, hold at FF
     - +17.6 ps, +10.9 ps
     - +11.4 ps, +4.3 ps
   * - Views against flat timing, worst group
     - -18.1 ps (partition ``rd``, SS)
     - -7.7 ps (partition ``wb``, SS)

The bank read inputs now reach the partition's column registers over short
wires, so their setup gained 70 ps and the top's hold on them fell to
+3.0 ps at FF, with the 4 ps guard band of the partition's views included
(flat timing, which has no band, reads +4.3 ps). The layout timer now
reads both levels worse than sign-off, as the plan asks.

``make checks-9600`` passed every check again (floorplan and SLVT share,
scan chains as in the chain table, four-state reset at 0.833 ns, flat timing
at SS and FF in both modes), and ``make handoff RELEASE=2.0`` and ``make
handoff-check RELEASE=2.0`` passed::

    handoff-check: PASS
    handoff-check bad inputs: PASS
    pim_bank_pair setup: difference from -7.666 ps (wb func SS) to -3.819 ps (rd func SS)
    pim_bank_pair hold: difference from -4.540 ps (wb func SS) to -3.959 ps (scan_in func TT)
    pim_channel setup: difference from -4.599 ps (bank_wb shift FF) to -0.697 ps (scan_in shift SS)
    pim_channel hold: difference from -2.995 ps (bank_wb func FF) to -0.789 ps (scan_out func FF)
    pim_bank_pair in pim_channel setup: difference from -7.324 ps (ro func TT) to -3.892 ps (bc shift TT)
    view-accuracy: PASS

The clean run
-------------

``make signoff THREADS=8`` ran from a fresh clone of ``96d231c``. Its 2.0
record checks compare with ``runs/signoff.csv``, whose 2.0 rows the runs
above renewed in ``9d77c35``, so the clone was brought forward to that
commit, which changes that file alone, before its 2.0 sign-off runs
started. It passed in 8,470 s; CI at ``9d77c35`` and the sign-off runs above
shared the machine for most of that time::

    SIGNOFF PASS pim_bank_pair: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS pim_channel: 31 passed; not applicable: frozen, antenna, rebuilt
    SIGNOFF PASS pim_bank_pair-relu: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS pim_channel-relu: 32 passed; not applicable: antenna, rebuilt
    SIGNOFF PASS pim_channel-ringlost: 32 passed; not applicable: antenna, rebuilt
    SIGNOFF PASS pim_bank_pair_9600: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS pim_channel_9600: 32 passed; not applicable: antenna, rebuilt
    check-floorplan check-scan check-xprop flat-timing eco-checks lost-checks checks-9600: pass
    make signoff: PASS, signed off

The five final DEFs of releases 1.0 to 1.2 have the SHA-256 of the released
layouts, and both 2.0 DEFs equal those of the working build. CI passed on a
fresh clone of ``9d77c35`` in 1,543 s, with this run beside it.

In the same clone, after ``make signoff``, ``signoff run --release``
passed for both 2.0 configurations::

    SIGNOFF PASS pim_bank_pair_9600: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS pim_channel_9600: 32 passed; not applicable: antenna, rebuilt

Not run: the 2.0 hand-off from a clean checkout (it ran in the working
build, on the same layouts). It ran later in the same clone: top run
record 24.
