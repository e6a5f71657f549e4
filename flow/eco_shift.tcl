# Hold repair in scan shift and detailed routing of the repaired layout
#
# Runs after flow/eco.tcl ('make eco') on its 5_4_eco_placed.odb, whose nets
# are unrouted. The flow and the first repair time the functional clocks,
# which are asynchronous, so a path from one clock's flops to the other's has
# no hold check there. In scan shift both clock pads take one tester
# waveform, and such a path is timed: route_13 and route_14 each left one hold
# miss of about 25 ps at the fast corner on a FIFO word read across the
# clocks. This session times the layout with the scan shift constraints on
# fresh global routes, repairs hold where it misses, and then routes the whole
# design in detail, since flow/eco.tcl left every net unrouted.
# A path that misses hold only in shift is a scan link or a crossing. Neither
# is near its setup bound in the functional mode (a crossing is bounded to one
# core_clk period), so the few delay cells added cannot break setup there.

set flow_dir [file dirname [file normalize [info script]]]
source $::env(SCRIPTS_DIR)/load.tcl

# Read the scan shift constraints alone
# The flow's constraints would keep their crossing exceptions, so the session
# reads a copy of the scan shift constraints placed beside the layout.
set ::clock_tree_built 1
file copy -force $::env(SHIFT_SDC_FILE) $::env(RESULTS_DIR)/5_5_scan_shift.sdc
load_design 5_4_eco_placed.odb 5_5_scan_shift.sdc
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set_propagated_clock [all_clocks]

# Route globally, as the first repair did
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
pin_access
global_route -congestion_iterations 50 -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_shift.rpt
estimate_parasitics -global_routing

# Repair hold in scan shift
set margin $::env(ECO_SHIFT_HOLD_MARGIN)
set before [worst_slack -min]
puts [format "Scan shift, estimated: hold WNS %.3f ns, setup WNS %.3f ns" $before [worst_slack -max]]
report_checks -path_delay min -group_path_count 5 -format end
if {$before < $margin} {
  report_checks -path_delay min -format full_clock_expanded
  global_route -start_incremental
  repair_timing -hold -hold_margin $margin -allow_setup_violations -verbose
  detailed_placement
  check_placement -verbose
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_shift_hold.rpt
  estimate_parasitics -global_routing
  puts [format "Scan shift, repaired: hold WNS %.3f ns, setup WNS %.3f ns" [worst_slack -min] [worst_slack -max]]
} else {
  puts "Scan shift hold meets the $margin ns margin: no repair"
}

# Route in detail along the global routes
repair_antennas -iterations 5 -ratio_margin 20
check_placement -verbose

set route_args [list -output_drc $::env(REPORTS_DIR)/5_5_eco_drc.rpt -verbose 1]
detailed_route {*}$route_args
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
source [file join $flow_dir afe_signals_wire.tcl]
if {![design_is_routed]} {
  error "ECO left unrouted nets"
}

file rename -force $::env(RESULTS_DIR)/5_route.odb $::env(RESULTS_DIR)/5_route_pre_eco.odb
write_db $::env(RESULTS_DIR)/5_route.odb

# Time the result in scan shift, extracted
set spef_dir $::env(RESULTS_DIR)/eco_spef
file mkdir $spef_dir
source [file join $flow_dir eco_extract.tcl]
read_extracted
puts [format "After the ECO, scan shift, extracted: hold WNS %.3f ns, setup WNS %.3f ns" \
  [worst_slack -min] [worst_slack -max]]
report_checks -path_delay min -group_path_count 5 -format end
