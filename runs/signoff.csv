name,figure,value
nishio_fm,bench_event_cycles,2048
nishio_fm,cell_area_um2,269939
nishio_fm,core_area_um2,1.34574e+07
nishio_fm,die_area_um2,1.34771e+07
nishio_fm,excepted_endpoints,1208
nishio_fm,exceptions,10
nishio_fm,hold_slack_ns,0.09437
nishio_fm,max_delays_ns,8.695
nishio_fm,period_ns,8.695
nishio_fm,power_mw,113.038
nishio_fm,setup_slack_ns,0.161336
nishio_fm,synth_cells,8844
nishio_fm,timed_endpoints,10754
nishio_fm,wire_length_um,1.40945e+06
volume_matcher,bench_event_cycles,2048
volume_matcher,cell_area_um2,564879
volume_matcher,core_area_um2,2.00861e+06
volume_matcher,die_area_um2,2.033e+06
volume_matcher,excepted_endpoints,0
volume_matcher,exceptions,4
volume_matcher,hold_slack_ns,0.082579
volume_matcher,period_ns,8.695
volume_matcher,power_mw,26.7354
volume_matcher,setup_slack_ns,0.265317
volume_matcher,synth_cells,26688
volume_matcher,timed_endpoints,21212
volume_matcher,wire_length_um,1.48551e+06
