name,figure,value
emuwren_ord,bench_release_per_cycle,2
emuwren_ord,bench_unblocked_latency_cycles,10
emuwren_ord,cell_area_um2,10424.6
emuwren_ord,core_area_um2,44113.2
emuwren_ord,die_area_um2,46147.4
emuwren_ord,excepted_endpoints,26
emuwren_ord,exceptions,15
emuwren_ord,hold_slack_ns,0.008189
emuwren_ord,max_delays_ns,0.5
emuwren_ord,period_ns,1
emuwren_ord,power_mw,88.6706
emuwren_ord,setup_slack_ns,0.030825
emuwren_ord,synth_cells,57955
emuwren_ord,timed_endpoints,95813
emuwren_ord,wire_length_um,908868
