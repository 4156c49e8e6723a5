name,figure,value
alassio_smi,bench_cycles_per_tone,13.25
alassio_smi,bench_lanes,4
alassio_smi,cell_area_um2,27928.4
alassio_smi,core_area_um2,59904.6
alassio_smi,die_area_um2,62037.9
alassio_smi,die_aspect,1.00543
alassio_smi,excepted_endpoints,144
alassio_smi,exceptions,14
alassio_smi,hold_slack_ns,0.007147
alassio_smi,max_delays_ns,10.941
alassio_smi,period_ns,0.941
alassio_smi,power_mw,118.203
alassio_smi,setup_slack_ns,0.004526
alassio_smi,synth_cells,167083
alassio_smi,timed_endpoints,118636
alassio_smi,tone_lane_cycles,53
alassio_smi,wire_length_um,1.10006e+06
