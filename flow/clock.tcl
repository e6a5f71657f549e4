# Macro clock pins

# Take the SRAM and AFE clock pins off core_clk before the tree is built.
# The tree builder gives macros a shallow tree of their own, which clocked the
# SRAMs 1.3 ns before their capture flops. flow/cts.tcl hangs each pin on the
# register tree after it is built.
set block [ord::get_db_block]
set clock_net [[[$block findInst u_pad_core_clk] findITerm p2c] getNet]
set ::macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne $clock_net} {
      continue
    }
    lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName]]
    $iterm disconnect
  }
}
puts "Took [llength $::macro_clock_pins] macro clock pins off [$clock_net getName]"
if {[llength $::macro_clock_pins] == 0} {
  error "No macro clock pins found on [$clock_net getName]"
}
set ::register_clock_net [$clock_net getName]

# Clock regions
# No signal layer crosses a coefficient bank from north to south (Metal4 is
# inside the macro and Metal5 runs east-west), so a tree net whose driver and
# loads lie on opposite sides of a bank goes round the bank's end. route_12
# left 217 ps of slew at a flop clock pin so. Each clock's sinks are therefore
# split by the free rectangles of the floorplan: the spine between the bank
# columns, each lane channel of each column, the strips of the north edge
# around the history macros, and the south region's parts beside and above
# each AFE. Each region gets a buffer of its own, and the tree builder then
# builds one subtree inside each region, below a top tree over the region
# buffers. host_clk's regions hang on two group buffers, one for the west
# edge and one for the east, so that no cluster spans both.
proc macro_boxes {pattern} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return [lsort -integer -index 0 $boxes]
}

# The flow sources this file inside a procedure.
global bank_boxes history_boxes afe_boxes core_centre_x west_x1 east_x0 rows_y0 rows_y1 history_x0 history_x1 gaps
set bank_boxes [macro_boxes RM_IHPSG13_2P_*]
set history_boxes [lsort -integer -index 1 [macro_boxes RM_IHPSG13_1P_*]]
set afe_boxes [macro_boxes afe_line]
set core [$block getCoreArea]
set core_centre_x [expr {([$core xMin] + [$core xMax]) / 2}]

set west_x1 [$core xMin]
set east_x0 [$core xMax]
set rows_y0 [$core yMax]
set rows_y1 [$core yMin]
set history_x0 [$core xMax]
set history_x1 [$core xMin]
foreach box $bank_boxes {
  lassign $box x0 y0 x1 y1
  if {$x0 < $core_centre_x} {
    set west_x1 [expr {max($west_x1, $x1)}]
  } else {
    set east_x0 [expr {min($east_x0, $x0)}]
  }
  set rows_y0 [expr {min($rows_y0, $y0)}]
  set rows_y1 [expr {max($rows_y1, $y1)}]
}
foreach box $history_boxes {
  lassign $box x0 y0 x1 y1
  set history_x0 [expr {min($history_x0, $x0)}]
  set history_x1 [expr {max($history_x1, $x1)}]
}

# Gaps between the banks of one column, from the bottom
proc column_gaps {side} {
  global bank_boxes core_centre_x
  set rows {}
  foreach box $bank_boxes {
    lassign $box x0 y0 x1 y1
    if {($side eq "west") == ($x0 < $core_centre_x)} {
      lappend rows [list $y0 $y1]
    }
  }
  set rows [lsort -integer -index 0 $rows]
  set gaps {}
  for {set index 1} {$index < [llength $rows]} {incr index} {
    lappend gaps [list [lindex $rows [expr {$index - 1}] 1] [lindex $rows $index 0]]
  }
  return $gaps
}
set gaps(west) [column_gaps west]
set gaps(east) [column_gaps east]

proc north_region {x y} {
  global history_x0 history_x1 history_boxes
  if {$x < $history_x0} {
    return north_west
  }
  if {$x > $history_x1} {
    return north_east
  }
  set level 0
  foreach box $history_boxes {
    if {$y >= [lindex $box 3]} {
      incr level
    }
  }
  return north_middle_$level
}

proc south_region {x y} {
  global afe_boxes
  set index 0
  foreach box $afe_boxes {
    lassign $box x0 y0 x1 y1
    if {$x < $x0} {
      return south_$index
    }
    if {$x <= $x1} {
      return south_afe$index
    }
    incr index
  }
  return south_$index
}

proc clock_region {x y} {
  global west_x1 east_x0 rows_y0 rows_y1 gaps
  if {$y >= $rows_y1} {
    return [north_region $x $y]
  }
  if {$y <= $rows_y0} {
    return [south_region $x $y]
  }
  if {$x >= $west_x1 && $x <= $east_x0} {
    return spine
  }

  # Beside a bank: the nearest lane channel or edge band of the column
  set side [expr {$x < $west_x1 ? "west" : "east"}]
  set best [list [expr {$y - $rows_y0}] [south_region $x $y]]
  if {$rows_y1 - $y < [lindex $best 0]} {
    set best [list [expr {$rows_y1 - $y}] [north_region $x $y]]
  }
  set index 0
  foreach gap $gaps($side) {
    lassign $gap y0 y1
    if {$y >= $y0 && $y <= $y1} {
      return ${side}_channel_$index
    }
    set distance [expr {min(abs($y - $y0), abs($y - $y1))}]
    if {$distance < [lindex $best 0]} {
      set best [list $distance ${side}_channel_$index]
    }
    incr index
  }
  return [lindex $best 1]
}

# Put a clock buffer at the centre of its loads, on a new net
proc clock_buffer {name driver_net loads} {
  set block [ord::get_db_block]
  set sum_x 0
  set sum_y 0
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] $name]
  $buffer setLocation [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm A] connect $driver_net
  [$buffer findITerm X] connect $net
  return [$buffer findITerm A]
}

foreach {clock_name pad_name} {core_clk u_pad_core_clk host_clk u_pad_host_clk} {
  set root_net [[[$block findInst $pad_name] findITerm p2c] getNet]
  set regions [dict create]
  foreach iterm [$root_net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getInst] getName] eq $pad_name} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    dict lappend regions [clock_region $x $y] $iterm
  }
  set groups [dict create]
  dict for {region loads} $regions {
    set input [clock_buffer clock_region_${clock_name}_$region $root_net $loads]
    lassign [$input getAvgXY] found x y
    set group [expr {$clock_name eq "host_clk" ? ($x < $core_centre_x ? "west" : "east") : "all"}]
    dict lappend groups $group $input
    puts [format "Clock region %-10s %-18s %5d sinks at (%.0f, %.0f)" $clock_name $region [llength $loads] \
      [expr {$x / double([$block getDbUnitsPerMicron])}] [expr {$y / double([$block getDbUnitsPerMicron])}]]
  }
  if {$clock_name eq "host_clk"} {
    dict for {group inputs} $groups {
      clock_buffer clock_group_${clock_name}_$group $root_net $inputs
      puts "Clock group $clock_name $group: [llength $inputs] regions"
    }
  }
}
detailed_placement
