name,figure,value
volume_matcher,bench_event_cycles,2048
volume_matcher,cell_area_um2,593055
volume_matcher,core_area_um2,2.00861e+06
volume_matcher,die_area_um2,2.033e+06
volume_matcher,excepted_endpoints,0
volume_matcher,exceptions,4
volume_matcher,hold_slack_ns,0.021358
volume_matcher,period_ns,8.695
volume_matcher,power_mw,24.2645
volume_matcher,setup_slack_ns,0.187613
volume_matcher,synth_cells,26688
volume_matcher,timed_endpoints,21212
volume_matcher,wire_length_um,1.48335e+06
