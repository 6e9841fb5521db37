name,figure,value
upland_rx,bench_cycles,472037
upland_rx,bench_samples_per_cycle,4
upland_rx,cell_area_um2,1.16058e+06
upland_rx,core_area_um2,6.60147e+06
upland_rx,die_area_um2,6.80394e+06
upland_rx,excepted_endpoints,7752
upland_rx,exceptions,20
upland_rx,hold_slack_ns,0.096749
upland_rx,max_delays_ns,50
upland_rx,period_ns,10
upland_rx,power_mw,303.614
upland_rx,setup_slack_ns,0.302944
upland_rx,synth_cells,90264
upland_rx,timed_endpoints,91022
upland_rx,wire_length_um,5.45107e+06
upland_rx_evenrun,bench_cycles,472037
upland_rx_evenrun,bench_samples_per_cycle,4
upland_rx_evenrun,cell_area_um2,1.11313e+06
upland_rx_evenrun,core_area_um2,6.60147e+06
upland_rx_evenrun,die_area_um2,6.80394e+06
upland_rx_evenrun,excepted_endpoints,7752
upland_rx_evenrun,exceptions,20
upland_rx_evenrun,hold_slack_ns,0.099263
upland_rx_evenrun,max_delays_ns,50
upland_rx_evenrun,period_ns,10
upland_rx_evenrun,power_mw,300.26
upland_rx_evenrun,setup_slack_ns,0.316702
upland_rx_evenrun,synth_cells,85278
upland_rx_evenrun,timed_endpoints,89422
upland_rx_evenrun,wire_length_um,5.28034e+06
upland_rx_lenbound,bench_cycles,472037
upland_rx_lenbound,bench_samples_per_cycle,4
upland_rx_lenbound,cell_area_um2,1.1266e+06
upland_rx_lenbound,core_area_um2,6.60147e+06
upland_rx_lenbound,die_area_um2,6.80394e+06
upland_rx_lenbound,excepted_endpoints,7998
upland_rx_lenbound,exceptions,20
upland_rx_lenbound,hold_slack_ns,0.09948
upland_rx_lenbound,max_delays_ns,50
upland_rx_lenbound,period_ns,10
upland_rx_lenbound,power_mw,301.024
upland_rx_lenbound,setup_slack_ns,0.314727
upland_rx_lenbound,synth_cells,84516
upland_rx_lenbound,timed_endpoints,89914
upland_rx_lenbound,wire_length_um,5.31486e+06
upland_rx_spares,bench_cycles,472037
upland_rx_spares,bench_samples_per_cycle,4
upland_rx_spares,cell_area_um2,1.1266e+06
upland_rx_spares,core_area_um2,6.60147e+06
upland_rx_spares,die_area_um2,6.80394e+06
upland_rx_spares,excepted_endpoints,7998
upland_rx_spares,exceptions,20
upland_rx_spares,hold_slack_ns,0.09948
upland_rx_spares,max_delays_ns,50
upland_rx_spares,period_ns,10
upland_rx_spares,power_mw,301.022
upland_rx_spares,setup_slack_ns,0.314727
upland_rx_spares,synth_cells,85278
upland_rx_spares,timed_endpoints,89914
upland_rx_spares,wire_length_um,5.31347e+06
