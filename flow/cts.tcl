# Clock tree completion and repair

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Time with the tree
set ::clock_tree_built 1
read_sdc $::env(TREE_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts [format "Worst slack with the tree: %.3f ns setup, %.3f ns hold" [worst_slack -max] [worst_slack -min]]

# Latest arrival of a clock edge at a pin, in ns
proc edge_arrival {pin edge} {
  set latest ""
  set paths [[lindex [$pin vertices] 0] path_iterator $edge max]
  while {[$paths has_next]} {
    set arrival [expr {[[$paths next] arrival] * 1e9}]
    if {$latest eq "" || $arrival > $latest} {
      set latest $arrival
    }
  }
  $paths finish
  return $latest
}

proc rise_arrival {pin} {
  return [edge_arrival $pin rise]
}

# Split long tree nets
# Inside a region no tree net is long, but the top tree over the region
# buffers and the host_clk groups has nets of up to 1,700 um, whose far
# loads get a buffer of their own at their centre. Where that centre lies
# more than twice the reach from the driver, the split gets repeaters on the
# way, evenly spaced, so that no stretch is longer than 600 um (a host_clk
# branch of route_11 with its far buffer 1,200 um from the driver left 234 ps
# of slew on the driver's own loads at the typical corner).
set reach [expr {450 * $dbu}]
set stretch_limit [expr {600 * $dbu}]
set split 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock]} {
    continue
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  set far {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $reach} {
      lappend far $iterm
    }
  }
  if {[llength $far] == 0} {
    continue
  }
  set sum_x 0
  set sum_y 0
  foreach iterm $far {
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  set centre_x [expr {$sum_x / [llength $far]}]
  set centre_y [expr {$sum_y / [llength $far]}]
  set distance [expr {abs($centre_x - $driver_x) + abs($centre_y - $driver_y)}]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] [$net getName]_far_buffer]
  $buffer setLocation $centre_x $centre_y
  $buffer setPlacementStatus PLACED
  set far_net [odb::dbNet_create $block [$net getName]_far]
  $far_net setSigType CLOCK
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $far_net
  }
  [$buffer findITerm X] connect $far_net
  set repeaters 0
  if {$distance > 2 * $reach} {
    set repeaters [expr {int(ceil(double($distance) / $stretch_limit)) - 1}]
  }
  set feed $net
  for {set index 1} {$index <= $repeaters} {incr index} {
    set fraction [expr {double($index) / ($repeaters + 1)}]
    set repeater [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] [$net getName]_far_repeater_$index]
    $repeater setLocation [expr {round($driver_x + $fraction * ($centre_x - $driver_x))}] \
      [expr {round($driver_y + $fraction * ($centre_y - $driver_y))}]
    $repeater setPlacementStatus PLACED
    set stretch [odb::dbNet_create $block [$net getName]_far_$index]
    $stretch setSigType CLOCK
    [$repeater findITerm A] connect $feed
    [$repeater findITerm X] connect $stretch
    set feed $stretch
  }
  [$buffer findITerm A] connect $feed
  puts [format "Split %s: %d far loads, %.0f um from the driver, %d repeaters" [$net getName] [llength $far] \
    [expr {double($distance) / $dbu}] $repeaters]
  incr split
}
puts "Split $split long tree nets"

proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# Split tree nets of more than eight loads
# Where the segments of a region's H-tree are short, the tree builder leaves
# their levels without buffers, so the root of route_15's north-west host_clk
# region drove its 16 leaf buffers directly, twice the Liberty's fanout limit.
# Such a net's loads are halved by place, each half behind a buffer at its
# centre, until no net has more than eight. The balance below then takes up
# the extra stage.
proc split_fanout {net} {
  set block [ord::get_db_block]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $iterm $x $y]
    }
  }
  if {[llength $loads] <= 8} {
    return 0
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set loads [lsort -integer -index [expr {$wide ? 1 : 2}] $loads]
  set middle [expr {[llength $loads] / 2}]
  set added 0
  foreach half [list [lrange $loads 0 [expr {$middle - 1}]] [lrange $loads $middle end]] {
    set sum_x 0
    set sum_y 0
    foreach load $half {
      incr sum_x [lindex $load 1]
      incr sum_y [lindex $load 2]
    }
    set name [$net getName]_half_[incr ::fanout_splits]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] $name]
    $buffer setLocation [expr {$sum_x / [llength $half]}] [expr {$sum_y / [llength $half]}]
    $buffer setPlacementStatus PLACED
    set half_net [odb::dbNet_create $block ${name}_net]
    $half_net setSigType CLOCK
    foreach load $half {
      set iterm [lindex $load 0]
      $iterm disconnect
      $iterm connect $half_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $half_net
    incr added [expr {1 + [split_fanout $half_net]}]
  }
  return $added
}

set ::fanout_splits 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
    continue
  }
  set added [split_fanout $net]
  if {$added} {
    puts "Split [$net getName] by fanout: $added buffers"
  }
}

# Balance the clock regions
# The tree builder builds each region's subtree for itself, so a small region
# gets a shallow subtree and its flops are clocked up to 0.38 ns before those
# of the largest regions (placement estimate at the slow corner). Each early
# region gets as many buffers in series ahead of its region buffer as its lag
# from the latest region's mean arrival is worth, in up to three rounds. A lag
# is rounded down unless it reaches 0.7 of a stage, so that a region seldom
# passes the latest one and the target stays put.
proc clock_pins_below {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin ne "NULL" && [$clock_pin getNet] eq $net} {
      lappend pins [$inst getName]/CLK
      continue
    }
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm X] getNet]
    if {$output ne "NULL"} {
      lappend pins {*}[clock_pins_below $output]
    }
  }
  return $pins
}

proc mean_arrival {pins} {
  set values {}
  foreach pin $pins {
    set arrival [get_property [get_pins $pin] arrival_max_rise]
    if {$arrival ne ""} {
      lappend values $arrival
    }
  }
  if {[llength $values] == 0} {
    error "No clock arrival at [lindex $pins 0] and the rest of its region"
  }
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# A stage of sg13g2_buf_8 adds about 0.1 ns at the slow corner.
set stage_delay 0.1
estimate_parasitics -placement
foreach clock_name {core_clk host_clk} {
  set region_pins [dict create]
  foreach inst [$block getInsts] {
    if {![string match clock_region_${clock_name}_* [$inst getName]]} {
      continue
    }
    set pins [clock_pins_below [[$inst findITerm X] getNet]]
    if {[llength $pins]} {
      dict set region_pins $inst $pins
    }
  }
  for {set round 1} {$round <= 3} {incr round} {
    set means [dict create]
    dict for {inst pins} $region_pins {
      dict set means $inst [mean_arrival $pins]
    }
    set latest [tcl::mathfunc::max {*}[dict values $means]]
    set early 0
    dict for {inst mean} $means {
      set stages [expr {int(($latest - $mean) / $stage_delay + 0.3)}]
      if {$stages == 0} {
        continue
      }
      incr early
      puts [format "  %s: mean %.3f ns, %d more stages" [$inst getName] $mean $stages]
      for {set stage 1} {$stage <= $stages} {incr stage} {
        set input [$inst findITerm A]
        set feed [$input getNet]
        set name [$inst getName]_delay_${round}_$stage
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] $name]
        $buffer setLocation {*}[$inst getLocation]
        $buffer setPlacementStatus PLACED
        set net [odb::dbNet_create $block ${name}_net]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $feed
        [$buffer findITerm X] connect $net
        $input disconnect
        $input connect $net
      }
    }
    puts [format "Balance %s round %d: latest region mean %.3f ns, %d regions early" $clock_name $round $latest $early]
    if {$early == 0} {
      break
    }
    estimate_parasitics -placement
  }
}
# Update the arrivals for the path iterator of rise_arrival
worst_slack -max

# Dummy loads that the tree builder added to a net for balance
proc dummy_loads {net} {
  set dummies {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set driven 0
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        set driven 1
      }
    }
    if {!$driven && [$inst findITerm CLK] eq "NULL" && ![[$inst getMaster] isBlock]} {
      lappend dummies $inst
    }
  }
  return $dummies
}

# Hang the macro clock pins on the register tree
# Each macro gets a buffer of its own on the net that feeds a leaf buffer of
# its capture flops, so that its clock pin sees the same number of stages as
# those flops. The leaf is the one whose flops are clocked closest to the mean
# of all the macro's capture flops.
set macro_pins [dict create]
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin_name
  dict lappend macro_pins $inst_name $pin_name
}
set hung 0
dict for {inst_name pin_names} $macro_pins {
  set inst [$block findInst $inst_name]

  # Find the capture flops through at most four gates
  # The macro's own clock pin is off the tree, so its outputs launch no timed
  # path yet, and the netlist is walked instead.
  set captures {}
  set frontier {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend frontier [$iterm getNet]
    }
  }
  for {set depth 0} {$depth < 5 && [llength $frontier]} {incr depth} {
    set next {}
    foreach net $frontier {
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set gate [$load getInst]
        if {[[$gate getMaster] isBlock]} {
          continue
        }
        set clock_pin [$gate findITerm CLK]
        if {$clock_pin ne "NULL"} {
          dict set captures [$gate getName] $clock_pin
          continue
        }
        foreach output [$gate getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set frontier [lsort -unique $next]
  }

  # Read the arrivals at their leaf nets
  set leaves [dict create]
  set arrivals {}
  dict for {flop_name clock_pin} $captures {
    set leaf_net [$clock_pin getNet]
    set arrival [rise_arrival [get_pins -quiet $flop_name/CLK]]
    if {$arrival eq "" || $leaf_net eq "NULL"} {
      continue
    }
    dict lappend leaves [$leaf_net getName] $arrival
    lappend arrivals $arrival
  }
  if {[llength $arrivals] == 0} {
    error "No clocked capture flops behind $inst_name ([dict size $captures] flops found)"
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]

  # Pick the leaf nearest the mean whose parent net has room for a load
  # Where every such parent is full, the macro hangs one level further up,
  # behind two buffers in series, which keeps the number of stages.
  set best ""
  for {set levels 1} {$levels <= 2 && $best eq ""} {incr levels} {
    dict for {leaf_name leaf_arrivals} $leaves {
      set parent [$block findNet $leaf_name]
      set leaf_buffer ""
      for {set level 0} {$level < $levels && $parent ne "NULL"} {incr level} {
        set driver [$parent getFirstOutput]
        if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} {
          set parent NULL
          break
        }
        set leaf_buffer [$driver getInst]
        set parent [[$leaf_buffer findITerm A] getNet]
      }
      if {$parent eq "NULL" || [load_count $parent] - [llength [dummy_loads $parent]] >= 8} {
        continue
      }
      set leaf_mean [expr {[tcl::mathop::+ {*}$leaf_arrivals] / [llength $leaf_arrivals]}]
      set distance [expr {abs($leaf_mean - $mean)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $leaf_buffer $parent $leaf_mean $levels]
      }
    }
  }
  if {$best eq ""} {
    error "No leaf buffer with room behind $inst_name"
  }
  lassign $best distance leaf_buffer parent leaf_mean levels

  # Make room on a full parent net by removing one of its dummy loads
  if {[load_count $parent] >= 8} {
    set dummy [lindex [dummy_loads $parent] 0]
    puts "Removed dummy load [$dummy getName] from [$parent getName]"
    odb::dbInst_destroy $dummy
  }

  # Place the new buffer beside the first clock pin, outside the macro's halo
  set first_pin [$inst findITerm [lindex $pin_names 0]]
  lassign [$first_pin getAvgXY] found pin_x pin_y
  set box [$inst getBBox]
  set step [expr {30 * $dbu}]
  if {abs($pin_y - [$box yMin]) < abs($pin_y - [$box yMax])} {
    set pin_y [expr {[$box yMin] - $step}]
  } else {
    set pin_y [expr {[$box yMax] + $step}]
  }
  set buffer_name [string map {. _ \\ {} [ {} ] {}} $inst_name]_clock_buffer
  set net $parent
  for {set level 1} {$level <= $levels} {incr level} {
    set name [expr {$level == $levels ? $buffer_name : "${buffer_name}_$level"}]
    set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] $name]
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
  }
  foreach pin_name $pin_names {
    [$inst findITerm $pin_name] connect $net
  }
  incr hung [llength $pin_names]
  puts [format "Hung %-50s %-12s on %s beside %s, %d buffers (capture mean %.3f ns, leaf %.3f ns)" \
    $inst_name $pin_names [$parent getName] [$leaf_buffer getName] $levels $mean $leaf_mean]
}
puts "Hung $hung macro clock pins on the register tree"

# Put a buffer at a pad's core-side output, driving all its old loads
proc buffer_at_pad {pad master} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set output [$pad findITerm p2c]
  set net [$output getNet]
  lassign [$output getAvgXY] found pin_x pin_y
  set x [expr {max([$core xMin], min([$core xMax], $pin_x))}]
  set y [expr {max([$core yMin], min([$core yMax], $pin_y))}]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] [$net getName]_pad_buffer]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set buffered [odb::dbNet_create $block [$net getName]_buffered]
  $buffered setSigType [$net getSigType]
  foreach load $loads {
    $load disconnect
    $load connect $buffered
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $buffered
  puts "Buffered [$net getName] at its pad ([llength $loads] loads)"
}

# Drive each trunk from a buffer at its pad
# The input pad drives the 900 um wire to the root buffer with a 0.5 ns slew
# at the slow corner.
set clock_pads {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set port [$block findBTerm [get_name $source]]
    foreach iterm [[$port getNet] getITerms] {
      if {[[$iterm getInst] findITerm p2c] ne "NULL"} {
        buffer_at_pad [$iterm getInst] sg13g2_buf_16
        lappend clock_pads [$iterm getInst]
      }
    }
  }
}

# Buffer the other pad inputs of high fanout, and the test inputs
# The resizer leaves a net driven by a pad as it is, which left scan_en on
# 5,150 pins with a 220 ns slew. A buffer at the pad lets repair_design fan
# it out. A scan input drives one flop, but the wire to it is long: the pad
# output of scan_in[3] reached 1.25 ns of slew at the slow corner (route_14).
foreach inst [$block getInsts] {
  set output [$inst findITerm p2c]
  if {$output eq "NULL" || [$output getNet] eq "NULL" || $inst in $clock_pads} {
    continue
  }
  set port_net [[$inst findITerm pad] getNet]
  set test_input [expr {$port_net ne "NULL" && [regexp {^(scan_in|scan_en|test_mode)} [$port_net getName]]}]
  if {$test_input || [llength [[$output getNet] getITerms]] > 9} {
    buffer_at_pad $inst sg13g2_buf_16
  }
}
detailed_placement
estimate_parasitics -placement

# Move the falling-edge latches up the tree
# The pads switch slower on a falling edge (0.7 ns more at the slow corner), so
# a latch that opens on the falling edge would be the latest sink of its tree.
# Its gate gets a buffer of its own on the tree net whose rising arrival is
# that much ahead of the mean of its registers, less 0.12 ns for the buffer.
# The scan lockup latches are such latches.
worst_slack -max
foreach clock [all_clocks] {
  set values {}
  foreach pin [all_registers -clock_pins -clock $clock] {
    set arrival [rise_arrival $pin]
    if {$arrival ne ""} {
      lappend values $arrival
    }
  }
  if {[llength $values]} {
    set clock_mean([get_name $clock]) [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
}
foreach inst [$block getInsts] {
  set gate [$inst findITerm GATE_N]
  if {$gate eq "NULL" || [$gate getNet] eq "NULL"} {
    continue
  }
  set pin [get_pins [$inst getName]/GATE_N]
  set clock_name [get_name [lindex [get_property $pin clocks] 0]]
  set fall_edge [expr {[[sta::find_clock $clock_name] time fall] * 1e9}]
  set offset [expr {[edge_arrival $pin fall] - $fall_edge - [rise_arrival $pin]}]
  set target [expr {$clock_mean($clock_name) - $offset - 0.12}]
  set net [$gate getNet]
  set best $net
  set best_error [expr {abs([rise_arrival $pin] - $target)}]
  while {true} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} {
      break
    }
    set input [[$driver getInst] findITerm A]
    set arrival [rise_arrival [get_pins [[$driver getInst] getName]/A]]
    set net [$input getNet]
    if {abs($arrival - $target) < $best_error} {
      set best $net
      set best_error [expr {abs($arrival - $target)}]
    }
    if {$arrival < $target} {
      break
    }
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] [$inst getName]_gate_buffer]
  $buffer setLocation {*}[$inst getLocation]
  $buffer setPlacementStatus PLACED
  set gate_net [odb::dbNet_create $block [$inst getName]_gate]
  $gate_net setSigType CLOCK
  $gate disconnect
  $gate connect $gate_net
  [$buffer findITerm A] connect $best
  [$buffer findITerm X] connect $gate_net
  puts [format "Moved %s/GATE_N to %s (fall offset %.3f ns, target %.3f ns, off by %.3f ns)" \
    [$inst getName] [$best getName] $offset $target $best_error]
}
global_connect
detailed_placement
estimate_parasitics -placement

# Repair slew, fanout and capacitance, then setup and hold
repair_design_helper
detailed_placement
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
