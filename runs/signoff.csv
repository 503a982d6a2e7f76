name,figure,value
fcp_bank,bench_lookup_mlps,1062.2
fcp_bank,bench_pin_latency_cycles,11
fcp_bank,cell_area_um2,4175.26
fcp_bank,core_area_um2,27376.5
fcp_bank,die_area_um2,28130.2
fcp_bank,excepted_endpoints,0
fcp_bank,exceptions,4
fcp_bank,hold_slack_ns,0.002395
fcp_bank,period_ns,0.941
fcp_bank,power_mw,41.2936
fcp_bank,setup_slack_ns,0.024442
fcp_bank,synth_cells,25258
fcp_bank,timed_endpoints,22248
fcp_bank,wire_length_um,257186
fcp_bank_eco1,bench_lookup_mlps,1062.2
fcp_bank_eco1,bench_pin_latency_cycles,11
fcp_bank_eco1,cell_area_um2,4193.57
fcp_bank_eco1,core_area_um2,27376.5
fcp_bank_eco1,die_area_um2,28130.2
fcp_bank_eco1,excepted_endpoints,0
fcp_bank_eco1,exceptions,4
fcp_bank_eco1,hold_slack_ns,0.004842
fcp_bank_eco1,period_ns,0.941
fcp_bank_eco1,power_mw,41.3471
fcp_bank_eco1,setup_slack_ns,0.045952
fcp_bank_eco1,synth_cells,25008
fcp_bank_eco1,timed_endpoints,22268
fcp_bank_eco1,wire_length_um,264852
visor_fcp,bench_lookup_mlps,1062.2
visor_fcp,bench_pin_latency_cycles,11
visor_fcp,cell_area_um2,7848.15
visor_fcp,core_area_um2,131031
visor_fcp,die_area_um2,131031
visor_fcp,excepted_endpoints,508
visor_fcp,exceptions,20
visor_fcp,hold_slack_ns,0.005895
visor_fcp,max_delays_ns,0.941
visor_fcp,period_ns,0.941
visor_fcp,power_mw,213.437
visor_fcp,setup_slack_ns,0.006172
visor_fcp,synth_cells,48615
visor_fcp,timed_endpoints,41106
visor_fcp,wire_length_um,578461
visor_fcp_eco1,bench_lookup_mlps,1062.2
visor_fcp_eco1,bench_pin_latency_cycles,11
visor_fcp_eco1,cell_area_um2,7848.15
visor_fcp_eco1,core_area_um2,131031
visor_fcp_eco1,die_area_um2,131031
visor_fcp_eco1,excepted_endpoints,508
visor_fcp_eco1,exceptions,20
visor_fcp_eco1,hold_slack_ns,0.005895
visor_fcp_eco1,max_delays_ns,0.941
visor_fcp_eco1,period_ns,0.941
visor_fcp_eco1,power_mw,213.65
visor_fcp_eco1,setup_slack_ns,0.006172
visor_fcp_eco1,synth_cells,48615
visor_fcp_eco1,timed_endpoints,41106
visor_fcp_eco1,wire_length_um,578461
visor_fcp_eco2,bench_lookup_mlps,1062.2
visor_fcp_eco2,bench_pin_latency_cycles,11
visor_fcp_eco2,cell_area_um2,7887.98
visor_fcp_eco2,core_area_um2,131031
visor_fcp_eco2,die_area_um2,131031
visor_fcp_eco2,excepted_endpoints,508
visor_fcp_eco2,exceptions,20
visor_fcp_eco2,hold_slack_ns,0.005779
visor_fcp_eco2,max_delays_ns,0.941
visor_fcp_eco2,period_ns,0.941
visor_fcp_eco2,power_mw,213.483
visor_fcp_eco2,setup_slack_ns,0.003475
visor_fcp_eco2,synth_cells,49070
visor_fcp_eco2,timed_endpoints,41196
visor_fcp_eco2,wire_length_um,581863
