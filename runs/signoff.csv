name,figure,value
otu4_tx,bench_line_mbps,111810
otu4_tx,cell_area_um2,9576.28
otu4_tx,core_area_um2,54419.6
otu4_tx,die_area_um2,56453.8
otu4_tx,excepted_endpoints,436
otu4_tx,exceptions,11
otu4_tx,hold_slack_ns,0.012053
otu4_tx,max_delays_ns,1
otu4_tx,period_ns,1
otu4_tx,power_mw,106.43
otu4_tx,setup_slack_ns,0.117952
otu4_tx,synth_cells,45781
otu4_tx,timed_endpoints,84164
otu4_tx,wire_length_um,600061
otu4_tx_1_2,bench_line_mbps,111810
otu4_tx_1_2,cell_area_um2,9448.29
otu4_tx_1_2,core_area_um2,54419.6
otu4_tx_1_2,die_area_um2,56453.8
otu4_tx_1_2,excepted_endpoints,436
otu4_tx_1_2,exceptions,12
otu4_tx_1_2,hold_slack_ns,0.012274
otu4_tx_1_2,max_delays_ns,1
otu4_tx_1_2,period_ns,1
otu4_tx_1_2,power_mw,105.6
otu4_tx_1_2,setup_slack_ns,0.149166
otu4_tx_1_2,synth_cells,45789
otu4_tx_1_2,timed_endpoints,68506
otu4_tx_1_2,wire_length_um,584421
otu4_tx_1_3,bench_line_mbps,111810
otu4_tx_1_3,cell_area_um2,9448.29
otu4_tx_1_3,core_area_um2,54419.6
otu4_tx_1_3,die_area_um2,56453.8
otu4_tx_1_3,excepted_endpoints,436
otu4_tx_1_3,exceptions,11
otu4_tx_1_3,hold_slack_ns,0.012274
otu4_tx_1_3,max_delays_ns,1
otu4_tx_1_3,period_ns,1
otu4_tx_1_3,power_mw,105.6
otu4_tx_1_3,setup_slack_ns,0.149166
otu4_tx_1_3,synth_cells,45789
otu4_tx_1_3,timed_endpoints,84346
otu4_tx_1_3,wire_length_um,584421
otu4_tx_1_4,bench_line_mbps,111810
otu4_tx_1_4,cell_area_um2,9548.16
otu4_tx_1_4,core_area_um2,54419.6
otu4_tx_1_4,die_area_um2,56453.8
otu4_tx_1_4,excepted_endpoints,436
otu4_tx_1_4,exceptions,11
otu4_tx_1_4,hold_slack_ns,0.012385
otu4_tx_1_4,max_delays_ns,1
otu4_tx_1_4,period_ns,1
otu4_tx_1_4,power_mw,105.689
otu4_tx_1_4,setup_slack_ns,0.150345
otu4_tx_1_4,synth_cells,45789
otu4_tx_1_4,timed_endpoints,84346
otu4_tx_1_4,wire_length_um,585441
otu4_tx_1_5,bench_line_mbps,111810
otu4_tx_1_5,cell_area_um2,9548.16
otu4_tx_1_5,core_area_um2,54419.6
otu4_tx_1_5,die_area_um2,56453.8
otu4_tx_1_5,excepted_endpoints,436
otu4_tx_1_5,exceptions,11
otu4_tx_1_5,hold_slack_ns,0.012373
otu4_tx_1_5,max_delays_ns,1
otu4_tx_1_5,period_ns,1
otu4_tx_1_5,power_mw,105.705
otu4_tx_1_5,setup_slack_ns,0.150184
otu4_tx_1_5,synth_cells,45745
otu4_tx_1_5,timed_endpoints,84346
otu4_tx_1_5,wire_length_um,586645
otu4_tx_1_6,bench_line_mbps,111810
otu4_tx_1_6,cell_area_um2,9548.16
otu4_tx_1_6,core_area_um2,54419.6
otu4_tx_1_6,die_area_um2,56453.8
otu4_tx_1_6,excepted_endpoints,436
otu4_tx_1_6,exceptions,11
otu4_tx_1_6,hold_slack_ns,0.012386
otu4_tx_1_6,max_delays_ns,1
otu4_tx_1_6,period_ns,1
otu4_tx_1_6,power_mw,105.705
otu4_tx_1_6,setup_slack_ns,0.150129
otu4_tx_1_6,synth_cells,45745
otu4_tx_1_6,timed_endpoints,84346
otu4_tx_1_6,wire_length_um,586683
otu4_tx_eco1,bench_line_mbps,111810
otu4_tx_eco1,cell_area_um2,10326.2
otu4_tx_eco1,core_area_um2,54419.6
otu4_tx_eco1,die_area_um2,56453.8
otu4_tx_eco1,excepted_endpoints,436
otu4_tx_eco1,exceptions,12
otu4_tx_eco1,hold_slack_ns,0.014532
otu4_tx_eco1,max_delays_ns,1
otu4_tx_eco1,period_ns,1
otu4_tx_eco1,power_mw,106.448
otu4_tx_eco1,setup_slack_ns,0.105112
otu4_tx_eco1,synth_cells,45789
otu4_tx_eco1,timed_endpoints,68506
otu4_tx_eco1,wire_length_um,565010
