name,figure,value
pim_bank_pair,bench_columns_per_cycle,1
pim_bank_pair,cell_area_um2,4038.02
pim_bank_pair,core_area_um2,8097.29
pim_bank_pair,die_area_um2,8496.32
pim_bank_pair,excepted_endpoints,0
pim_bank_pair,exceptions,2
pim_bank_pair,hold_slack_ns,0.014518
pim_bank_pair,period_ns,0.938
pim_bank_pair,power_mw,32.0378
pim_bank_pair,setup_slack_ns,0.090422
pim_bank_pair,synth_cells,22567
pim_bank_pair,timed_endpoints,17010
pim_bank_pair,wire_length_um,247168
pim_bank_pair-relu,bench_columns_per_cycle,1
pim_bank_pair-relu,cell_area_um2,4108.63
pim_bank_pair-relu,core_area_um2,8097.29
pim_bank_pair-relu,die_area_um2,8496.32
pim_bank_pair-relu,excepted_endpoints,0
pim_bank_pair-relu,exceptions,2
pim_bank_pair-relu,hold_slack_ns,0.014517
pim_bank_pair-relu,period_ns,0.938
pim_bank_pair-relu,power_mw,32.1033
pim_bank_pair-relu,setup_slack_ns,0.047487
pim_bank_pair-relu,synth_cells,23291
pim_bank_pair-relu,timed_endpoints,17014
pim_bank_pair-relu,wire_length_um,248778
pim_bank_pair_9600,bench_columns_per_cycle,1
pim_bank_pair_9600,cell_area_um2,4288.71
pim_bank_pair_9600,core_area_um2,8097.29
pim_bank_pair_9600,die_area_um2,8496.32
pim_bank_pair_9600,excepted_endpoints,0
pim_bank_pair_9600,exceptions,2
pim_bank_pair_9600,hold_slack_ns,0.013522
pim_bank_pair_9600,period_ns,0.833
pim_bank_pair_9600,power_mw,36.3917
pim_bank_pair_9600,setup_slack_ns,0.078141
pim_bank_pair_9600,synth_cells,22748
pim_bank_pair_9600,timed_endpoints,17014
pim_bank_pair_9600,wire_length_um,232075
pim_channel,bench_columns_per_cycle,1
pim_channel,cell_area_um2,2032.16
pim_channel,core_area_um2,104641
pim_channel,die_area_um2,106590
pim_channel,excepted_endpoints,768
pim_channel,exceptions,14
pim_channel,hold_slack_ns,0.010527
pim_channel,max_delays_ns,0.938
pim_channel,period_ns,0.938
pim_channel,power_mw,261.534
pim_channel,setup_slack_ns,0.097227
pim_channel,synth_cells,4982
pim_channel,timed_endpoints,19990
pim_channel,wire_length_um,441181
pim_channel-relu,bench_columns_per_cycle,1
pim_channel-relu,cell_area_um2,2056.7
pim_channel-relu,core_area_um2,104641
pim_channel-relu,die_area_um2,106590
pim_channel-relu,excepted_endpoints,772
pim_channel-relu,exceptions,14
pim_channel-relu,hold_slack_ns,0.010537
pim_channel-relu,max_delays_ns,0.938
pim_channel-relu,period_ns,0.938
pim_channel-relu,power_mw,262.069
pim_channel-relu,setup_slack_ns,0.101138
pim_channel-relu,synth_cells,4991
pim_channel-relu,timed_endpoints,20018
pim_channel-relu,wire_length_um,442998
pim_channel-resetfix,bench_columns_per_cycle,1
pim_channel-resetfix,cell_area_um2,2057.63
pim_channel-resetfix,core_area_um2,104641
pim_channel-resetfix,die_area_um2,106590
pim_channel-resetfix,excepted_endpoints,768
pim_channel-resetfix,exceptions,14
pim_channel-resetfix,hold_slack_ns,0.010438
pim_channel-resetfix,max_delays_ns,0.938
pim_channel-resetfix,period_ns,0.938
pim_channel-resetfix,power_mw,262.108
pim_channel-resetfix,setup_slack_ns,0.022346
pim_channel-resetfix,synth_cells,5091
pim_channel-resetfix,timed_endpoints,20018
pim_channel-resetfix,wire_length_um,446080
pim_channel-ringlost,bench_columns_per_cycle,1
pim_channel-ringlost,cell_area_um2,2056.7
pim_channel-ringlost,core_area_um2,104641
pim_channel-ringlost,die_area_um2,106590
pim_channel-ringlost,excepted_endpoints,776
pim_channel-ringlost,exceptions,14
pim_channel-ringlost,hold_slack_ns,0.010287
pim_channel-ringlost,max_delays_ns,0.938
pim_channel-ringlost,period_ns,0.938
pim_channel-ringlost,power_mw,262.089
pim_channel-ringlost,setup_slack_ns,0.025308
pim_channel-ringlost,synth_cells,5049
pim_channel-ringlost,timed_endpoints,20022
pim_channel-ringlost,wire_length_um,445191
pim_channel_9600,bench_columns_per_cycle,1
pim_channel_9600,cell_area_um2,2154.22
pim_channel_9600,core_area_um2,104641
pim_channel_9600,die_area_um2,106590
pim_channel_9600,excepted_endpoints,776
pim_channel_9600,exceptions,14
pim_channel_9600,hold_slack_ns,0.00303
pim_channel_9600,max_delays_ns,0.833
pim_channel_9600,period_ns,0.833
pim_channel_9600,power_mw,297.307
pim_channel_9600,setup_slack_ns,0.018911
pim_channel_9600,synth_cells,5035
pim_channel_9600,timed_endpoints,20022
pim_channel_9600,wire_length_um,443465
pim_channel_9600-resetfix,bench_columns_per_cycle,1
pim_channel_9600-resetfix,cell_area_um2,2154.57
pim_channel_9600-resetfix,core_area_um2,104641
pim_channel_9600-resetfix,die_area_um2,106590
pim_channel_9600-resetfix,excepted_endpoints,768
pim_channel_9600-resetfix,exceptions,14
pim_channel_9600-resetfix,hold_slack_ns,0.002778
pim_channel_9600-resetfix,max_delays_ns,0.833
pim_channel_9600-resetfix,period_ns,0.833
pim_channel_9600-resetfix,power_mw,297.309
pim_channel_9600-resetfix,setup_slack_ns,0.017084
pim_channel_9600-resetfix,synth_cells,5009
pim_channel_9600-resetfix,timed_endpoints,20018
pim_channel_9600-resetfix,wire_length_um,443958
