Placement: lane guides held the repair buffers out
===================================================

The placement as first scripted met setup at the slow corner after repair, with
+26.7 ps on the estimated wires. Its trial global route converged to no
overflow, but reported a fifth of the die above what detailed routing can fill::

    worst slack max 26.7
    [INFO GRT-9011] Tightest area (54.7, 58.1) (57.0, 60.4) um: 120% of what
    detailed routing can fill; 20.0% of the die is above 100%.

The clock tree on that placement showed the cause. Its buffers under the lane
clock gates stood in the north band, 60 um from the gates that drove them,
and the gate outputs had 197 ps of slew. The lane and operand guides are
regions, and the legalizer keeps every cell that belongs to no region out of
all of them. Repair buffers and clock buffers join no region, so all 1,250 of
the placement's repair buffers had also gone to the north band and the gap
below the macros.

The guides have done their work once the timing-driven global placement has
placed the lanes over their pins, so ``place.tcl`` now removes them before
the first repair. The lane cells stay where global placement put them, and the
new buffers land next to their nets.

.. list-table::
   :header-rows: 1

   * - Placement
     - Setup slack (SS)
     - Cells less taps
     - Trial route above 100%
   * - Guides kept through repair
     - +26.7 ps
     - 3,711 um2
     - 20.0% of the die
   * - Guides removed before repair
     - +27.7 ps
     - 3,673 um2
     - 11.0% of the die

The clock tree on the new placement has 17.8 ps of skew (it had 169 ps) and
38 ps of slew at the registers. Hold is not repaired at this stage, and the
figures rest on estimated wires.
