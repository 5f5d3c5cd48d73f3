name,figure,value
nishio_fm,bench_event_cycles,2048
nishio_fm,cell_area_um2,269255
nishio_fm,core_area_um2,1.34574e+07
nishio_fm,die_area_um2,1.34771e+07
nishio_fm,excepted_endpoints,1190
nishio_fm,exceptions,10
nishio_fm,hold_slack_ns,0.0784
nishio_fm,max_delays_ns,8.695
nishio_fm,period_ns,8.695
nishio_fm,power_mw,112.898
nishio_fm,setup_slack_ns,0.092313
nishio_fm,synth_cells,8844
nishio_fm,timed_endpoints,10745
nishio_fm,wire_length_um,1.41304e+06
nishio_fm-eco,bench_event_cycles,2048
nishio_fm-eco,cell_area_um2,269620
nishio_fm-eco,core_area_um2,1.34574e+07
nishio_fm-eco,die_area_um2,1.34771e+07
nishio_fm-eco,excepted_endpoints,1190
nishio_fm-eco,exceptions,10
nishio_fm-eco,hold_slack_ns,0.078393
nishio_fm-eco,max_delays_ns,8.695
nishio_fm-eco,period_ns,8.695
nishio_fm-eco,power_mw,112.956
nishio_fm-eco,setup_slack_ns,0.092162
nishio_fm-eco,synth_cells,8844
nishio_fm-eco,timed_endpoints,10745
nishio_fm-eco,wire_length_um,1.4206e+06
volume_matcher,bench_event_cycles,2048
volume_matcher,cell_area_um2,565118
volume_matcher,core_area_um2,2.00861e+06
volume_matcher,die_area_um2,2.033e+06
volume_matcher,excepted_endpoints,0
volume_matcher,exceptions,4
volume_matcher,hold_slack_ns,0.082238
volume_matcher,period_ns,8.695
volume_matcher,power_mw,26.7444
volume_matcher,setup_slack_ns,0.266105
volume_matcher,synth_cells,26688
volume_matcher,timed_endpoints,21212
volume_matcher,wire_length_um,1.48525e+06
volume_matcher-eco,bench_event_cycles,2048
volume_matcher-eco,cell_area_um2,565890
volume_matcher-eco,core_area_um2,2.00861e+06
volume_matcher-eco,die_area_um2,2.033e+06
volume_matcher-eco,excepted_endpoints,0
volume_matcher-eco,exceptions,4
volume_matcher-eco,hold_slack_ns,0.082247
volume_matcher-eco,period_ns,8.695
volume_matcher-eco,power_mw,26.7586
volume_matcher-eco,setup_slack_ns,0.250049
volume_matcher-eco,synth_cells,26559
volume_matcher-eco,timed_endpoints,21218
volume_matcher-eco,wire_length_um,1.49704e+06
