Routing, port buffers and ECO
=============================

The first routing of the top on the new tree met timing on the global routes
(+67.8 ps), but the repair on those routes then broke the broadcast legs::

    [INFO RSZ-9972] Found 4221 net(s) into or over blocks that need sharper edges.
    [INFO RSZ-0038] Inserted 6321 buffers in 5901 nets.
        0 |  ... | -274.888 |   -55573.2 |    712 | gen_pair\[0\].u_pair/bc_shift[3]

The router's repair buffers every net that runs over a partition against
crosstalk, which none of our limits asks for, and the buffers on the strip's
long nets cost the far legs 300 ps. Its own setup repair then won the legs
back and was taken back as a whole, because it cost hold. The tool layer now
turns those cures off, and the same repair inserts 7 buffers.

The routed layout then met setup (+55.0 ps) and missed hold by 5.2 ps at the
fast corner, and a sign-off trial of slack, electrical and clocks failed on
the ports::

    fail slew/func/SS: 48 pins over; worst gen_pair[0].u_pair/wb_data[114]
        0.339 ns (at most 0.32)
    fail port_buffers: 4107 ports meet logic with no buffer or pad between:
        bank_rd_data[0], bank_rd_data[1000], ...

The bank ports were plain wires into the partitions, because the top had rows
only in the spine and the strip. A partition's write-back output then drove
the port's 4 fF load itself, which six of its output pins can't do within
the 320 ps limit of its view, and the hold misses were on those outputs
(``bank_wb_data[1353]``, -6.4 ps), whose only remedy was the partition's
clock. The floorplan now keeps rows in the 5 um band under the partitions,
and placement puts a buffer at every port that reaches a partition or any
logic but one buffer, on the row nearest the port: 4,096 in the band and 338
elsewhere. The nets on both sides of a bank port's buffer are kept from
repairs.

On extracted wires the partitions came out 6 to 12 ps later than the clock
stage had balanced them on estimated wires, and the bank read hold at the fast
corner fell to -0.3 ps in the next sign-off trial. The ECO stage now picks
each partition's delay buffer again on the extracted wires, by the worst of
its bank ports' setup and hold slacks, among seven single cells, pairs of
cells, or no buffer. All eight partitions are best without one::

    eco: gen_pair\[1\].u_pair bank port slack 9.9 ps, 18.5 ps without its delay buffer
    eco: gen_pair\[5\].u_pair bank port slack 21.0 ps, 29.8 ps without its delay buffer

.. list-table::
   :header-rows: 1

   * - Layout
     - Setup (SS)
     - Hold (worst corner)
     - Partitions against the top's registers (SS / FF)
     - Router markers
     - Cells less taps and fill
   * - First route, stock repair
     - -301.8 ps (global routes)
     - -10.6 ps
     - not measured
     - not routed
     - 2,129 um2
   * - Routed, no port buffers
     - +55.0 ps
     - -5.2 ps
     - -10.2 to +3.8 / -20.8 to 0.0 ps
     - 0
     - 1,861 um2
   * - ECO, no port buffers
     - +35.4 ps
     - +4.9 ps
     - -1.7 to +23.6 / -9.4 to -0.7 ps
     - 0
     - 1,864 um2
   * - Routed, port buffers
     - +34.5 ps
     - +9.0 ps
     - +6.0 to +9.7 / -0.6 to +10.7 ps
     - 0
     - 2,131 um2
   * - ECO, port buffers, buffers chosen again
     - +47.2 ps
     - +11.4 ps
     - -9.9 to -2.1 / -8.1 to +6.6 ps
     - 0
     - 2,133 um2

The detailed router finishes in 34 seconds with no marker, and the kit's
technology LEF has no antenna rules, so the antenna check stands in for a
repair and finds nothing. The figures in the table are the flow's own, on its
extraction with the partitions' views. Sign-off's figures follow in the
record of the sign-off run.
