name,figure,value
tenonel_smc,bench_chips_per_cycle,4
tenonel_smc,bench_cycles,60547
tenonel_smc,bench_power_from_ns,183581
tenonel_smc,bench_power_to_ns,192331
tenonel_smc,cell_area_um2,2.4374e+06
tenonel_smc,core_area_um2,4.78873e+06
tenonel_smc,die_area_um2,5.23288e+06
tenonel_smc,die_aspect,1.40254
tenonel_smc,excepted_endpoints,130
tenonel_smc,exceptions,13
tenonel_smc,hold_slack_ns,0.035878
tenonel_smc,max_delays_ns,18.75
tenonel_smc,period_ns,6.25
tenonel_smc,power_mw,317.998
tenonel_smc,setup_slack_ns,0.061436
tenonel_smc,synth_cells,105638
tenonel_smc,timed_endpoints,206401
tenonel_smc,wire_length_um,8.0299e+06
tenonel_smc-eco,bench_chips_per_cycle,4
tenonel_smc-eco,bench_cycles,60551
tenonel_smc-eco,bench_power_from_ns,183581
tenonel_smc-eco,bench_power_to_ns,192331
tenonel_smc-eco,cell_area_um2,2.1831e+06
tenonel_smc-eco,core_area_um2,4.78873e+06
tenonel_smc-eco,die_area_um2,5.23288e+06
tenonel_smc-eco,die_aspect,1.40254
tenonel_smc-eco,excepted_endpoints,124
tenonel_smc-eco,exceptions,13
tenonel_smc-eco,hold_slack_ns,0.070932
tenonel_smc-eco,max_delays_ns,18.75
tenonel_smc-eco,period_ns,6.25
tenonel_smc-eco,power_mw,304.667
tenonel_smc-eco,setup_slack_ns,0.063284
tenonel_smc-eco,synth_cells,93896
tenonel_smc-eco,timed_endpoints,180464
tenonel_smc-eco,wire_length_um,7.63444e+06
