First route: the lowest pins of the upper macros
================================================

The first route of the partition stopped twice. The detailed router left two
markers that it could not clear, one in each macro stack::

    violation type: Metal Spacing
        srcs: net:_03817_ inst:u_operand_buffer.gen_macro\[0\].u_ram.u_macro
        bbox = (17.7760, 86.1120) - (17.8000, 86.1600) on Layer M4
    [WARNING DRT-9934] 2 pins can be entered only through a routing blockage or
    too near one (first: u_operand_buffer.gen_macro\[1\].u_ram.u_macro/rd_out[0]).

The macros of a stack abutted. The lowest pin of the upper macro
(``rd_out[0]``) lies 48 nm above its bottom edge, which is also the top of the
lower macro's M4 blockage, so no wire could reach it at legal spacing. The
floorplan now leaves a gap of ten M4 tracks (0.48 um) between the two macros
of each stack, which keeps both on the M4 track grid.

The filler step then failed, because the rows hold LVT cells and only RVT
fillers were listed (``DPL-0050 No fillers found for LVTN``). The filler list
now has the plain and half-site fillers of all three flavors.

.. list-table::
   :header-rows: 1

   * - Route
     - Setup (SS, extracted)
     - Hold (worst corner)
     - Router markers
     - Cells less taps and fill
   * - Abutted macro stacks
     - not reached
     - not reached
     - 2
     - 3,957 um2
   * - Stacks 0.48 um apart
     - +46.6 ps
     - +14.2 ps
     - 0
     - 3,957 um2

Global routing ends with no gcell edge short of tracks. With a quarter of
each layer held back for detailed routing, 219 edges exceed that adjusted
capacity after the first route and 1,116 after the repair, all in the column
between the macro stacks at 60 to 80 um, where the operand rows from the
macros cross the readout and the upper parts of the lanes. The detailed router
closes them in seven seconds. Setup on global-route parasitics reads -84.6 ps
before repair and +28.4 ps after it, and the extracted routes read better
again (+46.6 ps). The kit has no antenna rules, so the antenna step is a check
that finds nothing.
