# The part of pim_channel that the ring stop reaches: both reset paths, the
# ring stop and the ring target. Everything else takes the cut's outputs and
# the top's inputs alone, so equal outputs here give equal outputs at the top.
hierarchy -top pim_channel
proc
cd pim_channel
select -set ring_path u_core_reset_sync u_ring_reset_sync u_ring_core_reset_sync u_ring_stop u_ring_target $driver$pair_rst_n $driver$core_rst_n
select -assert-count 7 @ring_path
submod -name ring_path @ring_path
cd
hierarchy -top ring_path
flatten
opt_clean
