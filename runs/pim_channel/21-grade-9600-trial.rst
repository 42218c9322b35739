Release 2.0: the top at 0.833 ns, trial and layout
===================================================

The 9600 grade's top (``pim_channel_9600``) was synthesized from release
1.2's function at 0.833 ns and placed in the 1.2 outline with the 1.x
floorplan, scripts and settings, the grade's constraints and the 2.0
partition's layout views (``make GRADE=9600``, commits ``434490f`` to
``2f87af6``). Synthesis estimated -7.8 ps, on the command port's
``scan_in`` budget.

Placement and the clock tree
----------------------------

Worst setup and hold in the layout tool's timer at SS, with OCV and
uncertainty; placement with ideal clocks:

.. list-table::
   :header-rows: 1

   * - Stage
     - First trial: no spares, 1.6 um M8 and M9
     - With 19 spare groups and 2.0 um straps
   * - Placed
     - +70.2 ps, +8.3 ps
     - +24.8 ps, +8.6 ps
   * - Clock tree
     - +25.4 ps, +10.2 ps
     - +8.6 ps, +10.2 ps
   * - Global route, before repair
     - -90.9 ps, -0.5 ps
     - -164.3 ps, +0.8 ps
   * - Routed, after the ECO stage
     - +25.7 ps, +11.2 ps
     - +7.6 ps, +12.2 ps

Placement is far inside the 5% of the period (-42 ps) that a routing run
needs. The worst placed path in both is a broadcast leg of the strip, from
``u_broadcast_west.bc_wr_data`` to partition 0, against the partition's
500 ps input budget (0.6 of the period). The spare groups stand among the
register file, sequencer, instruction buffer, aligner and readout, in the
spine, where they take sites that the spine's own logic and its repair
buffers used in the first trial; the legs then start farther out and the
placed slack falls by 45 ps. After routing, repair brings every class back
above zero. The routed worst path is ``scan_in[6]`` into partition 4's
chain input in ``func``, against the command port's 470 ps budget, which
the plan expected to miss by 7.8 ps.

The partitions' clock pins stand 13.6 to 23.9 ps ahead of the top's
registers after the tree, and each gets the delay buffer that brings it
within 2.1 ps.

Power grid
----------

The macros draw 1.7 mW each at 0.833 ns, an eighth more than at 1.x, which
would take the top's static drop from 2.33% to about 2.62%, over its 2.5%
share. The M8 and M9 straps went from 1.6 um to 2.0 um at the same pitch
and offset, the most that the layers allow (PDN-0107 refused 2.4 um), so
every strap stays under the same bumps and the feed points are those of 1.2.
The drop that sign-off reads is in top run record 22.

``build/9600b`` and ``build/9600`` built the top with spares byte for
byte the same.
