# Parasitics at each corner
#
# One extraction with the kit's OpenRCX rules at nominal, with the via
# resistance of the kit's sign-off (20 ohm a cut up to Via4, 4 and 2.2 ohm on
# the top vias). The rules hold one nominal process, so the slow corner
# takes 12% more capacitance and the fast corner 12% less; resistance is
# nominal at every corner. These are the sign-off extraction's own settings.

# The flat layout's names keep the slashes of the netlist's hierarchy, so each
# file declares | as its divider, which no name holds. That file matches the
# routed database, which the project's reports read.
# A netlist read from Verilog holds those names with the slash escaped, so a
# second file for the netlist keeps the / divider and escapes each slash in a
# name. Read against the netlist, the first file leaves some 9,600 drivers
# without parasitics in OpenROAD and OpenSTA.
proc write_corner_spef {file netlist_file} {
  write_spef $file.raw
  set in [open $file.raw]
  set out [open $file w]
  set netlist_out [open $netlist_file w]
  while {[gets $in line] >= 0} {
    if {$line eq "*DIVIDER /"} {
      puts $out "*DIVIDER |"
      puts $netlist_out $line
      continue
    }
    puts $out $line
    puts $netlist_out [string map {/ \\/} $line]
  }
  close $in
  close $out
  close $netlist_out
  file delete $file.raw
  puts "Wrote $file and $netlist_file"
}

set results $::env(RESULTS_DIR)
set spef_dir $::env(VIEWS_DIR)/spef
file mkdir $spef_dir/netlist
read_db $results/6_final.odb

set tech [ord::get_db_tech]
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [$tech findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_corner_spef $spef_dir/typ_1p20V_25C.spef $spef_dir/netlist/typ_1p20V_25C.spef
adjust_rc -res_factor 1.0 -cc_factor 1.12 -gndc_factor 1.12
write_corner_spef $spef_dir/slow_1p08V_125C.spef $spef_dir/netlist/slow_1p08V_125C.spef
# Each adjust_rc scales the extracted values afresh, not the last adjusted ones.
adjust_rc -res_factor 1.0 -cc_factor 0.88 -gndc_factor 0.88
write_corner_spef $spef_dir/fast_1p32V_m40C.spef $spef_dir/netlist/fast_1p32V_m40C.spef
