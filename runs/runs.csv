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
01-placement-legs,pim_channel,placement,82.9,0,,0,,1647,"placement-based partition views; far legs 380 ps with +85 ps of budget; strip at most 470 nets, no overflow"
01-placement-legs,pim_channel,placement,-17.1,-204.6,,0,,1584,"routed partition views; the leg budget counted the partition's internal insertion delay"
01-placement-legs,pim_channel,placement,82.8,0,,0,,1886,"budget from the launching clock pin, port buffers; far legs 422 ps with +108 ps of budget"
02-clock-tree,pim_channel,clock tree,0.7,0,-184.8,,,1555,"RVT tree without bounds: 929 ps edges at the partition pins, 654 to 810 ps latency"
02-clock-tree,pim_channel,clock tree,46.6,0,10.3,,,1822,"LVT tree, skew bound 30 ps, delay buffers at early partitions: partitions within 6 ps of the top's registers (estimated)"
03-route-eco,pim_channel,global route,-301.8,-59100.8,-10.6,0,,2129,"crosstalk cures buffered 5,901 nets over the partitions and broke the legs"
03-route-eco,pim_channel,routed,55.0,0,-5.2,0,0,1861,"bank ports unbuffered; write-back hold misses at the fast corner"
03-route-eco,pim_channel,ECO,35.4,0,4.9,0,0,1864,"sign-off trial: 4,107 ports without a buffer, 48 partition outputs over slew"
03-route-eco,pim_channel,routed,34.5,0,9.0,0,0,2131,"buffers at 4,434 ports, 4,096 of them in the band under the partitions"
03-route-eco,pim_channel,ECO,47.2,0,11.4,0,0,2133,"partition delay buffers chosen again on extracted wires (all removed); sign-off trial passes slack and electrical"
07-signoff-pass,pim_bank_pair,sign-off,43.2,0,14.4,0,0,4015,"SIGNOFF PASS, commit 2660a9a"
04-power-grid,pim_channel,ECO,47.2,0,11.4,0,0,2133,"own drop analysis at 0.63 V: 1.15% VDD and 1.27% VSS against 3.80% and 4.26% in the trial; worst cells now port buffers of the south band"
05-signoff,pim_channel,sign-off,57.1,0,9.8,0,118213,2133,"SIGNOFF FAIL: drc and lvs (GDS merge kept 30,022 of the partition's 491,262 instances; V6 arrays of the rails' stacks), record without a row"
05-signoff,pim_channel,sign-off,52.2,0,10.2,0,0,2168,"SIGNOFF PASS after the merge fix and a V6 cut pitch of 0.08 um; drop 2.33% VDD, 2.19% VSS; recorded"
06-make-signoff,pim_channel,sign-off,52.2,0,10.2,0,0,2168,"make signoff from a clean clone at f5302ac: PASS at both levels; flat timing -0.9 ps (func, SS)"
08-margin-and-outputs,pim_bank_pair,ECO,81.6,0,14.6,0,0,4038,"setup margins 60/50/45 ps after the tree, on global routes and in the ECO; 120 ps transition limit on outputs; worst output slew at 4 fF 70 ps"
08-margin-and-outputs,pim_bank_pair,sign-off,90.4,0,14.5,0,0,4038,"SIGNOFF PASS on the rebuilt partition, record renewed"
08-flat-timing-trace,pim_channel,flat timing,-0.9,-0.9,5.4,,,,"traced: timer's joint-input term on up to four carry-chain adders, set by copy name; tied-input cells 0.4 ps"
08-flat-timing-trace,pim_channel,flat timing,61.8,0,5.7,,,2032,"top rebuilt on the new partition: flat timing passes in both modes at SS and FF"
09-signoff-release,pim_channel,ECO,101.1,0,10.6,0,0,2032,"top rebuilt on the new partition views; own extraction"
09-signoff-release,pim_bank_pair,sign-off,90.4,0,14.5,0,0,4038,"make signoff from a clean clone at 52d1309: SIGNOFF PASS; release run PASS at 56c62f2"
09-signoff-release,pim_channel,sign-off,97.7,0,10.5,0,0,2032,"make signoff from a clean clone at 52d1309: SIGNOFF PASS, all own checks pass, flat +61.8/+5.7 ps; release run PASS at aae738a; drop 2.32% VDD"
10-view-accuracy,pim_channel,views,,,,,,,"1.0 views against flat timing under the stand-alone budgets: 128 of 150 port-group lines miss the 1.0.1 bar; top view hold up to +12.7 ps better, bank_rd setup 24.6 ps worse"
11-views-mended,pim_channel,views,,,,,,,"views from the final netlists and the sign-off extraction, the top's flat, bands 4 ps (partition) and 1 ps (top): every line within the bar, worst -10.4 ps"
12-signoff-release-1.0.1,pim_channel,sign-off,97.2,0,10.5,0,0,2032,"make signoff from a clean clone at f9c4754: SIGNOFF PASS both levels, all own checks pass, layouts identical to 1.0; handoff-check and view-accuracy PASS; release runs PASS at f4220a0"
10-relu-eco,pim_bank_pair,sign-off,47.5,0,14.5,0,0,4109,"release 1.1 ECO on the 1.0 layout at c42717c: 295-cell patch and 370 spare cells, no 1.0 cell moved or removed, 892 nets rerouted; SIGNOFF PASS pim_bank_pair-relu"
13-relu-eco,pim_channel,sign-off,97.5,0,10.5,0,0,2057,"release 1.1 ECO on the 1.0 top at f41f705: 24-cell patch and 190 spare cells, 8 read-mux gates replaced, no 1.0 cell moved; SIGNOFF FAIL pim_channel-relu on its own goal of at most 116 rerouted nets (310), every other check passing"
13-relu-eco,pim_channel,views,,,,,,,"release 1.1: flat timing of the ECO layouts PASS (SS setup +41.8 ps, FF hold +6.4 ps); hand-off set built and read back; views within the 1.0.1 bar (-10.4 to -0.5 ps)"
14-signoff-release-1.1,pim_channel,sign-off,97.5,0,10.5,0,0,2057,"make signoff from a clean clone at 8490a78, 74 min: 1.0 PASS at both levels, pim_bank_pair-relu PASS, pim_channel-relu FAIL on its nets_rerouted goal only, all own checks pass on both sets; partition release run PASS and 1.1 hand-off read back at ee36b3b"
13-relu-eco,pim_channel,sign-off,97.3,0,10.5,0,0,2057,"top ECO on clear sites with the other wires held and the new legs broken at 120 um, at 55a5753 in a clean clone: every check passes but its goals cells_added 224 (at most 220) and nets_rerouted 117 (at most 116), listed as open"
15-relu-trees,pim_channel,sign-off,101.1,0,10.5,0,0,2057,"top ECO with new cells drawn to the partitions' pins, working build at 074b7e9: bc_relu trees on the north strip, 220 cells added, 113 nets rerouted, every goal met; the run failed only on the two pending rows of record 13, which 20318a9 removes; prove-mutants-relu PASS on the patched RTL"
16-signoff-release-1.1-final,pim_channel,sign-off,101.1,0,10.5,0,0,2057,"make signoff from a fresh clone at 20318a9, 62 min: SIGNOFF PASS for all four configurations, every own check passing on both sets; at c5cf89e signoff run --release of pim_bank_pair-relu and pim_channel-relu PASS, make handoff handoff-check (1.1) and RELEASE=1.0.1 PASS"
09-relu-path,pim_bank_pair,timing trace,47.5,0,,,,,"release 1.1 worst path (lane 25, shift[1] to holding_byte[2]) against the same stages in 1.0, SS with sign-off's parasitics: 94.9 ps lost, 76.7 to the ReLU's AOI21 and AND2 and the rising endpoint, 14.4 to the sign net's new pins and wire, 3.7 to clock and shifter, none to the relu net; a mask from the accumulator's sign estimated at +74 ps"
17-ringlost-metal-fix,pim_channel,sign-off,25.3,0,10.3,0,0,2057,"release 1.2 metal fix on the 1.1 top at 0f63c2c: 48 spare gates and a spare flop, 94 nets rerouted on M2 to M5, no cell added, removed, resized or moved; estimate before the layout run +11.7/+10.6 ps; every sign-off check passes but record (first row); masks V1 to V4 and M2 to M5 changed"
18-signoff-release-1.2,pim_channel,sign-off,25.3,0,10.3,0,0,2057,"make signoff from a fresh clone at 0c51dec, 5,719 s: SIGNOFF PASS for all five configurations, every own check passing on the 1.0, 1.1 and 1.2 layouts; signoff run --release of pim_channel-ringlost PASS in the clone; 1.2 hand-off built and read back; CI PASS at 7b07f13 in 1,372 s"
19-bench-periods,pim_channel,bench sweep,,,,,,,"testbench at any clk period: make bench-sweep at a276a96, every run at 0.75 to 1.0 ns (7 periods) by seeds 1 to 16 in Verilator and the four-state simulator, 1,344 of 1,344 cases pass in 344 s on 6 processes (c053e35: 24 failed), and 960 of 960 at five more periods; the four failures traced to the bench clock rounding, edges that met and a reset at the instant of a ring edge; one model check loosened to the specification"
20-signoff-bench-periods,pim_channel,sign-off,25.3,0,10.3,0,0,2057,"make signoff THREADS=8 from a fresh clone at a276a96 with the testbench for any period, 5,716 s: SIGNOFF PASS for all five configurations, every own check passing; every released layout rebuilt byte for byte, record check passed with runs/signoff.csv unchanged; faults 6, 7 and 7 caught, mutants pass"
11-grade-9600,pim_bank_pair,sign-off,54.6,0,13.6,0,,3464,"release 2.0 at 0.833 ns (434490f to 2f87af6): synthesis -75.5 ps estimate, 52.3% start in the frozen core (floorplan bound raised from 52 to 54%); placed +21.3 ps with 1.2's RTL and +25.2 ps with the early ReLU mask and 37 spare groups, no SLVT; first routed run +40.6 ps in the layout timer, +54.6 ps setup and +13.6 ps hold at FF in its sign-off run, which was stopped after the timing checks; with mask and spares +55.2 ps in the layout timer"
21-grade-9600-trial,pim_channel,routing,7.6,0,12.2,0,,,"release 2.0 top at 0.833 ns in the 1.2 outline: synthesis -7.8 ps; placed +70.2 ps without spares and +24.8 ps with 19 spare groups in the spine, the worst a broadcast leg to partition 0; routed +25.7 and +7.6 ps in the layout timer, the worst scan_in[6] in func; M8 and M9 straps widened to 2.0 um (2.4 refused) at the 1.2 pitch, bump sites kept"
22-signoff-9600,pim_channel,sign-off,19.8,0,9.5,0,0,2038,"release 2.0 sign-off in the working build at 8f6c485 and b21b449: SIGNOFF PASS for pim_bank_pair_9600 (+52.3 ps setup, +13.3 ps hold, drop 0.41%/0.44%) and pim_channel_9600 (+19.8 ps, +9.5 ps, drop 2.22%/2.15%, 297.7 mW), no SLVT; the first top missed scan_in[1] by 2.8 ps, its layout timer 10 ps optimistic with the layout views, fixed by timing the partitions with their sign-off views and guard band and by weighing scan_in in the clock delay choice; make checks-9600 passed (flat +17.6 ps setup, +10.9 ps hold); 20 of 20 faults caught"
23-signoff-9600-input-buffers,pim_channel,sign-off,18.9,0,3.0,0,0,2154,"release 2.0 hand-off at f9bae25 failed the views against flat timing on the partition's bank read inputs (-18.1 ps against the 15 ps bar), their input buffers up to 93 um from the pins; moved back to the pins (96d231c): views -7.7 to -3.8 ps, partition +78.1 ps setup, top +18.9 ps and +3.0 ps hold, flat +11.4 ps and +4.3 ps; hand-off read back; make signoff THREADS=8 from a fresh clone of 96d231c brought forward to 9d77c35 PASS for all seven configurations and every own check in 8,470 s, then signoff run --release PASS for both 2.0 configurations; CI 1,543 s"
24-handoff-9600-clean,pim_channel,hand-off,18.9,0,3.0,0,0,2154,"release 2.0 hand-off from the clean clone of record 23 brought forward to 514e8aa: make handoff RELEASE=2.0 THREADS=8 wrote 32 files in 206 s, make handoff-check RELEASE=2.0 THREADS=8 passed all 76 read-back items, the five spoiled copies and the views against flat timing (-7.7 to -3.8 ps partition, -4.6 to -0.7 ps top) in 241 s; layouts those of record 23, final DEFs equal to the working build's"
25-resetfix-eco,pim_channel,sign-off,22.3,0,10.4,0,0,2058,"releases 1.2.1 and 2.0.1, the core reset mended, as functional ECOs on the 1.2 and 2.0 tops in the working build: the first patch (8,192 uniform patterns) missed 31 of 32 gated enables and failed equivalence on 394 registers and a port buffer; biased patterns found all; replacing the synchronizer registers in place left the ring stop untouched: 46 endpoints, 63/61 cells added and 54 removed, 194/184 nets rerouted, no start cell moved or resized, 0 router and antenna violations; sign-off setup and hold 1.2.1 +22.3/+10.4 ps, 2.0.1 +17.1/+2.8 ps; power 262.1 and 297.3 mW; figures recorded"
26-signoff-resetfix,pim_channel,sign-off,17.1,0,2.8,0,0,2155,"make signoff THREADS=8 from a fresh clone of 60b27e9 brought forward to 822eeb2: every layout rebuilt byte for byte, eight of nine configurations SIGNOFF PASS and every own check passed in 3 h 58 min; pim_channel_9600-resetfix failed faults for want of the carried fault patches, fixed in 7be17ce, and its whole run again in the same clone gave SIGNOFF PASS; flat 1.2.1 +17.7/+5.0 ps, 2.0.1 +7.3/+2.4 ps; 1.2.1 hand-off built and read back; CI 1,712 s beside it"
