name,figure,value
dalkey_ssr,bench_sector_stubs_per_crossing,48
dalkey_ssr,cell_area_um2,4807.01
dalkey_ssr,core_area_um2,79432.4
dalkey_ssr,die_area_um2,80196.2
dalkey_ssr,excepted_endpoints,498
dalkey_ssr,exceptions,14
dalkey_ssr,hold_slack_ns,0.007893
dalkey_ssr,max_delays_ns,1.341
dalkey_ssr,period_ns,0.891
dalkey_ssr,power_mw,87.0567
dalkey_ssr,setup_slack_ns,0.060475
dalkey_ssr,synth_cells,21359
dalkey_ssr,timed_endpoints,49994
dalkey_ssr,wire_length_um,326932
dalkey_ssr_eco,bench_sector_stubs_per_crossing,48
dalkey_ssr_eco,cell_area_um2,4807.14
dalkey_ssr_eco,core_area_um2,79432.4
dalkey_ssr_eco,die_area_um2,80196.2
dalkey_ssr_eco,excepted_endpoints,498
dalkey_ssr_eco,exceptions,14
dalkey_ssr_eco,hold_slack_ns,0.003571
dalkey_ssr_eco,max_delays_ns,1.341
dalkey_ssr_eco,period_ns,0.891
dalkey_ssr_eco,power_mw,72.4097
dalkey_ssr_eco,setup_slack_ns,0.063677
dalkey_ssr_eco,synth_cells,21004
dalkey_ssr_eco,timed_endpoints,49866
dalkey_ssr_eco,wire_length_um,324090
ssr_port,bench_sector_stubs_per_crossing,48
ssr_port,cell_area_um2,4332.93
ssr_port,core_area_um2,6873.13
ssr_port,die_area_um2,7072.93
ssr_port,excepted_endpoints,10783
ssr_port,exceptions,19
ssr_port,hold_slack_ns,0.006711
ssr_port,max_delays_ns,6.291
ssr_port,period_ns,0.891
ssr_port,power_mw,1.72735
ssr_port,setup_slack_ns,0.018343
ssr_port,synth_cells,20111
ssr_port,timed_endpoints,51073
ssr_port,wire_length_um,143172
ssr_port_eco,bench_sector_stubs_per_crossing,48
ssr_port_eco,cell_area_um2,4390.62
ssr_port_eco,core_area_um2,6873.13
ssr_port_eco,die_area_um2,7072.93
ssr_port_eco,excepted_endpoints,10928
ssr_port_eco,exceptions,19
ssr_port_eco,hold_slack_ns,8.5e-05
ssr_port_eco,max_delays_ns,6.291
ssr_port_eco,period_ns,0.891
ssr_port_eco,power_mw,5.84533
ssr_port_eco,setup_slack_ns,0.019232
ssr_port_eco,synth_cells,20244
ssr_port_eco,timed_endpoints,51647
ssr_port_eco,wire_length_um,149173
