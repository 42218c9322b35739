Clock tree: slew at the clock gates and the setup margin
========================================================

The tree is built from LVT buffers with clock wires estimated on M5, and the
macros' clock pins are sinks of the register tree. With the tree builder's own
slew aim, the registers saw 38 ps at the slow corner, but the pins above them
did not follow it. The root buffer's input, on the long wire from the north
clock pin, saw 62 ps, and a variant with a buffer at the pin moved the problem
to the lane clock gates (28 pins over 60 ps, up to 64 ps). The sign-off limit
is 60 ps at the typical corner, and we build the tree to meet it at the slow
corner too.

The tree builder takes its aim for every pin of the network from a clock-path
transition limit. ``clock.tcl`` now sets one of 50 ps in its own session (the
sign-off constraints carry none), and the worst pin of the tree falls to
45.5 ps at the slow corner.

The first repair behind the tree stopped as soon as setup was met, at
+1.4 ps, which leaves nothing for routing. With a setup margin of 20 ps the
same repair reaches +36.5 ps for 0.2% more cell area.

.. list-table::
   :header-rows: 1

   * - Tree and repair
     - Worst clock slew (SS)
     - Skew (SS)
     - Setup (SS)
     - Hold
     - Cells less taps
   * - Stock aim, no margin
     - 62.0 ps (root input)
     - 17.4 ps
     - +1.4 ps
     - +15.0 ps
     - 3,909 um2
   * - Buffer at the clock pin, margin 20 ps
     - 64.1 ps (clock gates)
     - 18.5 ps
     - +37.2 ps
     - +15.0 ps
     - 3,909 um2
   * - Clock-path limit 50 ps, margin 20 ps
     - 45.5 ps
     - 15.1 ps
     - +36.5 ps
     - +15.0 ps
     - 3,902 um2

Hold repair with a 15 ps margin at the slow and fast corners inserted about
1,600 buffers. The worst hold ends before repair were the bank read inputs
(-55 ps), whose budget allows a minimum input delay of zero, and the macro
inputs with their 50 ps hold time. Useful skew (``-useful_skew 40``) changed
nothing here. All figures in this record rest on estimated wires.
