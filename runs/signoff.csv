name,figure,value
pim_bank_pair,bench_columns_per_cycle,1
pim_bank_pair,cell_area_um2,4015.11
pim_bank_pair,core_area_um2,8097.29
pim_bank_pair,die_area_um2,8496.32
pim_bank_pair,excepted_endpoints,0
pim_bank_pair,exceptions,2
pim_bank_pair,hold_slack_ns,0.014351
pim_bank_pair,period_ns,0.938
pim_bank_pair,power_mw,32.1757
pim_bank_pair,setup_slack_ns,0.04317
pim_bank_pair,synth_cells,22567
pim_bank_pair,timed_endpoints,17010
pim_bank_pair,wire_length_um,284096
