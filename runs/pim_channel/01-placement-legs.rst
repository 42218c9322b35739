Placement: broadcast legs and the north strip
=============================================

This run answers the design review's question on the north strip: whether the
broadcast legs from the spine's north end reach partitions 0 and 7 within the
0.6-period share that the partition's constraints leave to the top, and
whether the strip carries its wires without overflow.

The first placement ran on the partition's placement-based views. Timing was
met at the slow corner on the estimated wires of the global routes, and the
far legs were the worst ends of the whole top::

    partition   bc_arrival_ps  bc_slack_ps sel_slack_ps  ro_slack_ps
    0                   379.9         87.6         82.9        139.8
    7                   381.6         85.2         94.7        129.1

The strip carried at most 470 nets across a partition's middle, as the plan
estimated, against 622, 500 and 376 tracks on M2, M4 and M6. The trial global
route converged to no overflow::

    gen_pair\[1\].u_pair      132.4      186      174      110      470
    tracks                        -      622      500      376
    [INFO GRT-9011] Tightest area (93.5, 115.1) (95.8, 117.4) um: 116% of what
    detailed routing can fill; 2.2% of the die is above 100%.

The same placement on the partition's routed views then missed by 17 ps, on
the far legs alone::

    gen_pair[7].u_pair/bc_wr_data[58] (pim_bank_pair)  329.69  346.82  -17.14 (VIOLATED)
    gen_pair[0].u_pair/bc_wr_data[38] (pim_bank_pair)  335.94  350.33  -14.39 (VIOLATED)

The leg was not slower. The budget itself had shrunk, because the maximum
delay on the partition pins counted clock latency on both sides. The
partition's view places its pin one internal insertion delay (181 ps at the
slow corner) ahead of its registers, so the check gave the leg 563 ps less
181 ps less the pin's setup, about 330 ps, where the plan gives it 563 ps.
The routed views carry a built tree, so the gap grew from the placement-based
views to these. The budget now counts from the launching register's clock pin
(``-ignore_clock_latency``), which leaves the clock tree out, and every stage
from placement to the ECO applies it, so the legs keep their share after the
tree is built.

.. list-table::
   :header-rows: 1

   * - Placement
     - Partition views
     - Setup (SS)
     - Longest leg, partitions 0 and 7
     - Budget slack of the far legs
     - Most nets across the strip
   * - First placement
     - placement-based
     - +82.9 ps
     - 381.6 ps
     - +85.2 ps
     - 470
   * - Same budget
     - routed
     - -17.1 ps
     - 350.3 ps
     - -17.1 ps
     - 452
   * - Budget from the launching clock pin
     - routed
     - met
     - 447.4 ps
     - +107.5 ps
     - not read
   * - With port buffers (final flow)
     - routed
     - +82.8 ps
     - 422.4 ps
     - +108.4 ps
     - 453

The fallback of a register halfway along each bus is not needed: at 447 ps
the longest leg uses 79% of its share after placement. At its widest point the
strip's nets take about a third of the tracks on each of M2, M4 and M6, and
the tightest global route cells (118% of what detailed routing can fill, 3.2%
of the die above 100%) lie at the strip's south edge, where the wires drop to
the partitions' pins. All figures here rest on estimated wires.
