name,figure,value
hpp,bench_host_gbps,68.3
hpp,cell_area_um2,14363.2
hpp,core_area_um2,43082.2
hpp,die_area_um2,44008.3
hpp,excepted_endpoints,3812
hpp,exceptions,32
hpp,hold_slack_ns,-0.010788
hpp,max_delays_ns,8.57
hpp,multicycles,-1
hpp,period_ns,0.937
hpp,power_mw,149.216
hpp,setup_slack_ns,0.001258
hpp,synth_cells,69180
hpp,timed_endpoints,74824
hpp,wire_length_um,1.23139e+06
