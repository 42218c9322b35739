# pim_channel, release 1.1: the guard band of the ECO partition's timing views
#
# As pim_channel.views.sdc, with the views that are written from the partition's ECO layout.
set partition_view_guard build/relu/pim_bank_pair/views/pim_bank_pair_view_guard.sdc
source constraints/pim_channel.views.sdc
