name,figure,value
guillemot_saq,bench_sb_cycles,4106
guillemot_saq,cell_area_um2,11785.6
guillemot_saq,core_area_um2,41950.5
guillemot_saq,die_area_um2,43745.4
guillemot_saq,excepted_endpoints,4680
guillemot_saq,exceptions,29
guillemot_saq,hold_slack_ns,0.004792
guillemot_saq,logic_power_mw,15.911
guillemot_saq,max_delays_ns,5.227
guillemot_saq,period_ns,0.909
guillemot_saq,power_mw,32.9435
guillemot_saq,setup_slack_ns,0.12446
guillemot_saq,synth_cells,64815
guillemot_saq,timed_endpoints,117297
guillemot_saq,wire_length_um,849935
guillemot_saq_4k144,bench_sb_cycles,4106
guillemot_saq_4k144,cell_area_um2,12002.8
guillemot_saq_4k144,core_area_um2,41950.5
guillemot_saq_4k144,die_area_um2,43745.4
guillemot_saq_4k144,excepted_endpoints,4680
guillemot_saq_4k144,exceptions,29
guillemot_saq_4k144,hold_slack_ns,0.003775
guillemot_saq_4k144,logic_power_mw,19.693
guillemot_saq_4k144,max_delays_ns,4.759
guillemot_saq_4k144,period_ns,0.753
guillemot_saq_4k144,power_mw,36.7258
guillemot_saq_4k144,setup_slack_ns,0.036814
guillemot_saq_4k144,synth_cells,65524
guillemot_saq_4k144,timed_endpoints,117297
guillemot_saq_4k144,wire_length_um,834263
