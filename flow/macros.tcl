# Macro placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set core_xc [expr {($core_x0 + $core_x1) / 2.0}]

# Margins in um
set edge_channel 40.0
set afe_halo 25.0
set sram_halo 5.0
set afe_to_banks 80.0
set banks_back_to_back 60.0
set banks_to_history 60.0
set history_channel 120.0

proc snap {value origin step} {
  return [expr {$origin + round(($value - $origin) / $step) * $step}]
}

proc find_macros {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}

proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# Place a macro on the cell grid, a site across and a row up from the core origin
proc place_at {inst x y orient} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set row [lindex [$block getRows] 0]
  set site [$row getSite]
  set x [snap $x [expr {[$core xMin] / double($dbu)}] [expr {[$site getWidth] / double($dbu)}]]
  set y [snap $y [expr {[$core yMin] / double($dbu)}] [expr {[$site getHeight] / double($dbu)}]]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  puts [format "Placed %-50s %-3s at (%9.2f, %9.2f)" [$inst getName] $orient $x $y]
}

# Add a ring of hard placement blockages around a macro. The ring leaves the
# macro itself uncovered, because the macro placer's fit check counts a
# blockage over a macro a second time.
proc block_around {inst halo} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set box [$inst getBBox]
  set margin [expr {round($halo * $dbu)}]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  odb::dbBlockage_create $block [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] $y0
  odb::dbBlockage_create $block [expr {$x0 - $margin}] $y1 [expr {$x1 + $margin}] [expr {$y1 + $margin}]
  odb::dbBlockage_create $block [expr {$x0 - $margin}] $y0 $x0 $y1
  odb::dbBlockage_create $block $x1 $y0 [expr {$x1 + $margin}] $y1
}

# Line interfaces
# Each AFE sits on the core's south edge, centred over its own eight pads.
# AFE 1 is mirrored so that both sample clock pins face the sample_clk pad
# between the two.
set afe_pads {0 {u_pad_line0_p u_pad_avss_0 R0} 1 {u_pad_avss_1 u_pad_line1_p MY}}
foreach inst [find_macros afe_line] {
  if {![regexp {u_afe(\d+)} [$inst getName] -> pair]} {
    error "Unexpected AFE instance [$inst getName]"
  }
  lassign [dict get $afe_pads $pair] first_pad last_pad orient
  set left [[[$block findInst $first_pad] getBBox] xMin]
  set right [[[$block findInst $last_pad] getBBox] xMax]
  set afe_xc [expr {($left + $right) / 2.0 / $dbu}]
  lassign [macro_size $inst] afe_width afe_height
  place_at $inst [expr {$afe_xc - $afe_width / 2.0}] $core_y0 $orient
  set afe_top [expr {$core_y0 + $afe_height}]
}

# Coefficient banks
# Two columns of four, lanes 0 to 3 west and 4 to 7 east. A bank's pins are on
# its bottom edge, so R0 faces down and MX faces up, and each lane pair faces
# across its own channel.
set banks [find_macros RM_IHPSG13_2P_256x32_c2_bm_bist]
set histories [find_macros RM_IHPSG13_1P_64x64_c2_bm_bist]
lassign [macro_size [lindex $banks 0]] bank_width bank_height
lassign [macro_size [lindex $histories 0]] history_width history_height

set history_top [expr {$core_y1 - $edge_channel}]
set history1_y [expr {$history_top - 2 * $history_height - $history_channel}]
set banks_bottom [expr {$afe_top + $afe_halo + $afe_to_banks}]
set banks_top [expr {$history1_y - $banks_to_history}]
set lane_channel [expr {($banks_top - $banks_bottom - 4 * $bank_height - $banks_back_to_back) / 2.0}]
puts [format "Lane channel height %.1f um" $lane_channel]
if {$lane_channel < 60.0} {
  error "Core too short for the bank columns"
}

# Rows from the bottom: bank 3, channel, bank 2, back to back, bank 1, channel, bank 0
set bank_y [dict create]
dict set bank_y 3 $banks_bottom
dict set bank_y 2 [expr {$banks_bottom + $bank_height + $lane_channel}]
dict set bank_y 1 [expr {[dict get $bank_y 2] + $bank_height + $banks_back_to_back}]
dict set bank_y 0 [expr {[dict get $bank_y 1] + $bank_height + $lane_channel}]
set west_x [expr {$core_x0 + $edge_channel}]
set east_x [expr {$core_x1 - $edge_channel - $bank_width}]

foreach inst $banks {
  if {![regexp {g_lane\\?\[(\d+)\\?\]} [$inst getName] -> lane]} {
    error "No lane index in [$inst getName]"
  }
  set row [expr {$lane % 4}]
  set x [expr {$lane < 4 ? $west_x : $east_x}]
  set orient [expr {$row % 2 == 0 ? "R0" : "MX"}]
  place_at $inst $x [dict get $bank_y $row] $orient
}

# Histories
# History 0 faces down and history 1 faces up, across the funnel channel.
foreach inst $histories {
  if {![regexp {u_ram(\d)} [$inst getName] -> index]} {
    error "No history index in [$inst getName]"
  }
  set x [expr {$core_xc - $history_width / 2.0}]
  if {$index == 0} {
    place_at $inst $x [expr {$history_top - $history_height}] R0
  } else {
    place_at $inst $x $history1_y MX
  }
}

# Keep cells out of the gap between back-to-back banks
# Cells there reach the rest of their lane only through the gap's two ends,
# and global routing overflowed at the end beside the spine.
foreach lower $banks {
  foreach upper $banks {
    set low [$lower getBBox]
    set up [$upper getBBox]
    if {[$low xMin] == [$up xMin] && [$up yMin] > [$low yMax] && [$up yMin] - [$low yMax] < round(100 * $dbu)} {
      odb::dbBlockage_create $block [$low xMin] [$low yMax] [$low xMax] [$up yMin]
    }
  }
}

# Keep-outs
foreach inst [concat $banks $histories] {
  $inst setPlacementStatus FIRM
  block_around $inst $sram_halo
}
foreach inst [find_macros afe_line] {
  $inst setPlacementStatus FIRM
  block_around $inst $afe_halo
}

# Keep the strip between each south bank and the AFE below it for the AFE's
# own registers. Lane logic placed there reaches its bank's pins, on the top
# edge, only round the bank's end: lane 7's multiplier there missed setup by
# 1.2 ns after routing (runs/route_19.rst). A window over the AFE's digital
# pins stays open.
set interface_window 60.0
foreach afe [find_macros afe_line] {
  set pin_x0 {}
  set pin_x1 {}
  foreach iterm [$afe getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set pin_box [$iterm getBBox]
    if {[$pin_box yMin] < [[$afe getBBox] yMax] - round(2 * $dbu)} {
      continue
    }
    lappend pin_x0 [$pin_box xMin]
    lappend pin_x1 [$pin_box xMax]
  }
  set window_x0 [expr {[tcl::mathfunc::min {*}$pin_x0] - round($interface_window * $dbu)}]
  set window_x1 [expr {[tcl::mathfunc::max {*}$pin_x1] + round($interface_window * $dbu)}]
  set afe_box [$afe getBBox]
  foreach bank $banks {
    set bank_box [$bank getBBox]
    if {[$bank_box xMax] <= [$afe_box xMin] || [$bank_box xMin] >= [$afe_box xMax] || [$bank_box yMin] - [$afe_box yMax] > round(2 * $afe_to_banks * $dbu)} {
      continue
    }
    set strip_y0 [expr {[$afe_box yMax] + round($afe_halo * $dbu)}]
    set strip_y1 [expr {[$bank_box yMin] - round($sram_halo * $dbu)}]
    set strip_x0 [expr {[$bank_box xMin] - round($sram_halo * $dbu)}]
    set strip_x1 [expr {[$bank_box xMax] + round($sram_halo * $dbu)}]
    odb::dbBlockage_create $block $strip_x0 $strip_y0 $window_x0 $strip_y1
    odb::dbBlockage_create $block $window_x1 $strip_y0 $strip_x1 $strip_y1
    puts [format "Kept lane logic out from under %s, window %.1f to %.1f um" [$bank getName] \
      [expr {$window_x0 / double($dbu)}] [expr {$window_x1 / double($dbu)}]]
  }
}

# Block routing over the AFEs on every layer that their LEF leaves open
set tech [ord::get_db_tech]
foreach inst [find_macros afe_line] {
  set covered {}
  foreach obs [[$inst getMaster] getObstructions] {
    if {[$obs getTechLayer] ne "NULL"} {
      lappend covered [[$obs getTechLayer] getName]
    }
  }
  set box [$inst getBBox]
  foreach layer [$tech getLayers] {
    if {[$layer getType] ni {ROUTING CUT} || [$layer getName] in $covered} {
      continue
    }
    odb::dbObstruction_create $block $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    puts "Blocked [$layer getName] over [$inst getName]"
  }

  # Keep the grid off the AFE and its halo
  # pdngen runs straps across instance obstructions, so both strap layers get
  # a block obstruction of their own. It stops at the core edge to leave the
  # core ring whole.
  set margin [expr {round($afe_halo * $dbu)}]
  foreach layer_name {TopMetal1 TopMetal2} {
    odb::dbObstruction_create $block [$tech findLayer $layer_name] [expr {max([$box xMin] - $margin, [$core xMin])}] \
      [expr {max([$box yMin] - $margin, [$core yMin])}] [expr {min([$box xMax] + $margin, [$core xMax])}] \
      [expr {min([$box yMax] + $margin, [$core yMax])}]
  }
}
