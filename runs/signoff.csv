name,figure,value
shdsl_ec_chip,bench_loop_cycles,10
shdsl_ec_chip,bench_symbol_cycles,91
shdsl_ec_chip,cell_area_um2,901684
shdsl_ec_chip,core_area_um2,3.30763e+06
shdsl_ec_chip,die_area_um2,6.3504e+06
shdsl_ec_chip,excepted_endpoints,139
shdsl_ec_chip,exceptions,16
shdsl_ec_chip,hold_slack_ns,0.059045
shdsl_ec_chip,max_delays_ns,27.518
shdsl_ec_chip,period_ns,7.518
shdsl_ec_chip,setup_slack_ns,0.05143
shdsl_ec_chip,synth_cells,34664
shdsl_ec_chip,timed_endpoints,28684
shdsl_ec_chip,wire_length_um,2.73285e+06
