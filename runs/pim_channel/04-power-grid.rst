Power grid: static drop of the top's mesh
==========================================

The top's share of the static drop limit is 2.5% (the specification's 3%
less the partition's 0.5%). The mesh and its feed points are those of
``pdn.tcl``: M7 straps of 0.544 um at 5.4 um, M8 and M9 straps of 1.6 um at
10.8 um, and 84 feed points a net on the M9 straps under the bumps, one bump
of each supply every 40 um. The feed points now stand in the sign-off
configuration, copied from the grid step's output by
``flow/pim_channel/power_sources.py``, and ``make power-sources-pim_channel``
fails where the two differ (tried on a copy with one point moved by 1 nm).

The trial analysis of the first routed top read 3.8% on VDD and 4.3% on VSS,
with each partition taken as 31 mW (the plan's estimate) and the top's cells
at their estimated power, at the slow corner's 0.63 V::

    Worstcase IR drop: 2.39e-02 V
    Percentage drop  : 3.80 %
    clkbuf_leaf_1_clk,VDD,M1,132.8940,117.4500,0.606066
    clkbuf_leaf_7_clk,VDD,M1,721.3860,117.4500,0.606104

Its worst nodes were the eight leaf buffers of the first clock tree, one above
each partition's clock pin on the strip's bottom row, with the cells around
them. That tree drove the partition pins with 929 ps edges. The same analysis
on the same grid then read 1.15% on that trial's clock-stage database, so the
drop came from the routed tree's leaf cells and not from the mesh. The first
routed database was replaced by later runs, so the leaf buffers' own current
was not read.

The new tree drives each partition pin from an LVT leaf buffer of its own
(``BUFx6f`` or ``BUFx8``, about 3 um from the pin), with edges of 12 to 14 ps
at the slow corner, and the fix is therefore in the tree and its placement.
The mesh stays as it was, but for the cut pitch of the rails' via stacks (see
*Whole sign-off of the top*). On the final layout the same analysis
reads:

.. list-table::
   :header-rows: 1

   * - Layout and corner
     - VDD drop
     - VSS drop
     - Worst standard cells
   * - First routed top, 0.63 V (trial)
     - 3.80%
     - 4.26%
     - leaf clock buffers on the strip's bottom row
   * - Final top, 0.63 V
     - 1.15%
     - 1.27%
     - port buffers in the band under the partitions (0.98%)
   * - Final top, typical corner, 0.7 V
     - 0.93%
     - 1.14%
     - port buffers in the band under the partitions

The worst nodes of the final top are the partitions themselves, which the
analysis feeds at one point each, and then the port buffers of the south band,
the farthest rows from the feed points. The strip's bottom row reads 0.73% at
0.63 V. These figures rest on the plan's
31 mW a partition and the analysis tool's own layer resistances.

Sign-off measures the drop with the kit's resistances, the workload's power
and the partition's own figure of 32.18 mW, and reads 2.33% on VDD and 2.19%
on VSS, again at the partitions' nodes. That passes the top's share of 2.5%
with 0.17 points to spare, so a partition that draws much more than its
present figure would need wider M8 and M9 straps or more bumps.
