Views mended, release 1.0.1
===========================

Record 10 measured the release 1.0 views against flat timing. This record
traces where they part, mends the view generation at that cause, covers what
is left with a guard band a level, and gives the table again.

Where view and flat timing part
-------------------------------

``make view-trace`` times one boundary path in each context from a hand-off
set, as timed and again with every derate at 1, and prints the path with its
clock paths (``tools/view_trace.tcl``). Figures in ps, from the 1.0 set
(``aae738a``) and the mended set; "flat" is the level's netlist with its
sign-off extraction.

**Partition, bank read input, FF hold** (``rd_data[216]``, func):

.. list-table::
   :header-rows: 1

   * - Field
     - Flat
     - 1.0 view
     - Difference
   * - Slack
     - +17.96
     - +20.18
     - +2.21 (view better)
   * - Clock arrival that the check assumes: capture latency from the
       ``clk`` pin, plus library hold, less the data delay behind the pin
     - 90.80 (132.33 latency, -2.18 hold, 39.35 data)
     - 90.82 (the hold arc at 9.97 ps clock slew, 17.2 ps data slew)
     - 0.02
   * - OCV derates on the capture clock and the data
     - 8.76 of slack (26.72 at derates of 1)
     - in the arc: the writer takes the session's derates into its checks
     - none
   * - Common-path credit
     - 0 (an input has no common clock path)
     - 0
     - none
   * - Port driver (``BUFx4``) and load
     - 4.89 into the net's RC (9.11 fF), then 5.34 of wire to the input
       buffer
     - 7.26 into one lumped pin capacitance of 9.30 fF; the wire is inside
       the arc, timed from an ideal ramp
     - +2.37
   * - Slew at the clock pin
     - 9.89
     - 9.97
     - under 0.1

The difference is the port driver against a lumped pin. The mended view
(written from the sign-off extraction) reads this path +20.40, so the
driver's +2.4 ps is left, and at SS it is the group's worst: ``rd_data[105]``
reads +40.78 flat, +45.22 in the 1.0 view and +43.67 in the mended one; of
the 4.4 ps, 1.55 came from the extraction that the 1.0 view was written from
and 2.89 is the driver.

**Partition, write-back output, SS setup** (``wb_data[113]``, func):

.. list-table::
   :header-rows: 1

   * - Field
     - Flat
     - 1.0 view
     - Mended view
   * - Slack
     - +184.18
     - +174.88 (-9.30)
     - +183.79 (-0.39)
   * - Clock arrival that the arc assumes: from the ``clk`` pin through the
       tree (211 ps), the register and the output path, nominal
     - 516.2
     - 524.9
     - 516.4
   * - OCV derates: the user derates the whole arc by 5%, as flat timing
       derates every cell and net on the launch path
     - 26.06 of slack
     - 26.50
     - 26.08
   * - Common-path credit
     - 0 (launch only)
     - 0
     - 0
   * - Clock driver into the ``clk`` pin
     - 5.24
     - 5.40
     - 5.40
   * - Slew at the clock pin
     - 19.35
     - 19.78
     - 19.78

The 1.0 view's arc is 8.7 ps longer than the same path flat, before the
user's derate, and 9.1 ps after it. The cause is in none of the listed
fields: the 1.0 views were written from the router's own extraction
(``eco.spef``), while flat timing, the sign-off command and the hand-off read
the sign-off extraction, and the two part on this path's long wires. Written
from the sign-off extraction the arc agrees within 0.2 ps. Under the same
budgets the 1.0 view read ``wb_data`` setup 9.3 ps *worse*, not 5.8 ps
better: record 08's +5.8 ps came from its budgets, which moved with the
registers that the session could see (record 10).

**Top, bank read input, FF hold** (``bank_rd_data[2013]``, partition 7,
func):

.. list-table::
   :header-rows: 1

   * - Field
     - Flat
     - Partitions as 1.0 views
     - 1.0 view of the top
     - Mended view of the top
   * - Slack
     - +19.00
     - +20.95
     - +31.53
     - +18.49
   * - Hold check against the ``clk`` port: the top's clock to the
       partition's pin (152.14 late), the partition's hold arc (87.40) and
       the data to the pin (14.71 early)
     - \-
     - 224.83
     - 213.63 (the arc)
     - 226.52 (the arc)
   * - OCV derates
     - 16.82 of slack
     - 8.30
     - in the arc (0.32 of slack)
     - in the arc (0.32 of slack)
   * - Common-path credit
     - 0
     - 0
     - 0
     - 0
   * - Port driver and load
     - 0.52 into 0.63 fF
     - 0.52
     - 0.54 into 0.65 fF
     - 0.53
   * - Slew at the ``clk`` port
     - 16.33
     - 16.33
     - 15.12
     - 15.36

Composed in the top from the partition's 1.0 view, the check reads 1.95 ps
better than flat, which is the partition view's own error. The 1.0 view of
the top, written in a session whose partitions were views, holds an arc
11.2 ps smaller than that composition, and reads 12.5 ps better than flat in
all. That is the nesting: the writer loses part of a check that ends inside a
partition's view. Written flat, the top's arc is 226.52 and the path reads
0.51 ps worse than flat. The top's other 1.0 errors have the same cause:
``bank_rd`` setup 18.7 to 24.6 ps worse, ``gdb_rd`` and ``scan_out`` setup 7
to 9 ps better and hold 6 to 10 ps worse, all within 0.6 ps once the view is
written flat (tables below).

**Top, write-back output, SS setup** (``bank_wb_data[1883]``, partition 7,
func):

.. list-table::
   :header-rows: 1

   * - Field
     - Flat
     - Partitions as 1.0 views
     - 1.0 view of the top
     - Mended view of the top
   * - Slack
     - +189.08
     - +178.13
     - +190.55 (+1.47)
     - +187.92 (-1.16)
   * - Clock arrival that the arc assumes: from the ``clk`` port through the
       top's tree (245.1 to the partition's pin), the partition and the port
       buffer, nominal
     - 769.3
     - 779.7 (the partition's arc 9 ps long, as above)
     - 767.5
     - 769.7
   * - OCV derates: the whole arc, 5%, as flat derates every cell and net
     - 39.06 of slack
     - 39.58
     - 38.99
     - 39.12
   * - Common-path credit
     - 0 (a port path)
     - 0
     - 0
     - 0
   * - Clock driver into the ``clk`` port
     - 12.53 into 6.17 fF of net
     - 12.53
     - 12.91 into 6.00 fF lumped
     - 13.22
   * - Slew at the ``clk`` port
     - 33.3
     - 33.3
     - 31.7
     - 32.3

Composed from the partition's 1.0 view the path reads 10.9 ps worse than
flat, the partition view's long arc; the 1.0 view of the top, written from
that composition, reads 1.5 ps better than flat. Its arc is 12.2 ps shorter
than the composition, which is the nesting again. Written flat, the arc is
within 0.4 ps of flat timing and the path reads 1.2 ps worse (its clock
driver into one lumped pin reads 0.7 ps slower).

The mend
--------

- Each level's timing views are written from its final netlist and the
  sign-off command's extraction of its layout (its parasitics group, run
  alone into ``build/LEVEL/extraction``), one corner a session, from the
  functional SDC without port drivers (``flow/lib/signoff_view.tcl``).
- ``pim_channel``'s views are written flat: every partition copy is the
  partition's netlist with the partition's extraction.
- What is left is covered by a guard band a level that the view writer
  writes beside the views, ``LEVEL_view_guard.sdc``
  (``flow/lib/view_guard.py``): each check at the view's inputs takes the
  user's uncertainty plus the band at the view's clock pins, and each
  clock-to-output arc the user's derates widened by the band over the
  shortest clock-to-output delay of that corner's view, so that each arc
  moves by at least the band. The place-and-route tool's view writer takes
  no fixed margin into its checks (clock uncertainty, path margins and source
  latency in the writing session leave the file unchanged, and its derates
  reach the checks but not the clock-to-output arcs), and a Liberty file is
  not edited once written, so the band stands in its own file. The band
  figures come from the mended views' table without a band: 4 ps for the
  partition (its worst, ``rd`` hold at SS, read 2.885 ps better) and 1 ps
  for the top (its worst, ``scan_in`` setup at SS, read 0.532 ps better).
- The top's sign-off reads the partitions through these views and their
  band: each mode's SDC list ends with ``constraints/pim_channel.views.sdc``,
  which applies the band to every partition copy that is a view. Synthesis,
  the layout flow and flat timing read the mode's first SDC alone, so the
  layouts do not change. The partition's views in its own folder stay those
  of its layout flow, which the top's layout was built with; the sign-off
  views stand in ``build/pim_bank_pair/views``.
- The hand-off takes the sign-off views and both bands, and the top's
  stand-alone SDCs hold the partitions' band written in.

The table after the mend
------------------------

``make view-accuracy`` on the mended hand-off set (same layouts as 1.0),
view less flat in ps, both modes, over the port groups of record 10:

.. list-table::
   :header-rows: 1

   * - Comparison
     - Corner
     - Setup, no band
     - Hold, no band
     - Setup, with the band
     - Hold, with the band
   * - ``pim_bank_pair`` view
     - SS
     - -1.2 to +0.1
     - -0.2 to +2.9
     - -7.4 to -3.9
     - -4.6 to -1.1
   * - ``pim_bank_pair`` view
     - TT
     - -1.3 to 0.0
     - -0.2 to +0.2
     - -7.0 to -4.0
     - -4.6 to -3.8
   * - ``pim_bank_pair`` view
     - FF
     - -1.0 to +0.1
     - -0.1 to +0.1
     - -6.7 to -3.9
     - -4.4 to -3.9
   * - ``pim_channel`` view
     - SS
     - -1.3 to +0.5
     - -0.6 to +0.1
     - -5.9 to -0.5
     - -3.4 to -1.2
   * - ``pim_channel`` view
     - TT
     - -1.0 to +0.5
     - -0.6 to +0.5
     - -5.9 to -0.5
     - -3.3 to -1.2
   * - ``pim_channel`` view
     - FF
     - -0.8 to +0.4
     - -0.5 to +0.3
     - -5.9 to -0.6
     - -3.7 to -1.1
   * - ``pim_bank_pair`` views inside the top
     - SS
     - \-
     - \-
     - -8.0 to -3.9
     - -4.6 to -4.0
   * - ``pim_bank_pair`` views inside the top
     - TT
     - \-
     - \-
     - -7.1 to -3.9
     - -4.6 to -4.0
   * - ``pim_bank_pair`` views inside the top
     - FF
     - \-
     - \-
     - -10.4 to -3.9
     - -4.6 to -4.0

With the bands every line of both levels, every corner and both modes meets
the bar (no group better, none more than 15 ps worse), ``wb_data`` setup and
the bank read inputs' hold included. Shift reads as func on every hold line
and within 0.1 ps on setup, so the ``func`` view bounds shift timing at every
port and no shift view is written.

Outside the bar: the reset ports of the top (``rst_n``, ``ring_rst_n``),
which are not among the port groups that the bar names, carry a bound that
ignores clock latency (``set_max_delay -ignore_clock_latency``). A view's
check holds the latency, so the mended view reads that bound 30.6 ps (FF) to
51.7 ps (SS) better than flat timing. The integration notes say so.
