name,figure,value
shdsl_ec_chip,bench_loop_cycles,10
shdsl_ec_chip,bench_symbol_cycles,91
shdsl_ec_chip,cell_area_um2,903945
shdsl_ec_chip,core_area_um2,3.60415e+06
shdsl_ec_chip,die_area_um2,6.76e+06
shdsl_ec_chip,excepted_endpoints,139
shdsl_ec_chip,exceptions,16
shdsl_ec_chip,hold_slack_ns,0.075153
shdsl_ec_chip,max_delays_ns,27.518
shdsl_ec_chip,period_ns,7.518
shdsl_ec_chip,power_mw,275.715
shdsl_ec_chip,setup_slack_ns,0.40066
shdsl_ec_chip,synth_cells,34792
shdsl_ec_chip,timed_endpoints,28888
shdsl_ec_chip,wire_length_um,2.68657e+06
shdsl_ec_chip_dc_read,bench_loop_cycles,10
shdsl_ec_chip_dc_read,bench_symbol_cycles,91
shdsl_ec_chip_dc_read,cell_area_um2,899151
shdsl_ec_chip_dc_read,core_area_um2,3.60415e+06
shdsl_ec_chip_dc_read,die_area_um2,6.76e+06
shdsl_ec_chip_dc_read,excepted_endpoints,139
shdsl_ec_chip_dc_read,exceptions,16
shdsl_ec_chip_dc_read,hold_slack_ns,0.096885
shdsl_ec_chip_dc_read,max_delays_ns,27.518
shdsl_ec_chip_dc_read,period_ns,7.518
shdsl_ec_chip_dc_read,power_mw,274.941
shdsl_ec_chip_dc_read,setup_slack_ns,0.063283
shdsl_ec_chip_dc_read,synth_cells,34768
shdsl_ec_chip_dc_read,timed_endpoints,28876
shdsl_ec_chip_dc_read,wire_length_um,2.59257e+06
