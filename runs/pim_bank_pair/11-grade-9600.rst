Release 2.0: the partition at 0.833 ns
======================================

The 9600 grade's partition (``pim_bank_pair_9600``) was built from
synthesis with release 1.2's function, the 1.x floorplan and ``clk`` at
0.833 ns (``make GRADE=9600``, commits ``434490f`` to ``2f87af6``). We took
it to placement first, as a trial, and then to GDS and a whole sign-off run.

Synthesis and floorplan
-----------------------

Synthesis at 0.833 ns with LVT and RVT, as at 1.x, gave 3,209.4 um2 of
cells against 3,178.7 um2 at 0.938 ns, and an estimated worst slack of
-75.5 ps on the operand row's wires into the partial products, which
synthesis estimates without placement. A trial with SLVT admitted
everywhere gave 6.2% SLVT cells, 3,188.3 um2 and -68.9 ps, so SLVT would not
have brought the area back, and it would have gone into the bank read
inputs too. We kept synthesis at LVT and RVT.

The frozen core holds 8,097.3 um2, and the netlist needs 8,142.6 um2 at the
planned 52%. The floorplan step stopped there, since it refused any netlist
over 52%. It now refuses one over 54%, the floorplan check's own bound, and
the 2.0 partition starts at 52.3% of the core less the macros.

Placement
---------

Placed timing at SS, with scan flops, clock gates, OCV and uncertainty, and
ideal clocks:

.. list-table::
   :header-rows: 1

   * - Run
     - After legalization
     - Placed, after repair
     - Hold
   * - 1.2's RTL at 0.833 ns, no spares
     - -45.3 ps
     - +21.3 ps
     - +17.6 ps
   * - With the early ReLU mask and 37 spare groups
     - -76.6 ps
     - +25.2 ps
     - +17.6 ps

Both are far inside the 5% of the period (-42 ps) that a routing run
needs. The worst placed path is an accumulator's carry chain (lane 2,
``accumulator[6]`` to ``accumulator[21]``, eleven full adders, 751 ps). The
holding row that the plan feared most reads no worse than the carry chain
once the mask takes the sum's sign, so no SLVT cell was needed and none is
used (share 0%).

Routing and sign-off
--------------------

The first routed run, before the spare groups, read +40.6 ps in the
layout tool's timer. Its sign-off run read +54.6 ps of setup at SS, hold
+36.4 ps at SS, +22.8 ps at TT and +13.6 ps at FF. So the tool's timer read
14 ps worse than sign-off's, on the operand row's long wires, and was not
optimistic. That run was stopped after the timing checks, because the
layout was to change.

The layout with the mask and the spares read +55.2 ps of setup and +14.1 ps
of hold in the tool's timer, and ``build/9600b`` and ``build/9600`` built
it byte for byte the same. Its whole sign-off run is top run record 22.
