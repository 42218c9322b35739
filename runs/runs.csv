run,level,stage reached,wns_ps,tns_ps,hold_wns_ps,overflow,drc_count,cell_area_um2,note
01-synthesis,pim_bank_pair,synthesis,,,,,,,"22,627 cells at LANES = 32 against the planned 26,000, so 32 lanes stay"
02-placement-guides,pim_bank_pair,placement,26.7,0,,0,,3711,"lane guides kept through repair; trial route 20% of the die above 100%"
02-placement-guides,pim_bank_pair,placement,27.7,0,,0,,3673,"guides removed before repair; trial route 11% above 100%"
03-clock-tree,pim_bank_pair,clock tree,1.4,0,15.0,,,3909,"stock slew aim and no setup margin; 62 ps at the root input (SS)"
03-clock-tree,pim_bank_pair,clock tree,36.5,0,15.0,,,3902,"clock-path slew aim 50 ps, setup margin 20 ps; worst clock slew 45.5 ps (SS)"
04-route-macro-gap,pim_bank_pair,detailed route,,,,0,2,3957,"abutted macro stacks; stopped at fill for want of LVT fillers"
04-route-macro-gap,pim_bank_pair,routed,46.6,0,14.2,0,0,3957,"stacks 0.48 um apart; extracted, slow corner"
05-electrical,pim_bank_pair,sign-off trial,51.7,0,13.7,0,0,3958,"68 slew misses on the scan enable tree, 4 ports without a buffer"
05-electrical,pim_bank_pair,sign-off trial,43.2,0,14.4,0,0,4015,"input buffers, enable tree repaired with its case lifted"
06-signoff,pim_bank_pair,sign-off,43.2,0,14.4,0,0,4015,"SIGNOFF FAIL: bench, coverage, mutants, gatesim, power, ir (reference model reads the old readout slices)"
06-signoff,pim_bank_pair,sign-off (bench checks),,,,,,4015,"bench again after the model took the new slices: workload passes, 32.2 mW, drop 0.39%; reset_min fails on RTL and netlists"
