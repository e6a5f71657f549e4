# Hand-off views of one corner and mode

# Open the routed chip with its extracted parasitics
set root [file dirname [file dirname [file normalize [info script]]]]
set views $::env(VIEWS_DIR)
set ::env(ODB) $::env(RESULTS_DIR)/6_final.odb
set ::env(SPEF_DIR) $views/spef
source $root/scripts/open_corner.tcl
set design $::env(DESIGN_NAME)

# Write the constraints as read against the final netlist
# write_sdc names a library cell with the library of this corner, which a
# session at another corner lacks, so the library is replaced by a wildcard.
if {$corner eq "slow_1p08V_125C"} {
  set sdc_file $views/${design}_$mode.sdc
  write_sdc -no_timestamp $sdc_file
  set stream [open $sdc_file]
  set lines [split [read -nonewline $stream] "\n"]
  close $stream
  set stream [open $sdc_file w]
  foreach line $lines {
    if {[string match "*get_lib_cells*" $line]} {
      regsub -all {[^\s\{\[]+/} $line {*/} line
    }
    puts $stream $line
  }
  close $stream
  puts "Wrote $sdc_file"
}

# Write the timing model of the functional mode
# The model takes its clock latency from the tree alone, so the source
# latency is cleared first.
if {$mode eq "func"} {
  set_clock_latency -source 0 [all_clocks]
  write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
  puts "Wrote $views/${design}_$corner.lib"
}

# Write the abstract and the netlist with supplies once
# The netlist with supplies keeps the fill and antenna cells, which the final
# netlist leaves out, so that it lists every cell of the layout for LVS.
if {$corner eq "slow_1p08V_125C" && $mode eq "func"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  puts "Wrote $views/$design.lef"
  write_verilog -include_pwr_gnd $views/${design}_power.v
  puts "Wrote $views/${design}_power.v"
}
