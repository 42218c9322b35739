First synthesis of the partition
================================

The first synthesis of ``pim_bank_pair`` at ``LANES`` = 32 gave 22,627 cells
against the plan's estimate of about 26,000. The lanes are the bulk of it, as
planned. Because 32 lanes fit the planned size with room to spare, we keep 32
and do not fall back to 16, which would have missed both the four-cycle
latency and the throughput target.

.. list-table::
   :header-rows: 1

   * - Item
     - Plan
     - Synthesis
   * - Cells at 32 lanes
     - about 26,000
     - 22,627
   * - ``LANES``
     - 32 (16 accepted)
     - 32 kept

The outline follows this count. The floorplan sizes the core from the
netlist's cell area, each flop counted as its scan twin, at 52% utilization.

After the readout slices were interleaved in the RTL, synthesis gives 22,571
instances (22,567 standard cells and four macros), which changes the outline by
one row.
