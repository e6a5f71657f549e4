# Last setup repair on the routed layout: the buffers and their route
#
# Runs in the flow's environment ('make eco') on 5_route.odb, after
# flow/eco_last_find.tcl has listed the drivers to buffer in
# $RESULTS_DIR/eco_last_drivers.tsv. Every cell is locked and the fillers
# are taken out. Each listed driver gets an ECO_LAST_BUFFER beside its
# output, which takes over every load of the net, or, where the list asks for
# several, the loads are split into groups in order along the longer side of
# their box, each behind a buffer at its centre. The buffers alone are
# legalized in the free sites nearest to them. Only the nets of the listed
# drivers, the buffers' new nets and the nets whose wires cross a buffer are
# routed again (flow/eco_route.tcl); every other wire keeps its shapes. The fillers then fill the free sites
# again. The routed database before the change is kept as
# 5_route_pre_last.odb, and the result is 5_route.odb, which the flow's
# finishing stages take on. With no driver listed, the database is kept as
# it is.

set flow_dir [file dirname [file normalize [info script]]]
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_1_grt.sdc
set block [ord::get_db_block]
set db [ord::get_db]
set tech [ord::get_db_tech]
set start_time [clock seconds]

set ::clock_tree_built 1
read_sdc $::env(TREE_SDC_FILE)
set_propagated_clock [all_clocks]

set drivers {}
set handle [open $::env(RESULTS_DIR)/eco_last_drivers.tsv]
while {[gets $handle line] >= 0} {
  if {$line ne ""} {
    lappend drivers [split $line \t]
  }
}
close $handle

file copy -force $::env(RESULTS_DIR)/5_route.odb $::env(RESULTS_DIR)/5_route_pre_last.odb
if {[llength $drivers] == 0} {
  puts "ECO last: no driver listed, 5_route.odb kept as it is"
  exit
}

# Lock every cell, then take the fillers out
set status [dict create]
set fillers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} {
    incr fillers
  } else {
    dict set status [$inst getName] [$inst getPlacementStatus]
  }
}
remove_fillers
foreach inst [$block getInsts] {
  $inst setPlacementStatus LOCKED
}
puts "ECO last: [dict size $status] cells locked, $fillers fillers taken out"

# A buffer beside each driver takes over the driver's loads
set buffer_master [$db findMaster $::env(ECO_LAST_BUFFER)]
if {$buffer_master eq "NULL"} {
  error "ECO last: no cell $::env(ECO_LAST_BUFFER)"
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set buffers {}
set touched {}
set index 0
foreach driver $drivers {
  lassign $driver inst_name pin_name net_name group_count
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "ECO last: no cell $inst_name"
  }
  set driver_iterm [$inst findITerm $pin_name]
  set net [$driver_iterm getNet]
  if {$net eq "NULL" || [$net getName] ne $net_name} {
    error "ECO last: $inst_name/$pin_name does not drive $net_name"
  }
  # Loads with their places, in order along the longer side of their box
  set loads {}
  foreach iterm [$net getITerms] {
    if {$iterm ne $driver_iterm} {
      set box [$iterm getBBox]
      lappend loads [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set loads [lsort -integer -index $axis $loads]
  set group_count [expr {min($group_count, [llength $loads])}]
  for {set group 0} {$group < $group_count} {incr group} {
    set first [expr {$group * [llength $loads] / $group_count}]
    set last [expr {($group + 1) * [llength $loads] / $group_count - 1}]
    set members [lrange $loads $first $last]
    set name "eco_last_buf_$index"
    set new_net [odb::dbNet_create $block "eco_last_net_$index"]
    set buffer [odb::dbInst_create $block $buffer_master $name]
    if {$new_net eq "NULL" || $buffer eq "NULL"} {
      error "ECO last: cannot create $name or its net"
    }
    foreach load $members {
      set iterm [lindex $load 0]
      $iterm disconnect
      $iterm connect $new_net
    }
    foreach iterm [$buffer getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ne "SIGNAL"} {
        continue
      }
      if {[$mterm getIoType] eq "INPUT"} {
        $iterm connect $net
      } else {
        $iterm connect $new_net
      }
    }
    # One buffer stands beside the driver, several at the centres of their groups
    if {$group_count == 1} {
      set box [$driver_iterm getBBox]
      set x [$box xMin]
      set y [lindex [$inst getLocation] 1]
    } else {
      set x [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap load $members {lindex $load 1}]]] / [llength $members])}]
      set y [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap load $members {lindex $load 2}]]] / [llength $members])}]
    }
    $buffer setLocation [expr {$x / $site_width * $site_width}] $y
    $buffer setPlacementStatus PLACED
    lappend buffers $buffer
    lappend touched $new_net
    puts "ECO last: $name after $inst_name/$pin_name takes [llength $members] loads of $net_name"
    incr index
  }
  lappend touched $net
}
detailed_placement
check_placement -verbose
foreach buffer $buffers {
  set box [$buffer getBBox]
  puts [format "ECO last: %s placed at (%.2f, %.2f)" [$buffer getName] [expr {[$box xMin] / 1000.0}] \
    [expr {[$box yMin] / 1000.0}]]
}
global_connect

# Nets whose wires cross a buffer
# Wires may run over the fillers on Metal1 to Metal3, and a fixed wire there
# shorts the buffer's pins or their access: in route_20 the first trial of
# this stage left a Metal2 short between a buffer's input net and such a
# wire, which the router's own check did not report. Those nets are routed
# again too.
set margin [expr {2 * $site_width}]
set boxes {}
foreach buffer $buffers {
  set box [$buffer getBBox]
  lappend boxes [list [expr {[$box xMin] - $margin}] [$box yMin] [expr {[$box xMax] + $margin}] [$box yMax]]
}
set low_layers {Metal1 Metal2 Metal3}
set changed_names [dict create]
foreach net $touched {
  dict set changed_names [$net getName] 1
}
set crossing {}
set iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $changed_names [$net getName]]
      || [odb::dbStringProperty_find $net afe_signal_plan] ne "NULL"} {
    continue
  }
  set hit 0
  $iterator begin [$net getWire]
  while {!$hit && [$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {![$shape isVia] && [lsearch -exact $low_layers [[$shape getTechLayer] getName]] < 0} {
        continue
      }
      set box [$shape getBox]
      foreach cell $boxes {
        lassign $cell x0 y0 x1 y1
        if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
          set hit 1
          break
        }
      }
      if {$hit} {
        break
      }
    }
  }
  if {$hit} {
    lappend crossing $net
  }
}
puts "ECO last: [llength $crossing] more nets have wires across the buffers: [lmap net $crossing {$net getName}]"

# Route the changed nets
source [file join $flow_dir eco_route.tcl]
eco_route_nets [concat $touched $crossing]

# Fill the free sites, and unlock the cells
filler_placement -prefix ECO_LAST_FILLER_ $::env(FILL_CELLS)
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $status $name]} {
    $inst setPlacementStatus [dict get $status $name]
  }
}
global_connect
check_placement -verbose

# Keep the database before any extraction in this session
write_db $::env(RESULTS_DIR)/5_route.odb

# Time the result on its own extraction
set spef_dir $::env(RESULTS_DIR)/eco_last_spef
file mkdir $spef_dir
source [file join $flow_dir eco_extract.tcl]
read_extracted
puts [format "ECO last, extracted: setup WNS %.3f ns, TNS %.2f ns; hold WNS %.3f ns" \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
foreach buffer $buffers {
  report_checks -path_delay max -through [get_pins [$buffer getName]/X] -fields {cap slew fanout} -digits 3
}
puts "ECO last: done in [expr {[clock seconds] - $start_time}] s"
