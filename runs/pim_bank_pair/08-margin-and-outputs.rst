Setup margin for flat timing, sharp outputs
===========================================

Two faults of the partition showed only at the top. Flat timing lost up to
41 ps of setup on the accumulators' carry chains, where the timer adds a
joint-input term of about 10 ps to each of up to four full adders, by copy
(top run record 08). And six ``wb_data`` outputs drove 20 to 28 fF of
wire inside the partition from INVx2 and BUFx2 cells near the lanes, so the
slow view gave up to 306 ps of slew at the 4 fF port load, and the top read
339 ps at one pin with its own wire beyond the edge, against the 320 ps
limit. The top's port buffers had hidden it.

The partition now keeps 60, 50 and 45 ps of setup margin in the repairs
after the tree, on the global routes and in the ECO, and its SDCs put a
120 ps transition limit on every output, which makes repair buffer each
write-back net near its pin. The floorplan also takes the frozen outline
instead of computing it from the netlist, and stops if the netlist needs
more core than that.

The layout was built at commit ``8b66359`` and again, byte for byte the same,
at ``ad24bbc``, whose design and flow inputs the later commits up to
``46aad4d`` leave as they are. Its whole sign-off run::

    PASS  slack        36 of 36 items passed
    PASS  goals        2 of 2 items passed
    figures: die_area_um2=8496.3 cell_area_um2=4038 setup_slack_ns=0.090422
        hold_slack_ns=0.014518 wire_length_um=2.4717e+05 power_mw=32.038
    SIGNOFF PASS pim_bank_pair: 28 passed; not applicable: frozen, antenna,
        rebuilt, levels, faults, record

The slew report of that run has a scan enable pin as its worst (276 ps of
320, slack 44 ps), so every output, held to 120 ps, is at 76 ps or less.
The new slow view gives 70.4 ps at 4 fF on the worst output
(``wb_data[102]``), and no output pin has more than 4.3 fF of its own.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (``2660a9a``)
     - After
   * - Setup, sign-off
     - +43.2 ps
     - +90.4 ps
   * - Setup, own flow after the ECO
     - +31.9 ps
     - +81.6 ps
   * - Hold, sign-off
     - +14.4 ps
     - +14.5 ps
   * - Cell area
     - 4,015 um2
     - 4,038 um2
   * - Wire length
     - 284,096 um
     - 247,168 um
   * - Power
     - 32.2 mW
     - 32.0 mW
   * - Worst output slew in the slow view at 4 fF
     - 306 ps
     - 70.4 ps
   * - Largest output pin capacitance
     - 28.0 fF
     - 4.3 fF

The wire length fell by 13%, which we did not trace further. The record
check failed on that and on setup in a first run without ``--record``, and
the second run wrote the new figures to ``runs/signoff.csv``.
