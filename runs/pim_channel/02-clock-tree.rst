Clock tree: the strip trunk and the partitions' insertion delay
===============================================================

The top's tree must reach the eight partition clock pins along the 380 um
north strip and the top's own 2,092 registers in the spine and the strip, so
that the partitions' internal registers and the top's registers see the
clock edge together. The bank ports are plain wires into the partitions, and
their budgets count from the mean arrival at the top's registers, so any gap
between the two goes straight onto the bank read and write-back paths.

The first tree was built with RVT buffers and no bound on skew or slew. It
reached the partitions' pins with 929 ps edges and took 18 levels::

    [INFO CTS-0901]  Latency 654.4 - 810.3 ps, skew 155.9 ps, largest slew at
    a register 909.8 ps, wire 4165 um
    [INFO RSZ-0046] Found 2887 endpoints with hold violations.
        0 |       0 |       0 |  ... | -185.567 | -303924.047 | bank_wb_data[1489]

The write-back outputs missed hold by 185 ps, because the partitions' own
registers were clocked far earlier than the top's, and hold repair stopped at
its buffer limit.

The tree builder takes each partition's internal delay from the
``max_clock_tree_path`` and ``min_clock_tree_path`` arcs of its view. With LVT
buffers, a bound of 30 ps on skew and a clock-path transition aim of 50 ps in
the clock stage's own session, it balances the partitions against the top's
registers by itself, to within 25 ps, with sharp edges at the partition pins.
The partitions still came out 10 to 15 ps early at the slow corner, which the
bank read ports pay for in full. ``clock.tcl`` therefore puts one delay buffer
before each early partition pin and keeps, of three LVT buffers, the one
that brings the partition nearest the top's mean at the slow corner. Our own
report computes the partitions' register arrival as the pin arrival plus the
view's internal delay at the pin's slew, midway between its earliest and
latest register.

.. list-table::
   :header-rows: 1

   * - Tree (estimated wires)
     - Top registers, mean (SS / TT / FF)
     - Partitions' registers against it
     - Slew at partition pins (SS)
     - Worst clock slew (SS / TT)
     - Hold before repair
   * - First tree
     - 654 to 810 ps (SS)
     - not balanced
     - 929 ps
     - 910 ps
     - -185.6 ps
   * - Bounded tree
     - 426.0 / 320.4 / 260.7 ps
     - -14.7 to -9.5 ps (SS), -11.6 to +0.2 ps (FF)
     - 9 to 23 ps
     - 44.1 / 40.2 ps
     - not repaired
   * - With delay buffers
     - 425.8 / 320.2 / 260.5 ps
     - +0.5 to +3.5 ps (SS), -5.4 to +5.2 ps (FF)
     - 12 to 22 ps
     - 44.1 / 40.2 ps
     - -49.2 ps, +10.3 ps after repair

The port registers (554 of them, on the command port, the global data bus and
the ring) lie within -2.0 to +5.2 ps of the mean at every corner, against the
rule of 30 ps or 5% of the period. Hold repair at the slow and fast corners
together added 1,198 buffers, from a worst end of -49.2 ps at the command
port's registers, whose inputs have a minimum delay of zero, and left
+10.3 ps of hold and +46.6 ps of setup on estimated wires.

On extracted wires the partitions came out 6 to 12 ps later than the
estimates said, which moved the bank read hold at the fast corner close to
zero. The ECO stage therefore picks each partition's delay buffer again on
the extracted wires, or removes it (see *Routing, port buffers and ECO*).
