# Last setup repair on the routed layout: choice of the drivers to buffer
#
# Runs in the flow's environment ('make eco') on 5_route.odb, after
# flow/eco_shift.tcl. The layout is timed on its own extraction, as in
# flow/eco.tcl. On the worst path to each endpoint whose setup slack is under
# ECO_LAST_SETUP_MARGIN, every cell output whose slew exceeds ECO_LAST_SLEW is
# a weak driver on a long wire, and gets a buffer beside it
# (flow/eco_last.tcl). The library has no stronger version of most complex
# gates (a22oi, nand3 and others come in one size), so sizing alone cannot
# mend such a stage. The drivers of nets over their slew or capacitance limit
# on the extraction are buffered too. The drivers go to
# $RESULTS_DIR/eco_last_drivers.tsv, one line each: instance, output pin, net
# and the number of buffers. The file is written, empty, when nothing needs
# a buffer.
#
# The database is not written here: the extraction rewrites every wire of the
# block in memory, so flow/eco_last.tcl makes and routes the change in a
# session of its own.

set flow_dir [file dirname [file normalize [info script]]]
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_1_grt.sdc
set block [ord::get_db_block]
set tech [ord::get_db_tech]

set ::clock_tree_built 1
read_sdc $::env(TREE_SDC_FILE)
set_propagated_clock [all_clocks]

set spef_dir $::env(RESULTS_DIR)/eco_last_spef
file mkdir $spef_dir
source [file join $flow_dir eco_extract.tcl]

read_extracted
puts [format "Routed, extracted: setup WNS %.3f ns, TNS %.2f ns; hold WNS %.3f ns" \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
report_checks -path_delay max -group_path_count 5 -format end

set margin $::env(ECO_LAST_SETUP_MARGIN)
set slew_limit $::env(ECO_LAST_SLEW)
set drivers [dict create]
set ends [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
  -slack_max $margin -sort_by_slack]
puts "ECO last: [llength $ends] endpoints under $margin ns of setup slack"
foreach path_end $ends {
  set found 0
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew <= $slew_limit} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    set net [$iterm getNet]
    if {[[$inst getMaster] getType] ne "CORE" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} {
      puts [format "ECO last: %s, slew %.3f ns, is not a core cell on a signal net, left as it is" [get_full_name $pin] $slew]
      continue
    }
    dict set drivers "[$inst getName]\t[[$iterm getMTerm] getName]" [$net getName]
    incr found
  }
  puts [format "ECO last: %s, slack %.3f ns, %d drivers over %.2f ns of slew" \
    [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack] $found $slew_limit]
  report_checks -path_delay max -to [get_property $path_end endpoint] -fields {cap slew fanout} -digits 3
}

# Drivers of nets over their slew or capacitance limit
# A net over its capacitance limit has its loads split into groups, each
# behind a buffer of its own at the group's centre, with enough groups that
# each would carry at most 60% of the limit. Any other net gets one buffer
# beside its driver.
proc violators {check} {
  tee -variable report [list report_check_types $check -violators]
  set found {}
  foreach line [split $report \n] {
    if {[regexp {^\s*(\S+)\s+(-?[0-9.e+-]+)\s+(-?[0-9.e+-]+)\s+(-?[0-9.e+-]+)\s+\(VIOLATED\)} $line -> pin limit value slack]} {
      lappend found [list $pin $limit $value]
    }
  }
  return $found
}
set groups [dict create]
foreach check {-max_slew -max_capacitance} {
  foreach violation [violators $check] {
    lassign $violation pin_name limit value
    set pin [get_pins -quiet [string map {\[ \\[ \] \\]} $pin_name]]
    if {$pin eq ""} {
      puts "ECO last: $pin_name over its $check limit is not a cell pin, left as it is"
      continue
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq {} || [[[$driver getInst] getMaster] getType] ne "CORE" || [$net getSigType] ne "SIGNAL" \
          || [llength [$net getBTerms]] > 0} {
      puts "ECO last: $pin_name over its $check limit is not on a core cell's signal net, left as it is"
      continue
    }
    set key "[[$driver getInst] getName]\t[[$driver getMTerm] getName]"
    set count 1
    if {$check eq "-max_capacitance"} {
      set count [expr {int(ceil($value / (0.6 * $limit)))}]
    }
    if {![dict exists $groups $key] || [dict get $groups $key] < $count} {
      dict set groups $key $count
    }
    dict set drivers $key [$net getName]
    puts [format "ECO last: %s over its %s limit (%s against %s), driven by %s, %d group(s)" $pin_name \
      [string range $check 1 end] $value $limit [string map {\t /} $key] [dict get $groups $key]]
  }
}

set handle [open $::env(RESULTS_DIR)/eco_last_drivers.tsv w]
dict for {driver net} $drivers {
  set count [expr {[dict exists $groups $driver] ? [dict get $groups $driver] : 1}]
  puts $handle "$driver\t$net\t$count"
}
close $handle
puts "ECO last: [dict size $drivers] drivers to buffer, listed in $::env(RESULTS_DIR)/eco_last_drivers.tsv"
dict for {driver net} $drivers {
  puts "  [string map {\t /} $driver] drives $net"
}
