Flat timing traced
==================

``make signoff`` at commit ``f5302ac`` failed on flat timing alone: -0.9 ps
of setup at SS in func, on partition 3, lane 19, from ``product[0]`` to
``accumulator[31]``. The same path read +40.3 ps in the partition alone in
the same timer (the router's, with its default joint-input model), so the
flat context cost 41 ps. We traced it with ``make flat-trace``, which times
one partition path in every copy of the flat design and in the partition
alone, cell by cell, from the sign-off runs' netlists and parasitics.

Where the 41 ps went
--------------------

Every copy has the same netlist and the same parasitics, yet the path reads
differently in each::

    copy gen_pair[0].u_pair: slack 9.511 ps
    copy gen_pair[1].u_pair: slack 29.973 ps
    copy gen_pair[2].u_pair: slack 19.589 ps
    copy gen_pair[3].u_pair: slack -0.870 ps
    copy gen_pair[4].u_pair: slack 9.511 ps
    copy gen_pair[5].u_pair: slack 29.973 ps
    copy gen_pair[6].u_pair: slack 29.973 ps
    copy gen_pair[7].u_pair: slack 40.292 ps
    partition alone:         slack 40.291 ps

The steps are whole multiples of about 10 ps. The clock contributes
nothing: at partition 3 the launch latency is 462.6 ps and the capture
408.7 ps with 39.4 ps of common-path credit, against 222.7, 198.1 and
10.0 ps alone, so launch less capture less credit is 14.56 ps in both
contexts. The slew at the partition's clock pin is 22.7 ps in flat and
17.0 ps alone. It makes the first tree buffer 5.7 ps slower, on the common
path, where the credit returns it. Every data cell has the same input slew,
load and delay in both contexts but for four full adders of the
accumulator's carry chain above bit 16, where the carry (``A``) and the
sign extension of the product (``CI``) meet:

.. list-table::
   :header-rows: 1

   * - Cell
     - Alone
     - Flat, partition 3
     - Timer's joint-input term
   * - ``_35189_`` FAx1, A to CON
     - 46.2 ps
     - 56.6 ps
     - A 11.0, CI 10.6 ps
   * - ``_35191_`` FAx1
     - 37.9 ps
     - 47.7 ps
     - A 9.3, CI 9.0 ps
   * - ``_35194_`` FAx1
     - 46.8 ps
     - 57.5 ps
     - A 11.0, CI 10.6 ps
   * - ``_35196_`` FAx1
     - 36.2 ps
     - 46.2 ps
     - A 9.6, CI 9.3 ps

Their sum is 40.9 ps. A fifth adder (``_35205_``, 9.2 ps) takes the same
term in both contexts. With the timer's joint-input model switched off as a
probe, the path reads +50.6 ps in every copy and alone, and the sign-off
timer, which has no such model, reads +43.1 ps over the whole flat design.
So the loss is the joint-input term, applied to a different set of adders in
each copy. The set follows the instance names: with the eight copies renamed
(``gen_pair_3_u_pair`` for ``gen_pair[3].u_pair`` and so on, in the netlist
and the top's parasitics), the same slacks fell on other copies, and the
-0.870 ps path moved to ``gen_pair_1_u_pair``. We found no physical cause
for the difference between identical copies and take it as a behaviour of
the timer. We kept its default model, as the check is written.

Cells with tied inputs
----------------------

The timer's model treats gate inputs that carry one signal as switching
together, so we counted the partition's cells with two or more inputs on
one net. Synthesis makes them: 4,800 in the synthesized netlist, 4,728 after
placement repair and 4,673 of 28,605 cells routed, so repair and the ECO
only remove them. Most are AO32x1 with A2 and A3 on one net (3,108),
OA331x1 with A1 and B1 (294) and OA332x1 (252). Three lie on the failing
path (``_35114_`` AO331x2, ``_35181_`` OA331x1, ``_35220_`` AO331x1), and
none in the partition's clock tree, which holds only buffers and clock
gates. On the path they cost 0.4 ps (``_35220_``, in both contexts). As a
probe we disconnected the second pin of every such cell in a copy of the
netlist: the copies still read from 20.3 to 50.4 ps on the same path. They
are not the cause, so we did not change synthesis for them.

Hold
----

Flat hold at FF was +5.4 ps against +14.4 ps for the partition alone. The
flat worst is not inside a partition. It is a top input, ``cmd_mrw_addr[6]``
to ``u_command_port.mrw_addr[6]``, whose budget counts from the register
nearest the mean clock arrival. In flat timing that mean runs over every
register, those of the eight partitions included, so the reference moves
later than in the top's own run, where the partitions are views. Inside
the partitions the flat worst was +10.9 ps, on the bank read inputs
(``bank_rd_data[1262]`` into ``column_byte[6]`` of lane 29, partition 4),
a path across the edge that the partition alone times against its 410 ps
budget, and the partition's own worst (+14.4 ps) is a scan input inside a
lane.

The fix
-------

With the cause found we bought the margin that the worst set of adders
needs. The partition's repair now keeps 60 ps of setup after the tree, 50 ps
on the global routes and 45 ps in the ECO, for 0.6% more cell area
(4,015 to 4,038 um2). The partition then reads +81.6 ps in its own flow and
+90.4 ps in sign-off. Flat timing on both levels' rebuilt layouts, with the
netlists and parasitics of their sign-off runs (layouts of commit
``ad24bbc``), passes:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup before
     - Setup after
     - Hold before
     - Hold after
     - Across the edge after (setup, hold)
   * - func, SS
     - -0.9 ps
     - +61.8 ps
     - +31.9 ps
     - +31.5 ps
     - +111.8 ps, +43.5 ps
   * - func, FF
     - +253.3 ps
     - +276.1 ps
     - +5.4 ps
     - +5.7 ps
     - +280.8 ps, +7.4 ps
   * - shift, SS
     - +152.9 ps
     - +151.3 ps
     - +31.9 ps
     - +31.5 ps
     - +4.55 ns, +43.5 ps
   * - shift, FF
     - +555.6 ps
     - +556.8 ps
     - +5.4 ps
     - +5.7 ps
     - +4.75 ns, +7.4 ps

The worst setup path is again an accumulator, lane 28 of partition 5, with
the same kind of spread on the flow's own extraction: 57.6 ps in partition
5, 102.4 ps in partition 4 and 89.3 ps alone. The flat hold worst is again
a top input (``gdb_wr_row[0]``), and across the edge it is a bank read
input at +7.4 ps.

The view against flat timing
----------------------------

The top is signed off with each partition as its Liberty view, so we timed
the same top both ways and took the worst path through each port group of
the partitions (``make view-compare``, func mode, same layouts):

.. list-table::
   :header-rows: 1

   * - Port group
     - Setup at SS, flat / view
     - Hold at FF, flat / view
   * - ``rd_data``
     - +123.4 / +97.7 ps
     - +7.4 / +21.0 ps
   * - ``wb_data``
     - +115.8 / +121.6 ps
     - +30.9 / +20.4 ps
   * - ``bc_``
     - +214.6 / +214.2 ps
     - +76.9 / +78.6 ps
   * - ``sel_``
     - +241.9 / +239.2 ps
     - +91.6 / +93.2 ps
   * - ``rst_n``
     - +249.8 / +248.8 ps
     - +127.8 / +129.1 ps
   * - ``ro_data``
     - +156.5 / +150.1 ps
     - +44.2 / +43.8 ps
   * - ``scan_in``
     - +111.8 / +98.0 ps
     - +25.5 / +39.0 ps
   * - ``scan_out``
     - +129.1 / +109.9 ps
     - +44.2 / +45.4 ps

The view agrees with flat timing within 3 ps on the broadcast, select,
reset and readout groups. On the inputs that end at registers right behind
the pins (``rd_data``, ``scan_in``) it reads setup 14 to 26 ps worse and
hold 13.6 ps better than flat timing, and on ``wb_data`` hold 10.5 ps worse.
The hold figure of the top's own sign-off on the bank read inputs is
therefore 13.6 ps optimistic, and flat timing, which passes at +7.4 ps, is
the one that holds.

Not done: the trace ran on the func mode at SS only, and the hold figures
above come from the flat reports, not from a traced path.
