Sign-off trial: scan enable slew and bare ports
===============================================

The first sign-off trial (slack and electrical alone) passed setup and hold
with +51.7 ps and +13.7 ps, and failed two electrical items::

    fail slew/func/SS: 68 pins over; worst gen_lane[24].u_lane.partial_high[10]$_DFF_P_/SE
         0.3318 ns (at most 0.32)
    fail port_buffers: 4 ports meet logic with no buffer or pad between:
         bc_op_valid, bc_wr_valid, sel_ro, sel_wr

``scan_en`` is held at 0 in the functional mode, and repair leaves a net under
a case alone. Placement repairs the enable's tree with the case lifted, but the
route stage did not, and the routed wires pushed the far branch in lane 24 over
the library's 320 ps. The route and ECO stages now lift the case for
``repair_design`` too, and keep 10% of each slew limit in hand.

Four broadcast and select inputs fed logic directly. Placement now puts a
buffer on every input with ``buffer_ports -inputs`` before the timing-driven
placement.

.. list-table::
   :header-rows: 1

   * - Layout
     - Setup (SS)
     - Hold
     - Slew misses
     - Bare ports
     - Cells less taps and fill
   * - Before
     - +51.7 ps
     - +13.7 ps
     - 68
     - 4
     - 3,958 um2
   * - Input buffers, enable repaired
     - +43.2 ps
     - +14.4 ps
     - 0
     - 0
     - 4,015 um2

Slack figures are sign-off's, on its own extraction. Setup lost 8.5 ps with
the new placement. The worst path is now inside a lane, from the operand and
column registers to the first multiplier stage (``partial_low``), a path that
the input buffers do not touch.
