name,figure,value
cayambe_acq,bench_lanes,16
cayambe_acq,bench_satellite_cycles,8196
cayambe_acq,cell_area_um2,400951
cayambe_acq,core_area_um2,5.70203e+06
cayambe_acq,die_area_um2,5.75549e+06
cayambe_acq,excepted_endpoints,786
cayambe_acq,exceptions,13
cayambe_acq,hold_slack_ns,0.049517
cayambe_acq,max_delays_ns,116.89
cayambe_acq,period_ns,12.715
cayambe_acq,power_mw,102.49
cayambe_acq,satellite_cycles_at_32_lanes,4098
cayambe_acq,setup_slack_ns,0.346581
cayambe_acq,synth_cells,35985
cayambe_acq,timed_endpoints,26504
cayambe_acq,wire_length_um,1.97474e+06
cayambe_acq_eco,bench_lanes,16
cayambe_acq_eco,bench_satellite_cycles,8196
cayambe_acq_eco,cell_area_um2,402701
cayambe_acq_eco,core_area_um2,5.70203e+06
cayambe_acq_eco,die_area_um2,5.75549e+06
cayambe_acq_eco,eco_changed_pct,0.697372
cayambe_acq_eco,excepted_endpoints,786
cayambe_acq_eco,exceptions,13
cayambe_acq_eco,hold_slack_ns,0.047832
cayambe_acq_eco,max_delays_ns,116.89
cayambe_acq_eco,period_ns,12.715
cayambe_acq_eco,power_mw,102.882
cayambe_acq_eco,satellite_cycles_at_32_lanes,4098
cayambe_acq_eco,setup_slack_ns,0.159178
cayambe_acq_eco,synth_cells,35985
cayambe_acq_eco,timed_endpoints,26504
cayambe_acq_eco,wire_length_um,1.97618e+06
