name,figure,value
iqc,bench_interval,5
iqc,bench_update_cycles,708
iqc,cell_area_um2,9165.92
iqc,core_area_um2,23755.3
iqc,die_area_um2,25114.4
iqc,excepted_endpoints,308
iqc,exceptions,16
iqc,hold_slack_ns,0.01342
iqc,max_delays_ns,14.8889
iqc,period_ns,0.8889
iqc,power_mw,33.5389
iqc,setup_slack_ns,0.035573
iqc,synth_cells,58322
iqc,timed_endpoints,30580
iqc,update_margin_cycles,12
iqc,wire_length_um,391700
iqc_1_1,bench_interval,5
iqc_1_1,bench_update_cycles,708
iqc_1_1,cell_area_um2,9165.92
iqc_1_1,core_area_um2,23755.3
iqc_1_1,die_area_um2,25114.4
iqc_1_1,excepted_endpoints,308
iqc_1_1,exceptions,16
iqc_1_1,hold_slack_ns,0.01342
iqc_1_1,max_delays_ns,14.8889
iqc_1_1,period_ns,0.8889
iqc_1_1,power_mw,33.3799
iqc_1_1,setup_slack_ns,0.035572
iqc_1_1,synth_cells,58517
iqc_1_1,timed_endpoints,30580
iqc_1_1,update_margin_cycles,12
iqc_1_1,wire_length_um,391927
iqc_compact,bench_interval,5
iqc_compact,bench_update_cycles,708
iqc_compact,cell_area_um2,9166.29
iqc_compact,core_area_um2,20095
iqc_compact,die_area_um2,21346.6
iqc_compact,excepted_endpoints,308
iqc_compact,exceptions,16
iqc_compact,hold_slack_ns,0.014261
iqc_compact,max_delays_ns,14.8889
iqc_compact,period_ns,0.8889
iqc_compact,power_mw,33.2649
iqc_compact,setup_slack_ns,0.035251
iqc_compact,synth_cells,58517
iqc_compact,timed_endpoints,30580
iqc_compact,update_margin_cycles,12
iqc_compact,wire_length_um,373964
iqc_compact_fo,bench_interval,5
iqc_compact_fo,bench_update_cycles,708
iqc_compact_fo,cell_area_um2,10090.9
iqc_compact_fo,core_area_um2,20095
iqc_compact_fo,die_area_um2,21346.6
iqc_compact_fo,excepted_endpoints,308
iqc_compact_fo,exceptions,16
iqc_compact_fo,hold_slack_ns,0.013134
iqc_compact_fo,max_delays_ns,14.8889
iqc_compact_fo,period_ns,0.8889
iqc_compact_fo,power_mw,20.8037
iqc_compact_fo,setup_slack_ns,0.034234
iqc_compact_fo,synth_cells,63235
iqc_compact_fo,timed_endpoints,37272
iqc_compact_fo,update_margin_cycles,12
iqc_compact_fo,wire_length_um,406670
iqc_compact_lp,bench_interval,5
iqc_compact_lp,bench_update_cycles,708
iqc_compact_lp,cell_area_um2,9054.15
iqc_compact_lp,core_area_um2,20095
iqc_compact_lp,die_area_um2,21346.6
iqc_compact_lp,excepted_endpoints,308
iqc_compact_lp,exceptions,16
iqc_compact_lp,hold_slack_ns,0.011699
iqc_compact_lp,max_delays_ns,14.8889
iqc_compact_lp,period_ns,0.8889
iqc_compact_lp,power_mw,18.7305
iqc_compact_lp,setup_slack_ns,0.034436
iqc_compact_lp,synth_cells,57732
iqc_compact_lp,timed_endpoints,30592
iqc_compact_lp,update_margin_cycles,12
iqc_compact_lp,wire_length_um,369354
iqc_compact_sc,bench_interval,5
iqc_compact_sc,bench_update_cycles,708
iqc_compact_sc,cell_area_um2,9088.97
iqc_compact_sc,core_area_um2,20095
iqc_compact_sc,die_area_um2,21346.6
iqc_compact_sc,excepted_endpoints,308
iqc_compact_sc,exceptions,16
iqc_compact_sc,hold_slack_ns,0.012732
iqc_compact_sc,max_delays_ns,14.8889
iqc_compact_sc,period_ns,0.8889
iqc_compact_sc,power_mw,18.7526
iqc_compact_sc,setup_slack_ns,0.037438
iqc_compact_sc,synth_cells,58312
iqc_compact_sc,timed_endpoints,30592
iqc_compact_sc,update_margin_cycles,12
iqc_compact_sc,wire_length_um,371305
iqc_g1200,bench_interval,5
iqc_g1200,bench_update_cycles,708
iqc_g1200,cell_area_um2,9171.62
iqc_g1200,core_area_um2,23755.3
iqc_g1200,die_area_um2,25114.4
iqc_g1200,excepted_endpoints,308
iqc_g1200,exceptions,16
iqc_g1200,hold_slack_ns,0.014257
iqc_g1200,max_delays_ns,14.8333
iqc_g1200,period_ns,0.8333
iqc_g1200,power_mw,35.1058
iqc_g1200,setup_slack_ns,0.034466
iqc_g1200,synth_cells,57979
iqc_g1200,timed_endpoints,30580
iqc_g1200,update_margin_cycles,12
iqc_g1200,wire_length_um,393249
