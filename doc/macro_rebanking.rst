Macro rebanking: fakeram7_64x256 to four fakeram7_128x64
=========================================================

The operand buffer of each partition was planned on one ``fakeram7_64x256``
(64 words of 256 bits). The current memory release withdraws that macro, so
every partition now holds its buffer in four ``fakeram7_128x64`` (128 words
of 64 bits) that share one address and are read together. The read latency
stays one clock cycle, and the partition's ports, pipeline and cycle rules
are unchanged.

The build removes ``fakeram7_64x256`` from the kit's macro list by script
(``flow/kit/``), so neither synthesis nor the layout can pick it up. Nothing
else in the kit changes.

Pin mapping
-----------

.. list-table::
   :header-rows: 1

   * - Withdrawn macro
     - Replacement (macro m = 0 to 3)
     - Note
   * - ``addr_in[5:0]``
     - ``addr_in[5:0]`` of all four
     - ``addr_in[6]`` is tied low, so rows 64 to 127 are never used
   * - ``rd_out[64m+63:64m]``
     - ``rd_out[63:0]`` of macro m
     - Row bytes 8m to 8m+7
   * - ``wd_in[64m+63:64m]``
     - ``wd_in[63:0]`` of macro m
     -
   * - ``we_in``
     - ``we_in`` of the two macros of the written half
     - A half-row write (bytes 0 to 15 or 16 to 31) writes macros 0 and 1 or 2 and 3
   * - ``ce_in``
     - ``ce_in`` of every macro that reads or is written
     - A read enables all four
   * - ``clk``
     - ``clk`` of all four
     -

Figures
-------

.. list-table::
   :header-rows: 1

   * - Item
     - ``fakeram7_64x256``
     - Four ``fakeram7_128x64``
   * - Size
     - 33.25 by 46.80 um (1,556 um2)
     - 16.72 by 21.60 um each (1,445 um2 together)
   * - Read, clock to output (typical view)
     - as its view gives
     - 218 ps, 240 ps with the 10% derate for a typical-only view
   * - Setup and hold on inputs
     - as its view gives
     - 50 ps each
   * - Power in the IR analysis
     - 1.5 mW
     - 1.5 mW each while active

Both macros are generated abstracts with typical timing only, so every
figure that depends on them is an estimate.

Verification
------------

The kit ships only an empty stub of ``fakeram7_128x64``, so the bench and
the gate-level runs use our own model (``models/fakeram7_128x64.sv``), which
returns the addressed word one clock after the read. The sign-off command's
macro check found its ports equal to the macro's LEF and Liberty pins. The
same read latency is shown at the ports by the ``latency`` and ``workload``
runs of the top-level testbench: a write-back step's row reaches
``bank_wb_data`` exactly five cycles after its strobe, as *Interface
specification* gives, and the workload sustains one column per cycle. Both pass on the RTL and on the routed netlists of the
partition's and the top's whole sign-off runs (bench and gatesim checks),
and the partition's run times the macros' read and input arcs at every
corner with the 10% derate.

What changes in the layout
--------------------------

The four macros cannot all sit beside the 32 lanes, and the 256-bit row
must reach every lane in one cycle. Two macros stack against each side of
the partition at its north end, mirrored so their pins, which all lie on
one edge, face the middle. The west pair feeds lanes 0 to 15 in the west
half and the east pair lanes 16 to 31, so the operand row travels at most
about 100 um. Each macro input needs hold buffers for its 50 ps hold time,
and the floorplan leaves room for them beside the pins.
