Release 1.1: where the setup margin went
========================================

The partition's setup slack at SS fell from +90.4 ps in release 1.0.1 to
+47.5 ps in release 1.1 (record 10), and the worst path moved. In 1.0 it was
an accumulator's carry chain (lane 3, ``product[0]`` to ``accumulator[19]``),
which still reads +90.4 ps in 1.1. In 1.1 it is the holding-row input of
lane 25: from ``u_control.shift[1]`` through the requantizer's shifter and
saturation to ``holding_byte[2]``. It ends in two gates of the ECO.
``relu_eco_157`` (AOI21x1) forms the lane's mask from ``relu`` and the sign
of the requantized result, and ``relu_eco_159`` (AND2x2) applies the mask to
bit 2. So the mask waits for the sign, which comes out of the saturation
last. We timed this path stage by stage in both layouts to find out whether
the margin went to logic depth, to the places of the new cells or to the
load of the relu net.

This record is numbered 09 although it was written after record 10, because
09 was still free among the partition's records (they share numbers with the
top's, whose 09 is a release run) and the work belongs to release 1.1's
partition.

How it was timed
----------------

Both layouts were timed in the router's timer at SS in the functional mode,
from the routed netlists and sign-off's extractions:

.. list-table::
   :header-rows: 1

   * - Layout
     - Netlist
     - Parasitics
   * - 1.0 (``pim_bank_pair``)
     - ``build/pim_bank_pair/eco.v``
     - ``build/signoff/pim_bank_pair/parasitics/SS.spef``
   * - 1.1 (``pim_bank_pair-relu``)
     - ``build/relu/pim_bank_pair/eco.v``
     - ``build/signoff/pim_bank_pair_relu/parasitics/SS.spef``

The extractions are those of sign-off's runs of the two configurations, made
from the DEFs that those runs checked, and the ones in each layout's
``extraction`` folder are the same files but for the date. The timer's
joint-input model was switched off, as for every comparison with sign-off
(Tools, section Flat timing). Both sessions then read sign-off's worst
slacks to the tenth, +90.4 and +47.5 ps. With the model on, the 1.1 path
reads +41.8 ps, most of the difference at ``_30861_`` (OA331x1, 5.3 ps).
The places and wire lengths come from the two ``eco.def`` files. The
commands stand at the end of this record.

The path in both layouts
------------------------

The 1.1 report ends like this (fanout, fF, ps)::

     4    2.4   28.7   22.5  885.2 v _30948_/Y (INVx1_ASAP7_75t_L)
     2    2.3   41.4   70.3  955.5 v _30998_/Y (OA331x1_ASAP7_75t_R)
     7    3.9   56.7   36.1  991.6 ^ relu_eco_157/Y (AOI21x1_ASAP7_75t_L)
     1    1.7   18.1   30.8 1022.5 ^ relu_eco_159/Y (AND2x2_ASAP7_75t_L)
                18.1    0.4 1022.8 ^ gen_lane[25].u_lane.holding_byte[2]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R)
                      -38.0 1070.4   library setup time
                              47.5   slack (MET)

``_30998_`` drives the sign (``holding_next[7]`` of the patched RTL). In 1.0
the same transitions end one stage earlier, at ``holding_byte[7]``::

     4    2.3   28.0   22.0  880.9 v _30948_/Y (INVx1_ASAP7_75t_L)
     1    0.6   23.5   56.3  937.2 v _30998_/Y (OA331x1_ASAP7_75t_R)
                23.5    0.0  937.2 v gen_lane[25].u_lane.holding_byte[7]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R)
                      -28.2 1079.6   library setup time
                             142.4   slack (MET)

Each delay below includes the wire into the stage's input:

.. list-table::
   :header-rows: 1

   * - Stage
     - Cell
     - 1.0 (ps)
     - 1.1 (ps)
     - Change (ps)
   * - Launch clock at ``u_control.shift[1]``
     -
     - 226.9
     - 228.4
     - +1.5
   * - ``u_control.shift[1]`` to QN
     - SDFHx1_R
     - 81.5
     - 82.4
     - +0.9
   * - ``rebuffer2177``
     - BUFx3_L
     - 27.9
     - 27.9
     - 0.0
   * - ``_25852_``
     - INVx6_L
     - 13.8
     - 13.9
     - +0.1
   * - ``remap9674``
     - OR2x4_L
     - 55.1
     - 55.2
     - +0.1
   * - ``remap9702``
     - NOR2x1_L
     - 16.8
     - 16.9
     - +0.1
   * - ``remap9703``
     - AND2x2_L
     - 40.2
     - 40.2
     - 0.0
   * - ``rebuffer9318``
     - INVx4_L
     - 28.2
     - 28.2
     - 0.0
   * - ``rebuffer2027``
     - BUFx3_L
     - 59.0
     - 59.3
     - +0.3
   * - ``rebuffer2025``
     - BUFx3_L
     - 52.3
     - 52.6
     - +0.3
   * - ``_30857_``
     - OA332x1_R
     - 55.4
     - 55.4
     - 0.0
   * - ``_30858_``
     - OA331x1_L
     - 29.6
     - 29.6
     - 0.0
   * - ``_30861_``
     - OA331x1_L
     - 52.9
     - 53.0
     - +0.1
   * - ``_30862_``
     - NOR2x1_L
     - 28.5
     - 28.5
     - 0.0
   * - ``_30879_``
     - AND4x1_L
     - 49.8
     - 50.1
     - +0.3
   * - ``_30888_``
     - AND3x1_L
     - 41.1
     - 41.1
     - 0.0
   * - ``_30948_``
     - INVx1_L
     - 22.0
     - 22.5
     - +0.5
   * - ``_30998_``, the sign
     - OA331x1_R
     - 56.3 (0.63 fF)
     - 70.3 (2.35 fF)
     - +14.0
   * - ``relu_eco_157``, the mask
     - AOI21x1_L
     -
     - 36.1
     - +36.1
   * - ``relu_eco_159``
     - AND2x2_L
     -
     - 30.8
     - +30.8
   * - Wire to the flop
     -
     - 0.0
     - 0.4
     - +0.4
   * - Data arrival
     -
     - 937.2
     - 1022.8
     - +85.6
   * - Capture clock, less uncertainty, plus common-path credit
     -
     - 1107.8
     - 1108.4
     - +0.6
   * - Setup time
     -
     - 28.2 (D falls)
     - 38.0 (D rises)
     - +9.8
   * - Slack
     -
     - +142.4
     - +47.5
     - -94.9

The path grew from 16 to 18 gate stages, and along the same stages it lost
94.9 ps (the parts add to 94.8 ps with the reports' rounding):

.. list-table::
   :header-rows: 1

   * - Cause
     - Loss (ps)
   * - Logic depth: the AOI21 and the AND2
     - 66.9
   * - Logic depth: the AOI21 inverts the falling sign, so the flop sees a rising input with a longer setup time
     - 9.8
   * - The new pins and wires on the sign net
     - 14.0
   * - The wire from the AND2 to the flop
     - 0.4
   * - Clock and the shifter's stages
     - 3.7
   * - Load of the relu net
     - 0

Logic depth took 76.7 ps, four fifths of the loss (the gates' 66.9 ps
include 0.8 ps of wire into their inputs). The new cells' pins and places
took the 14.4 ps of the sign net and the last wire. In 1.0 the sign net ran
0.65 um to the flop's input. In 1.1 it drives the AOI21 and the AND2 of
bit 7 over 4.68 um, so it carries 2.35 fF against 0.63 fF (0.87 fF more in
pins and 0.85 fF more in wire). At the OA331's 8 ps per fF here, about 7 ps
of that is the wire and 7 ps the pins.

The wire follows from the places. ``_30998_`` stands at (56.97, 52.65) um,
beside ``holding_byte[7]`` at (57.02, 52.92). The ECO placed the AOI21 at
the middle of what it connects, at (57.67, 48.87), 14 rows south, among its
seven AND2 gates, which stand between the lane's holding-byte flops (y from
44.28 to 52.92 um). The AND2 of bit 2 stands at (57.19, 48.06), and
its output takes 5.96 um of wire to ``holding_byte[2]`` at (56.86, 45.36).
The mask net is 3.02 um long and carries 3.88 fF, so the AOI21 gives the
AND2 gates a 56.7 ps slew. With the AOI21 next to ``_30998_`` the sign wire
would be shorter and the mask net, which drives seven pins, longer by about
as much. The places therefore cost about 8 ps (7 ps of sign wire and 1.2 ps
of the new wires), and another place would win back only part of it.

The relu net costs this path nothing. ``relu`` reaches ``relu_eco_157/A1``
at 543 ps, 413 ps before the sign reaches ``A2`` at 956 ps. Its only trace
on the path is the new register's clock pin. ``u_control.relu`` joined the
clock leaf of ``u_control.shift[1]`` (``clkbuf_leaf_46_clk``, 10 to 11
sinks, 5.9 to 6.7 fF), which launches ``shift[1]`` 1.5 ps later and with
28.2 ps of clock slew against 25.9 ps, so its clock-to-output takes 0.9 ps
more. The other shifter stages gained 1.9 ps from slightly heavier nets
(``rebuffer2027`` drives 16.6 fF against 16.3 fF, for example), and the
capture side returned 0.6 ps.

The relu register's QN drives three pins: the inverter ``relu_eco_2``, the
gate ``relu_eco_10`` that combines the inverted relu with the partition's
registered reset (``local_rst_n``), and the scan input of
``u_control.readout_acc``. Through one inverter, one AND2 and seven buffers
it reaches 64 lane pins: ``A1`` of the 28 AOI21 masks, ``B`` of the four
AO21 masks (lanes 2, 5, 7 and 14) and ``B`` of the 32 AND2 gates of bit 7:

.. list-table::
   :header-rows: 1

   * - Net (driver)
     - Lanes
     - Fanout
     - Load (fF)
     - Slew at the pins (ps)
     - Worst slack from the relu register (ps)
   * - ``relu_eco_net_3`` (the register's QN)
     - none directly
     - 3
     - 4.13
     - 78.1
     - +407.9
   * - ``relu_eco_net_2`` (``relu_eco_2``, INVx4, 66.2 um)
     - masks of 11, 12, 13, 15, 16
     - 7
     - 19.84
     - 98.5 to 115.3
     - +407.9
   * - ``net9137`` (``load_slew10172``, BUFx3)
     - masks of 0, 1, 3, 4, 6, 8, 9, 10, 17, 18
     - 10
     - 26.37
     - 146.5 to 163.1
     - +441.3
   * - ``net9136`` (``load_slew10171``, BUFx3)
     - masks of 19 to 23
     - 7
     - 13.15
     - 74.9 to 77.4
     - +407.9
   * - ``net9143`` (``rebuffer10178``, BUFx3)
     - mask of 25
     - 1
     - 1.58
     - 16.8
     - +465.8
   * - ``net9144`` (``rebuffer10179``, BUFx3)
     - masks of 24, 26 to 31
     - 7
     - 15.57
     - 91.2 to 94.8
     - +407.9
   * - ``net9141`` (``load_slew10176``, BUFx3)
     - bit 7 of 11 to 15, mask of 14
     - 8
     - 20.31
     - 92.6 to 109.5
     - +461.8
   * - ``net9142`` (``load_slew10177``, BUFx6f)
     - bit 7 of 6, 8, 9, 16 to 31
     - 19
     - 34.02
     - 99.5 to 132.1
     - +461.8
   * - ``net9155`` (``rebuffer10190``, BUFx3)
     - bit 7 of 0 to 5, 7, 10, masks of 2, 5, 7
     - 11
     - 17.47
     - 83.1 to 97.7
     - +473.2

The worst slew on the relu nets is 163.1 ps, and every path from the
register has 407.9 ps or more.

Across the partition the ECO cost the holding row more than the partition's
figure shows. In 1.0 its worst endpoint read +101.8 ps (lane 13,
``holding_byte[6]``), 11.4 ps above the accumulators. In 1.1 163 of the 256
holding-byte inputs read under +90.4 ps, and the worst is the one above.
The worst input of lane 25 went from +115.2 to +47.5 ps, and lanes 14 and
16 lost more still (73.6 and 72.6 ps).

A mask from the sum's sign
--------------------------

The requantizer takes the accumulator. For a negative accumulator it gives
-128 after saturation or a rounded result of at most zero, and for a
non-negative one it gives 0 to 127. The mask can therefore come from the
sum's sign (``relu & accumulator[31]``) instead of the result's sign
(``relu & holding_next[7]``), with the same holding byte for every input,
and it then no longer waits for the shifter. This is advice for a later
rebuild. The released 1.1 layouts stay as they are.

On the timed path the AOI21 and the setup penalty of its rising output
would leave the critical path. What remains for each bit is the bit's own
cone through the shifter and saturation, as in 1.0, and the AND2 that
applies the mask. The mask would be ready early: ``accumulator[31]`` leaves
its flop at 351 to 367 ps (lanes 13, 14 and 25, QN driving five or six pins
and 4.3 to 6.7 fF, where one more AOI21 input adds about 1 fF), so the mask
would reach the AND2 gates about 500 ps before the data.

We estimate the slack from the 1.1 layout, as the slack of each holding
byte through the AND2's data input (for bit 7 the sign input, since that
gate already takes the sign and the inverted relu):

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Through the mask, 1.1 (ps)
     - Through the data input, 1.1 (ps)
     - 1.0 (ps)
   * - Lane 25, ``holding_byte[2]``
     - +47.5
     - +82.6
     - +115.3
   * - Lane 25, ``holding_byte[7]``
     -
     - +79.2
     - +135.0
   * - Lane 13, ``holding_byte[6]``
     - +70.4
     - +74.3
     - +101.8
   * - Lane 14, ``holding_byte[7]``
     -
     - +77.1
     - +128.0
   * - Every holding byte, worst
     - +47.5
     - +74.3
     - +101.8

With an early mask the holding row would read about +74 ps, and so would the
partition, below the accumulators' +90.4 ps. That wins back about 27 of the
43 ps. The rest is the AND2 on every bit, 24 to 31 ps with its wire, which
the parallel mask does not remove. The estimate leaves out the lighter sign
net (the AOI21's pin and its share of the 4.68 um of wire on ``_30998_`` in
lane 25), which would help bit 7 by a few ps, and the extra pin on
``accumulator[31]``.

Not checked
-----------

Only setup at SS in the functional mode was timed here. Hold at FF, the
typical corner and the scan shift mode were not, and the release runs of
1.1 cover them. The parallel mask was not written, synthesized or placed,
so +74 ps is an estimate from the 1.1 layout's data paths with its AND2
gates where they stand. A rebuild places and repairs everything again, and
synthesis might fold the mask into the saturation's last gates, which would
change the figure either way. Flat timing of the path at the top and the
router's own extraction were not read.

Commands
--------

The figures come from one timing session for each layout, run in the
router's timer from the repository root at commit ``17f21e8`` with
``NETLIST`` and ``SPEF`` set as in the first table, and with the joint-input
model switched off before these commands. The relu part applies to 1.1
alone::

    source flow/lib/kit_timing.tcl
    set kit_dir build/kit
    foreach library [concat [kit_timing_liberty SS {R L SL}] [kit_list macro_libs.txt]] {
        read_liberty $library
    }
    read_verilog $::env(NETLIST)
    link_design pim_bank_pair
    read_spef $::env(SPEF)
    set ::clock_tree_built 1
    read_sdc constraints/pim_bank_pair.func.sdc
    set_propagated_clock [all_clocks]

    report_worst_slack -max -digits 1
    report_checks -path_delay max -fields {slew cap fanout} -digits 1 \
        -from {u_control.shift[1]$_DFF_P_/CLK} -fall_through _30998_/Y
    report_checks -path_delay max -fields {slew cap fanout} -digits 1 \
        -to {gen_lane[25].u_lane.holding_byte[2]$_SDFF_PP0_/D}
    report_checks -path_delay max -fields {slew cap fanout} -digits 1 \
        -from {u_control.shift[1]$_DFF_P_/CLK} -fall_through _30998_/Y -format full_clock_expanded
    report_net -digits 2 _09977_

    proc slack {args} {
        format %.1f [get_property [lindex [find_timing_paths -path_delay max {*}$args] 0] slack]
    }

    # Every holding byte, and through each input of the gate that drives it
    for {set lane 0} {$lane < 32} {incr lane} {
        for {set bit 0} {$bit < 8} {incr bit} {
            set d [get_pins "gen_lane\\\[$lane\\\].u_lane.holding_byte\\\[$bit\\\]\$_SDFF_PP0_/D"]
            set driver [get_pins -of_objects [get_nets -of_objects $d] -filter "direction == output"]
            set gate [get_cells -of_objects $driver]
            set line "holding $lane $bit [get_full_name $gate] [slack -to $d]"
            foreach input [get_pins -of_objects $gate -filter "direction == input"] {
                lappend line [get_full_name $input] [slack -through $input -to $d]
            }
            puts $line
        }
    }

    # The relu tree of 1.1, from the register to the lanes
    set relu [get_pins -quiet {u_control.relu$_DFF_P_/CLK}]
    if {[llength $relu]} {
        foreach net {relu_eco_net_3 relu_eco_net_2 net9136 net9137 net9143 net9144 net9141 net9142 net9155} {
            report_net -digits 2 $net
            foreach pin [get_pins -of_objects [get_nets $net] -filter "direction == input"] {
                puts [format "relu %s %s slew %.1f slack %s" $net [get_full_name $pin] \
                    [get_property $pin slew_max] [slack -from $relu -through $pin]]
            }
        }
        report_checks -path_delay max -fields {slew cap fanout} -digits 1 -from $relu -through relu_eco_157/A1
    }

    # The sums' signs
    foreach lane {13 14 25} {
        set sign [get_pins "gen_lane\\\[$lane\\\].u_lane.accumulator\\\[31\\\]\$_SDFF_PP0_/QN"]
        report_net -digits 2 [get_nets -of_objects $sign]
        puts [format "sign %d arrival %.1f" $lane [get_property $sign arrival_max]]
    }

The places and wire lengths come from a second session for each layout,
with ``DEF`` set to its ``eco.def``::

    source flow/lib/kit.tcl
    set kit_dir build/kit
    read_kit_views
    read_def $::env(DEF)
    set block [ord::get_db_block]
    set unit [expr {double([$block getDefUnits])}]
    foreach name {_30998_ relu_eco_157 relu_eco_159 relu_eco_164 rebuffer10178
            {gen_lane[25].u_lane.holding_byte[2]$_SDFF_PP0_} {gen_lane[25].u_lane.holding_byte[7]$_SDFF_PP0_}} {
        set inst [$block findInst $name]
        if {$inst ne "NULL"} {
            set box [$inst getBBox]
            puts [format "%s %s %.3f %.3f" $name [[$inst getMaster] getName] [expr {[$box xMin] / $unit}] [expr {[$box yMin] / $unit}]]
        }
    }
    foreach name {_09977_ _09972_ relu_eco_net_158 relu_eco_net_160 relu_eco_net_165 relu_eco_net_2} {
        set net [$block findNet $name]
        if {$net ne "NULL"} {
            puts [format "%s %.2f um" $name [expr {[[$net getWire] getLength] / $unit}]]
        }
    }
