# Timing repair on the routed layout
#
# Runs in the flow's environment ('make eco') on 5_route.odb. Parasitics are
# extracted as the sign-off does (the kit's OpenRCX rules, 20 ohm a cut,
# capacitance 12% up at the slow corner and 12% down at the fast one) to time
# the layout before and after. The whole design is routed again, and slew and
# capacitance, setup and then hold are repaired on the new global routes.
# The session extracts parasitics before it repairs, and the extraction
# rewrites every wire of the block in memory, so the repair routes the whole
# design again rather than the changed nets alone.
# The repaired placement goes on to flow/eco_shift.tcl, which also repairs
# hold in scan shift and routes in detail.

set flow_dir [file dirname [file normalize [info script]]]
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_1_grt.sdc
set block [ord::get_db_block]
set tech [ord::get_db_tech]

set ::clock_tree_built 1
read_sdc $::env(TREE_SDC_FILE)
set_propagated_clock [all_clocks]

set spef_dir $::env(RESULTS_DIR)/eco_spef
file mkdir $spef_dir
set analog_nets {line0_p line0_n ref0_hi ref0_lo ref0_cm line1_p line1_n ref1_hi ref1_lo ref1_cm sample_clk}

source [file join $flow_dir eco_extract.tcl]

proc report_slack {label} {
  puts [format "%s: setup WNS %.3f ns, TNS %.2f ns; hold WNS %.3f ns" $label \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
}

read_extracted
report_slack "Routed, extracted"
report_checks -path_delay max -group_path_count 3 -format end

# Size drivers on the extracted wires first
# The repair below works on the global routing's estimates. Those read a
# driver's load short where the detailed route detours: on route_16 a nand2_1
# drove 0.211 pF with a 1.95 ns slew to a -0.073 ns setup miss, and a buf_2
# drove an SRAM's enables over 430 um to a 0.659 ns slew, while the estimates
# passed both. Here every net still has its extracted parasitics, so slew and
# capacitance are repaired and setup drivers sized against the layout itself.
# Buffers that repair_design adds have no parasitics yet; the global route
# and repair below time them. The fillers go first, so that the resized and
# new cells can be legalized before pin access.
remove_fillers
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose
repair_timing -setup -setup_margin $::env(ECO_SIZE_SETUP_MARGIN) -sequence "sizeup,swap" -verbose
detailed_placement
check_placement -verbose
report_slack "Sized on the extracted wires"
report_checks -path_delay max -group_path_count 3 -format end

# Draw the AFE analog nets as special wires again, for the router to avoid
foreach name $analog_nets {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
source [file join $flow_dir afe_signals.tcl]

# Route the whole design again, globally
# The repair works on the global routing's estimates, fitted to the
# extraction (flow/setRC.tcl), because a repair against the extraction leaves
# every net that it buffers without parasitics. Those nets were timed with
# none, and the repair of route_08 ended at +0.109 ns on its own figures and at
# -0.461 ns extracted. The detailed router then follows the same global routes.
set rerouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "ECO: routing $rerouted nets again"
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
pin_access
global_route -congestion_iterations 50 -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
estimate_parasitics -global_routing
report_slack "Global routing, estimated"

# Repair against the global routing's estimates
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_design.rpt
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_timing.rpt
check_placement -verbose
estimate_parasitics -global_routing
report_slack "Repaired, estimated"

# Keep the repaired placement for the scan shift repair and detailed routing
# (flow/eco_shift.tcl), which read other constraints and so need a session of
# their own
write_db $::env(RESULTS_DIR)/5_4_eco_placed.odb
