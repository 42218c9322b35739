Release 1.1: the ReLU as an ECO on the 1.0 top
==============================================

The top's ECO follows the partition's (partition run record 10). Of 7,904
endpoints, the comparison of the 1.0 synthesis with the patched one found 13
changed: the new ``bc_relu`` pin of each of the eight partitions, the new
registers ``u_register_file.relu`` (``SHIFT`` bit 7),
``u_broadcast_west.bc_relu`` and ``u_broadcast_east.bc_relu``, and the ring
read data registers ``u_ring_target.read_data[0]`` and ``[7]``, whose inputs
take the 0x0C term and ``SHIFT`` bit 7 of the read mux (design review
PR-1). The patch is 24 cells (the three registers and 21 gates), removes the
eight gates of the old read mux for those two bits, and rewires 10
endpoints. Each new register is a scan flop ahead of a register on its own
clock: ``u_broadcast_west.bc_relu`` ahead of ``u_broadcast_west.bc_ro_acc``
(chain 8), ``u_broadcast_east.bc_relu`` ahead of
``u_broadcast_east.bc_ro_acc`` and ``u_register_file.relu`` ahead of
``u_register_file.err[0]`` (chain 9).

``flow/pim_channel/relu.tcl`` reads the 1.0 top from its DEF, because the
1.0 database holds the partition's old abstract without the new pin, and
the partitions then take the ECO partition's abstract. It adds 19 spare
groups (190 cells, 21.3 um2, 1.05% of the cell area) along the north strip
and the spine. Before repair the new ``bc_relu`` legs, unbuffered to four
partitions each, read -656 ps; repair with the 1.0 cells and untouched nets
held gave +92.8 ps on global routes. The router rerouted 115 nets with no
violation and no antenna fault, and no 1.0 cell moved. The router's own
extraction then read setup +100.0 ps and hold +10.6 ps.

A first sign-off run failed the grid check on 168,726 supply pins of fill
and new cells on no net, and could not count their current in the drop
analysis: a DEF carries no supply connection rules, so the session's
``global_connect`` tied nothing. The script now adds the two rules before
it places anything.
