# Antenna repair after global routing

# Repair to a ratio 20% under the limit, because the router's own check
# counts some long nets more kindly than the kit's deck does.
# Repair with diodes alone. With jumpers, the installed global router's reroute
# after the diodes of the next iteration can abort with a heap underflow in its
# 3D maze route (GRT-0183, seen on route_19's first attempt).
repair_antennas -iterations 5 -ratio_margin 20 -diode_only
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
