name,figure,value
dcr,bench_refresh_dsp_cycles,5602
dcr,cell_area_um2,502476
dcr,core_area_um2,5.80851e+06
dcr,die_area_um2,5.91026e+06
dcr,excepted_endpoints,920
dcr,exceptions,18
dcr,hold_slack_ns,0.051131
dcr,max_delays_ns,10
dcr,period_ns,12.5
dcr,power_mw,99.0822
dcr,setup_slack_ns,0.856359
dcr,synth_cells,39813
dcr,timed_endpoints,39386
dcr,wire_length_um,3.12089e+06
dcr_compact,bench_refresh_dsp_cycles,5602
dcr_compact,cell_area_um2,529420
dcr_compact,core_area_um2,4.20734e+06
dcr_compact,die_area_um2,4.29401e+06
dcr_compact,excepted_endpoints,920
dcr_compact,exceptions,18
dcr_compact,hold_slack_ns,0.045092
dcr_compact,max_delays_ns,10
dcr_compact,period_ns,12.5
dcr_compact,power_mw,76.0032
dcr_compact,setup_slack_ns,1.07503
dcr_compact,synth_cells,40681
dcr_compact,timed_endpoints,39960
dcr_compact,wire_length_um,3.04901e+06
dcr_compact_half,bench_refresh_dsp_cycles,5598
dcr_compact_half,cell_area_um2,529420
dcr_compact_half,core_area_um2,4.20734e+06
dcr_compact_half,die_area_um2,4.29401e+06
dcr_compact_half,excepted_endpoints,920
dcr_compact_half,exceptions,18
dcr_compact_half,hold_slack_ns,0.045092
dcr_compact_half,max_delays_ns,10
dcr_compact_half,period_ns,12.5
dcr_compact_half,power_mw,60.6677
dcr_compact_half,setup_slack_ns,1.07503
dcr_compact_half,synth_cells,40681
dcr_compact_half,timed_endpoints,39960
dcr_compact_half,wire_length_um,3.04901e+06
dcr_eco1,bench_refresh_dsp_cycles,5602
dcr_eco1,cell_area_um2,507644
dcr_eco1,core_area_um2,5.80851e+06
dcr_eco1,die_area_um2,5.91026e+06
dcr_eco1,excepted_endpoints,920
dcr_eco1,exceptions,18
dcr_eco1,hold_slack_ns,0.051284
dcr_eco1,max_delays_ns,10
dcr_eco1,period_ns,12.5
dcr_eco1,power_mw,99.1236
dcr_eco1,setup_slack_ns,0.856359
dcr_eco1,synth_cells,40000
dcr_eco1,timed_endpoints,39386
dcr_eco1,wire_length_um,3.18976e+06
dcr_lp,bench_refresh_dsp_cycles,5602
dcr_lp,cell_area_um2,527657
dcr_lp,core_area_um2,5.80851e+06
dcr_lp,die_area_um2,5.91026e+06
dcr_lp,excepted_endpoints,932
dcr_lp,exceptions,18
dcr_lp,hold_slack_ns,0.034797
dcr_lp,max_delays_ns,10
dcr_lp,period_ns,12.5
dcr_lp,power_mw,75.6658
dcr_lp,setup_slack_ns,0.964489
dcr_lp,synth_cells,40057
dcr_lp,timed_endpoints,39440
dcr_lp,wire_length_um,3.18523e+06
dcr_lp_half,bench_refresh_dsp_cycles,5598
dcr_lp_half,cell_area_um2,527657
dcr_lp_half,core_area_um2,5.80851e+06
dcr_lp_half,die_area_um2,5.91026e+06
dcr_lp_half,excepted_endpoints,932
dcr_lp_half,exceptions,18
dcr_lp_half,hold_slack_ns,0.034797
dcr_lp_half,max_delays_ns,10
dcr_lp_half,period_ns,12.5
dcr_lp_half,power_mw,61.0673
dcr_lp_half,setup_slack_ns,0.964489
dcr_lp_half,synth_cells,40057
dcr_lp_half,timed_endpoints,39440
dcr_lp_half,wire_length_um,3.18523e+06
dcr_meco1,bench_refresh_dsp_cycles,5602
dcr_meco1,cell_area_um2,524268
dcr_meco1,core_area_um2,5.80851e+06
dcr_meco1,die_area_um2,5.91026e+06
dcr_meco1,excepted_endpoints,920
dcr_meco1,exceptions,18
dcr_meco1,hold_slack_ns,0.051222
dcr_meco1,max_delays_ns,10
dcr_meco1,period_ns,12.5
dcr_meco1,power_mw,99.1235
dcr_meco1,setup_slack_ns,0.856359
dcr_meco1,synth_cells,39926
dcr_meco1,timed_endpoints,39386
dcr_meco1,wire_length_um,3.20157e+06
dcr_spare,bench_refresh_dsp_cycles,5602
dcr_spare,cell_area_um2,524268
dcr_spare,core_area_um2,5.80851e+06
dcr_spare,die_area_um2,5.91026e+06
dcr_spare,excepted_endpoints,920
dcr_spare,exceptions,18
dcr_spare,hold_slack_ns,0.051222
dcr_spare,max_delays_ns,10
dcr_spare,period_ns,12.5
dcr_spare,power_mw,99.1253
dcr_spare,setup_slack_ns,0.856359
dcr_spare,synth_cells,40000
dcr_spare,timed_endpoints,39386
dcr_spare,wire_length_um,3.20102e+06
