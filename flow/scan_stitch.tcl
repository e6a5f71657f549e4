# Scan chain stitching

set chain_count 4
set column_width_um 50.0
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Trace a clock pin back through buffers and inverters to its pad
proc scan_clock_pad {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_IOPad* $master]} {
      return [$driver getName]
    }
    if {![regexp {^sg13g2_(buf|inv|clkbuf|clkinv)_} $master]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# Collect scan flops by clock pad
set domains [dict create]
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  set pad [scan_clock_pad [[$inst findITerm CLK] getNet]]
  if {$pad ni {u_pad_core_clk u_pad_host_clk}} {
    utl::error FLW 901 "Scan flop [$inst getName] is clocked from '$pad', not a clock pad"
  }
  dict lappend domains $pad $inst
}

# Pair each synchronizer first stage with the flop it feeds
# A first stage may feed nothing but its second stage, so its chain link must
# go to that same flop. Each pair is ordered as one unit at the second stage.
set leads [dict create]
foreach pad [dict keys $domains] {
  foreach inst [dict get $domains $pad] {
    if {![string match *_sync.first_stage* [$inst getName]]} {
      continue
    }
    set loads {}
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1 || [[[lindex $loads 0] getMTerm] getName] ne "D"} {
      utl::error FLW 902 "Synchronizer stage [$inst getName] does not feed exactly one flop D pin"
    }
    dict set leads [[[lindex $loads 0] getInst] getName] $inst
  }
}

# Order each domain in a serpentine of columns over the core
set core_box [$block getCoreArea]
set column_width [expr {int($column_width_um * $dbu)}]
set first_stages [dict values $leads]
set order {}
foreach pad {u_pad_core_clk u_pad_host_clk} {
  set units {}
  foreach inst [dict get $domains $pad] {
    if {$inst in $first_stages} {
      continue
    }
    lassign [$inst getLocation] x y
    set column [expr {($x - [$core_box xMin]) / $column_width}]
    set key [expr {$column % 2 == 0 ? -$y : $y}]
    set members [list $inst]
    if {[dict exists $leads [$inst getName]]} {
      set members [list [dict get $leads [$inst getName]] $inst]
    }
    lappend units [list $column $key $members]
  }
  foreach unit [lsort -integer -index 0 [lsort -integer -index 1 $units]] {
    lappend order [list $pad [lindex $unit 2]]
  }
}

# Split into chains of equal length, never inside a pair
set flop_total 0
foreach unit $order {
  incr flop_total [llength [lindex $unit 1]]
}
set chains {}
set chain {}
set filled 0
set index 0
foreach unit $order {
  set target [expr {($index + 1) * $flop_total / $chain_count}]
  if {$filled >= $target && $index < $chain_count - 1} {
    lappend chains $chain
    set chain {}
    incr index
  }
  foreach inst [lindex $unit 1] {
    lappend chain [list [lindex $unit 0] $inst]
    incr filled
  }
}
lappend chains $chain

# Return the net on a pin, making one if the pin is open
proc scan_pin_net {block iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

# Stitch each chain from its scan_in pad to its scan_out pad
set latch_master [$db findMaster sg13g2_dllrq_1]
set tie_master [$db findMaster sg13g2_tiehi]
set gate_master [$db findMaster sg13g2_and2_1]
set test_mode_net [[[$block findInst u_pad_test_mode] findITerm p2c] getNet]
set listing [open $::env(RESULTS_DIR)/scan_chains.tsv w]
puts $listing "chain\tposition\tinstance\tcell\tclock"
set index 0
foreach chain $chains {
  set in_pad [$block findInst u_pad_scan_in_$index]
  set out_pad [$block findInst u_pad_scan_out_$index]
  set link [scan_pin_net $block [$in_pad findITerm p2c] scan_in_core_$index]
  set previous ""
  set position 0
  foreach element $chain {
    lassign $element pad inst

    # Insert a lockup latch where the clock changes
    # The latch is open while the launching clock is low, so the data that the
    # last flop of one domain shifts out is held for half a cycle and the first
    # flop of the next domain may be clocked up to that much later.
    if {$previous ne "" && [lindex $previous 0] ne $pad} {
      set launch [lindex $previous 1]
      set latch [odb::dbInst_create $block $latch_master scan_lockup_$index]
      set tie [odb::dbInst_create $block $tie_master scan_lockup_${index}_tie]
      lassign [$launch getLocation] x0 y0
      lassign [$inst getLocation] x1 y1
      foreach cell [list $latch $tie] {
        $cell setLocation [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
        $cell setPlacementStatus PLACED
      }
      [$latch findITerm D] connect $link
      [$latch findITerm GATE_N] connect [[$launch findITerm CLK] getNet]
      set high [odb::dbNet_create $block scan_lockup_${index}_high]
      [$tie findITerm L_HI] connect $high
      [$latch findITerm RESET_B] connect $high
      set link [odb::dbNet_create $block scan_lockup_${index}_q]
      [$latch findITerm Q] connect $link
      puts $listing "$index\t$position\t[$latch getName]\tsg13g2_dllrq_1\t[lindex $previous 0]"
      incr position
    }

    set scan_data [$inst findITerm SCD]
    $scan_data disconnect
    $scan_data connect $link
    set link [scan_pin_net $block [$inst findITerm Q] scan_link_${index}_$position]
    puts $listing "$index\t$position\t[$inst getName]\t[[$inst getMaster] getName]\t$pad"
    set previous $element
    incr position
  }

  # Gate the chain's end with test_mode
  # In functional mode the last flop may hold an unknown value (FIFO storage
  # has no reset), so scan_out is forced low unless test_mode is set.
  set last_inst [lindex [lindex $chain end] 1]
  set gate [odb::dbInst_create $block $gate_master scan_out_gate_$index]
  $gate setLocation {*}[$last_inst getLocation]
  $gate setPlacementStatus PLACED
  [$gate findITerm A] connect $link
  [$gate findITerm B] connect $test_mode_net
  set link [odb::dbNet_create $block scan_out_gate_${index}_x]
  [$gate findITerm X] connect $link

  # Replace the tie on scan_out with the chain
  set out_pin [$out_pad findITerm c2p]
  set tied [$out_pin getNet]
  $out_pin disconnect
  if {$tied ne "NULL"} {
    set others {}
    foreach iterm [$tied getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend others $iterm
      }
    }
    if {[llength $others] == 0 && [llength [$tied getBTerms]] == 0} {
      foreach iterm [$tied getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tied
    }
  }
  $out_pin connect $link
  puts "Scan chain $index: [llength $chain] flops, [expr {$position - [llength $chain]}] lockup latches"
  incr index
}
close $listing
