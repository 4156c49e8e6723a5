name,figure,value
alassio_smi,bench_cycles_per_tone,13.25
alassio_smi,bench_lanes,4
alassio_smi,cell_area_um2,28156.9
alassio_smi,core_area_um2,59904.6
alassio_smi,die_area_um2,62037.9
alassio_smi,excepted_endpoints,152
alassio_smi,exceptions,14
alassio_smi,hold_slack_ns,-0.034513
alassio_smi,max_delays_ns,10.941
alassio_smi,period_ns,0.941
alassio_smi,power_mw,120.967
alassio_smi,setup_slack_ns,-0.359879
alassio_smi,synth_cells,171422
alassio_smi,timed_endpoints,118124
alassio_smi,tone_lane_cycles,53
alassio_smi,wire_length_um,1.24489e+06
