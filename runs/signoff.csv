name,figure,value
chlorite_btp,bench_beams,3
chlorite_btp,bench_grid_cycles,22016
chlorite_btp,bench_iteration_cycles,305
chlorite_btp,bench_snapshot_cycles,256
chlorite_btp,cell_area_um2,1.03095e+06
chlorite_btp,core_area_um2,1.22567e+07
chlorite_btp,die_area_um2,1.23177e+07
chlorite_btp,excepted_endpoints,4130
chlorite_btp,exceptions,21
chlorite_btp,grid_rate,66048
chlorite_btp,hold_slack_ns,0.014202
chlorite_btp,max_delays_ns,27.41
chlorite_btp,period_ns,7.41
chlorite_btp,power_mw,221.106
chlorite_btp,setup_slack_ns,0
chlorite_btp,synth_cells,51044
chlorite_btp,timed_endpoints,31661
chlorite_btp,wire_length_um,4.18139e+06
cov_partition,bench_beams,3
cov_partition,bench_grid_cycles,22016
cov_partition,bench_iteration_cycles,305
cov_partition,bench_snapshot_cycles,256
cov_partition,cell_area_um2,357379
cov_partition,core_area_um2,1.39474e+06
cov_partition,die_area_um2,1.41497e+06
cov_partition,excepted_endpoints,4
cov_partition,exceptions,5
cov_partition,hold_slack_ns,0.052739
cov_partition,period_ns,7.41
cov_partition,power_mw,35.7569
cov_partition,setup_slack_ns,0.404692
cov_partition,synth_cells,21318
cov_partition,timed_endpoints,8416
cov_partition,wire_length_um,1.05954e+06
