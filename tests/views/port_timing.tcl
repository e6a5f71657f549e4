# Port timing of the chip or its model

# Take a setting from the environment
proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  if {$default eq ""} { error "$name is not set" }
  return $default
}

# Read the libraries and the netlist
if {[info exists ::env(LEFS)]} {
  foreach lef $::env(LEFS) {
    read_lef $lef
  }
}
foreach lib [setting LIBS] {
  read_liberty $lib
}
foreach netlist [setting NETLIST] {
  read_verilog $netlist
}
link_design [setting TOP]

# Read the parasitics under the divider that the file declares
set spef [setting SPEF none]
if {$spef ne "none"} {
  sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
  read_spef $spef
  sta::set_path_divider /
  puts "Read $spef"
  report_parasitic_annotation -report_unannotated
}

# Read the constraints with the clocks propagated, as in the sign-off timing
read_sdc [setting SDC]
set_propagated_clock [all_clocks]
puts "Read [setting SDC]"

# Worst setup and hold slack from or to every port but the clocks
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set ends {}
foreach port [all_inputs] {
  lappend ends [list [get_full_name $port] input -from]
}
foreach port [all_outputs] {
  lappend ends [list [get_full_name $port] output -to]
}
foreach end [lsort -index 0 $ends] {
  lassign $end port direction option
  if {$port in $clock_ports} {
    continue
  }
  foreach {check side} {setup max hold min} {
    set paths [find_timing_paths $option [get_ports $port] -path_delay $side -group_path_count 1 -sort_by_slack]
    set slack none
    if {[llength $paths]} {
      set value [get_property [lindex $paths 0] slack]
      if {[string is double -strict $value]} {
        set slack [format %.3f $value]
      }
    }
    puts "PORT $port $direction $check $slack"
  }
}
