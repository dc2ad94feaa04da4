name,figure,value
guillemot_saq,bench_sb_cycles,4106
guillemot_saq,cell_area_um2,11712
guillemot_saq,core_area_um2,41950.5
guillemot_saq,die_area_um2,43745.4
guillemot_saq,excepted_endpoints,4676
guillemot_saq,exceptions,30
guillemot_saq,hold_slack_ns,0.000898
guillemot_saq,logic_power_mw,15.9523
guillemot_saq,max_delays_ns,5.227
guillemot_saq,period_ns,0.909
guillemot_saq,power_mw,32.9848
guillemot_saq,setup_slack_ns,0.098735
guillemot_saq,synth_cells,64954
guillemot_saq,timed_endpoints,117284
guillemot_saq,wire_length_um,830633
guillemot_saq_4k144,bench_sb_cycles,4106
guillemot_saq_4k144,cell_area_um2,11940.7
guillemot_saq_4k144,core_area_um2,41950.5
guillemot_saq_4k144,die_area_um2,43745.4
guillemot_saq_4k144,excepted_endpoints,4676
guillemot_saq_4k144,exceptions,30
guillemot_saq_4k144,hold_slack_ns,0.001319
guillemot_saq_4k144,logic_power_mw,19.7546
guillemot_saq_4k144,max_delays_ns,4.759
guillemot_saq_4k144,period_ns,0.753
guillemot_saq_4k144,power_mw,36.7874
guillemot_saq_4k144,setup_slack_ns,0.036122
guillemot_saq_4k144,synth_cells,65445
guillemot_saq_4k144,timed_endpoints,117288
guillemot_saq_4k144,wire_length_um,854958
