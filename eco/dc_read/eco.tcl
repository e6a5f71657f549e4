# DC offset read ECO on the release 1.0 layout
#
# Runs in the flow's environment on a copy of release 1.0's final database,
# 6_0_release.odb. Every existing cell is locked: the new cells go into free
# sites, after the fillers that stand there are taken out, and only nets whose
# pins change are routed again. The result is 6_1_fill.odb, which the flow's
# final report and GDS steps take on.

set eco_dir [file dirname [file normalize [info script]]]
set flow_dir [file join [file dirname [file dirname $eco_dir]] flow]
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_release.odb 6_0_release.sdc
set block [ord::get_db_block]
set db [ord::get_db]
set start_time [clock seconds]

set ::clock_tree_built 1
read_sdc $::env(TREE_SDC_FILE)
set_propagated_clock [all_clocks]

proc master {name} {
  set found [$::db findMaster $name]
  if {$found eq "NULL"} {
    error "ECO: no master $name"
  }
  return $found
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "ECO: no instance $name"
  }
  return $inst
}

proc pin_net {inst pin} {
  return [[$inst findITerm $pin] getNet]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc sink_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return [expr {$count + [llength [$net getBTerms]]}]
}

proc is_buffer {inst} {
  return [string match "sg13g2_buf_*" [[$inst getMaster] getName]]
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc iterm_point {iterm} {
  return [inst_center [$iterm getInst]]
}

proc centroid {points} {
  set x 0
  set y 0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  set count [llength $points]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Nets whose pins change, for the router
set changed_nets [dict create]
proc touch {net} {
  dict set ::changed_nets [$net getName] $net
}

# New cells and nets, with the place each should go
set new_cells {}
set targets [dict create]
proc add_cell {cell name point} {
  set inst [odb::dbInst_create $::block [master $cell] $name]
  if {$inst eq "NULL"} {
    error "ECO: cannot create $name"
  }
  lappend ::new_cells $inst
  dict set ::targets $name $point
  return $inst
}

proc add_net {name} {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} {
    error "ECO: cannot create net $name"
  }
  touch $net
  return $net
}

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

# Every net of a buffered tree, from any net in it
proc tree_nets {net} {
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "" || ![is_buffer [$driver getInst]]} {
      break
    }
    set net [pin_net [$driver getInst] A]
  }
  set nets [list $net]
  for {set i 0} {$i < [llength $nets]} {incr i} {
    foreach iterm [[lindex $nets $i] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [is_buffer $inst]} {
        lappend nets [pin_net $inst X]
      }
    }
  }
  return $nets
}

# The net of a tree with a free load nearest to a point
# Where every net of the tree is full, the nearest one hands a scan input (or
# else any load) to a new buffer, whose output then has loads to spare.
set max_fanout 8
set split_count 0
proc nearest_free {nets point} {
  set best ""
  set best_full ""
  foreach net $nets {
    set driver [driver_of $net]
    if {$driver eq ""} {
      continue
    }
    set span [distance [iterm_point $driver] $point]
    if {[sink_count $net] < $::max_fanout} {
      if {$best eq "" || $span < $best_distance} {
        set best $net
        set best_distance $span
      }
    } elseif {$best_full eq "" || $span < $full_distance} {
      set best_full $net
      set full_distance $span
    }
  }
  if {$best ne ""} {
    return $best
  }
  if {$best_full eq ""} {
    error "ECO: no driven net in the tree of [[lindex $nets 0] getName]"
  }
  set moved ""
  foreach iterm [$best_full getITerms] {
    if {[$iterm isInputSignal]} {
      if {$moved eq "" || [[$iterm getMTerm] getName] eq "SCD"} {
        set moved $iterm
      }
    }
  }
  set name "eco_dc_read_split_$::split_count"
  incr ::split_count
  set buffer [add_cell sg13g2_buf_1 "${name}_buf" [iterm_point $moved]]
  set output [add_net $name]
  connect $buffer A $best_full
  connect $buffer X $output
  connect [$moved getInst] [[$moved getMTerm] getName] $output
  puts "ECO: [$best_full getName] is full, so [[$moved getInst] getName]/[[$moved getMTerm] getName] moves behind ${name}_buf"
  return $output
}

# Lock every cell, then take the fillers out
# Each filler is kept with its place, so that those that do not stand in the
# way of a new cell are put back under their own names.
set fillers {}
set status [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match "FILLER_*" $name]} {
    lappend fillers [list $name [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  } else {
    dict set status $name [$inst getPlacementStatus]
  }
}
remove_fillers
foreach inst [$block getInsts] {
  $inst setPlacementStatus LOCKED
}
puts "ECO: [dict size $status] cells locked, [llength $fillers] fillers taken out"

# Signals that the new logic reads
set dc_flop "u_core.u_residual.dc%d\\\[%d\\\]\$_DFFE_PN0P_"
set low_flop "u_core.u_reg_file.dc%d_low\\\[%d\\\]\$_DFFE_PN0P_"
set read_pending [pin_net [find_inst "u_core.u_packet_engine.reg_read_pending\$_DFF_PN0_"] Q]
for {set bit 0} {$bit < 8} {incr bit} {
  set address($bit) [tree_nets [pin_net [find_inst "u_core.u_packet_engine.reg_addr\\\[$bit\\\]\$_DFFE_PN0P_"] Q]]
}
set reply_flops "u_core.u_packet_engine.reply_bytes*"

# Sinks of a DC offset bit that serve only the register read
# A sink counts when every register that its cone reaches is a reply byte.
# Buffers are followed, so a buffered net gives the sinks of each branch.
proc reaches {iterm depth} {
  set inst [$iterm getInst]
  set cell [[$inst getMaster] getName]
  if {[string match "*dfrbp*" $cell] || [string match "*dll*" $cell] || [string match "RM_*" $cell]} {
    return [list [$inst getName]]
  }
  if {$depth > 16} {
    error "ECO: cone of [$inst getName] too deep"
  }
  set found {}
  foreach out [$inst getITerms] {
    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
      foreach sink [[$out getNet] getITerms] {
        if {[$sink isInputSignal]} {
          lappend found {*}[reaches $sink [expr {$depth + 1}]]
        }
      }
      if {[llength [[$out getNet] getBTerms]] > 0} {
        lappend found PORT
      }
    }
  }
  return [lsort -unique $found]
}

proc read_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      lappend sinks {*}[read_sinks [pin_net $inst X]]
      continue
    }
    if {[[$iterm getMTerm] getName] in {SCD SCE CLK RESET_B}} {
      continue
    }
    set cone [reaches $iterm 0]
    set reply 0
    foreach name $cone {
      if {[string match $::reply_flops $name]} {
        incr reply
      }
    }
    if {$reply == [llength $cone]} {
      lappend sinks $iterm
    } elseif {$reply > 0} {
      error "ECO: [$inst getName] mixes the register read with other logic"
    }
  }
  return $sinks
}

# Capture registers and their hold multiplexers
# Each register goes between its offset bit and the read multiplexer that it
# takes over, and each multiplexer beside its register.
set flops {}
set muxes {}
set moved 0
foreach pair {0 1} {
  for {set bit 0} {$bit < 16} {incr bit} {
    set source [pin_net [find_inst [format $dc_flop $pair $bit]] Q]
    set sinks [read_sinks $source]
    if {[llength $sinks] == 0} {
      error "ECO: no read multiplexer found for dc${pair}\[$bit\]"
    }
    set points [lmap iterm $sinks {iterm_point $iterm}]
    lappend points [iterm_point [driver_of $source]]
    set point [centroid $points]
    set name [format $low_flop $pair $bit]
    set flop [add_cell sg13g2_sdfrbpq_1 $name $point]
    set mux [add_cell sg13g2_mux2_1 "eco_dc_read_hold_${pair}_$bit" $point]
    set low [add_net "u_core.u_reg_file.dc${pair}_low\\\[$bit\\\]"]
    set next [add_net "eco_dc_read_next_${pair}_$bit"]
    connect $flop Q $low
    connect $flop D $next
    connect $mux X $next
    connect $mux A0 $low
    # Take the offset from a net that gives up a load to the move below
    connect $mux A1 [[lindex $sinks 0] getNet]
    foreach iterm $sinks {
      connect [$iterm getInst] [[$iterm getMTerm] getName] $low
      incr moved
    }
    lappend flops [list $pair $bit $flop $mux]
  }
}
puts "ECO: 32 capture registers, $moved read multiplexer inputs moved to them"

# Address decode, beside the address register
set decode_point [centroid [list [iterm_point [driver_of $read_pending]] \
  [iterm_point [driver_of [lindex $address(4) 0]]]]]
proc address_net {bit} {
  return [nearest_free $::address($bit) $::decode_point]
}
set upper_zero [add_cell sg13g2_nor4_1 eco_dc_read_decode_upper $decode_point]
set lower_zero [add_cell sg13g2_nor2_1 eco_dc_read_decode_lower $decode_point]
set high_read [add_cell sg13g2_and4_1 eco_dc_read_decode_high $decode_point]
set pair_read(0) [add_cell sg13g2_nor2b_1 eco_dc_read_decode_pair_0 $decode_point]
set pair_read(1) [add_cell sg13g2_and2_1 eco_dc_read_decode_pair_1 $decode_point]
set upper_net [add_net eco_dc_read_upper_zero]
set lower_net [add_net eco_dc_read_lower_zero]
set high_net [add_net eco_dc_read_high]
connect $upper_zero A [address_net 7]
connect $upper_zero B [address_net 6]
connect $upper_zero C [address_net 5]
connect $upper_zero D [address_net 3]
connect $upper_zero Y $upper_net
connect $lower_zero A [address_net 2]
connect $lower_zero B [address_net 0]
connect $lower_zero Y $lower_net
connect $high_read A $upper_net
connect $high_read B $lower_net
connect $high_read C [address_net 4]
connect $high_read D $read_pending
connect $high_read X $high_net
# Pair 0 reads 0x10 (address bit 1 low), pair 1 reads 0x12
connect $pair_read(0) A [address_net 1]
connect $pair_read(0) B_N $high_net
connect $pair_read(1) A $high_net
connect $pair_read(1) B [address_net 1]

# Groups of eight registers, each with its own clock, reset, scan enable and
# select buffers, so that no net drives more than eight loads
set clock_nets {}
foreach net [$block getNets] {
  if {[string match "clknet_*" [$net getName]]} {
    set driver [driver_of $net]
    if {$driver ne "" && [string match "clkbuf_*" [[$driver getInst] getName]]} {
      set leaves 0
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match "clkbuf_leaf_*" [[$iterm getInst] getName]]} {
          incr leaves
        }
      }
      if {$leaves > 0} {
        lappend clock_nets $net
      }
    }
  }
}
set reset_tree [tree_nets [pin_net [find_inst "u_core.u_reg_file.step\\\[0\\\]\$_DFFE_PN0P_"] RESET_B]]
set enable_tree [tree_nets [pin_net [find_inst [format $dc_flop 0 0]] SCE]]
set select_net(0) [add_net eco_dc_read_select_0]
set select_net(1) [add_net eco_dc_read_select_1]
connect $pair_read(0) Y $select_net(0)
connect $pair_read(1) X $select_net(1)

set clock_parents {}
for {set group 0} {$group < 4} {incr group} {
  set members [lrange $flops [expr {$group * 8}] [expr {$group * 8 + 7}]]
  set pair [lindex $members 0 0]
  set point [centroid [lmap member $members {dict get $targets [[lindex $member 2] getName]}]]

  # Clock leaf, on a branch net with a free load
  set parent [nearest_free $clock_nets $point]
  set leaf [add_cell sg13g2_buf_16 "clkbuf_leaf_eco_dc_read_$group" $point]
  set leaf_net [add_net "clknet_leaf_eco_dc_read_$group"]
  connect $leaf A $parent
  connect $leaf X $leaf_net
  lappend clock_parents [$parent getName]

  set reset [add_cell sg13g2_buf_2 "eco_dc_read_reset_buf_$group" $point]
  set reset_net [add_net "eco_dc_read_reset_$group"]
  connect $reset A [nearest_free $reset_tree $point]
  connect $reset X $reset_net

  set enable [add_cell sg13g2_buf_2 "eco_dc_read_scan_enable_buf_$group" $point]
  set enable_net [add_net "eco_dc_read_scan_enable_$group"]
  connect $enable A [nearest_free $enable_tree $point]
  connect $enable X $enable_net

  set select [add_cell sg13g2_buf_2 "eco_dc_read_select_buf_$group" $point]
  set group_select [add_net "eco_dc_read_select_group_$group"]
  connect $select A $select_net($pair)
  connect $select X $group_select

  foreach member $members {
    lassign $member pair bit flop mux
    connect $flop CLK $leaf_net
    connect $flop RESET_B $reset_net
    connect $flop SCE $enable_net
    connect $mux S $group_select
  }
}
puts "ECO: clock leaves on [lsort -unique $clock_parents]"

# Scan chain
# The registers join the chain link of two offset registers nearest to
# them, in an order that walks from one to the next, and the chain list
# gains them at that place.
set chain_rows {}
set chain_file [open $::env(RESULTS_DIR)/6_0_release_scan_chains.tsv]
gets $chain_file header
while {[gets $chain_file line] >= 0} {
  lappend chain_rows [split $line "\t"]
}
close $chain_file
set flop_points [centroid [lmap member $flops {dict get $targets [[lindex $member 2] getName]}]]
set best ""
for {set i 1} {$i < [llength $chain_rows]} {incr i} {
  lassign [lindex $chain_rows [expr {$i - 1}]] chain_a position_a name_a cell_a clock_a
  lassign [lindex $chain_rows $i] chain_b position_b name_b cell_b clock_b
  if {$chain_a ne $chain_b || $clock_a ne "u_pad_core_clk" || $clock_b ne "u_pad_core_clk"} {
    continue
  }
  if {![string match "u_core.u_residual.dc*" $name_a] || ![string match "u_core.u_residual.dc*" $name_b]} {
    continue
  }
  set from [find_inst $name_a]
  set to [find_inst $name_b]
  if {[pin_net $to SCD] ne [pin_net $from Q]} {
    continue
  }
  set span [distance [inst_center $from] $flop_points]
  if {$best eq "" || $span < $best_span} {
    set best $i
    set best_span $span
  }
}
if {$best eq ""} {
  error "ECO: no direct chain link between offset registers"
}
set link_from [find_inst [lindex $chain_rows [expr {$best - 1}] 2]]
set link_to [find_inst [lindex $chain_rows $best 2]]

# Order the registers by walking to the nearest one left
set order {}
set left [lmap member $flops {lindex $member 2}]
set here [inst_center $link_from]
while {[llength $left] > 0} {
  set pick 0
  for {set i 1} {$i < [llength $left]} {incr i} {
    if {[distance [dict get $targets [[lindex $left $i] getName]] $here] < \
        [distance [dict get $targets [[lindex $left $pick] getName]] $here]} {
      set pick $i
    }
  }
  set flop [lindex $left $pick]
  lappend order $flop
  set here [dict get $targets [$flop getName]]
  set left [lreplace $left $pick $pick]
}
set scan_in [pin_net $link_from Q]
foreach flop $order {
  connect $flop SCD $scan_in
  set scan_in [pin_net $flop Q]
}
connect $link_to SCD $scan_in

set chain [lindex $chain_rows $best 0]
set rows [lrange $chain_rows 0 [expr {$best - 1}]]
foreach flop $order {
  lappend rows [list $chain 0 [$flop getName] sg13g2_sdfrbpq_1 u_pad_core_clk]
}
lappend rows {*}[lrange $chain_rows $best end]
set chain_file [open $::env(RESULTS_DIR)/scan_chains.tsv w]
puts $chain_file $header
set position 0
set previous ""
foreach row $rows {
  if {[lindex $row 0] ne $previous} {
    set position 0
    set previous [lindex $row 0]
  }
  puts $chain_file [join [lreplace $row 1 1 $position] "\t"]
  incr position
}
close $chain_file
puts "ECO: chain $chain takes the 32 registers between [$link_from getName] and [$link_to getName]"

# Place the new cells near their targets, every other cell locked
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
foreach inst $new_cells {
  lassign [dict get $targets [$inst getName]] x y
  $inst setLocation [expr {$x / $site_width * $site_width}] $y
  $inst setPlacementStatus PLACED
}
detailed_placement
check_placement -verbose
foreach inst $new_cells {
  $inst setPlacementStatus PLACED
}
set displacement 0
foreach inst $new_cells {
  lassign [dict get $targets [$inst getName]] x y
  lassign [$inst getLocation] px py
  set displacement [expr {max($displacement, abs($px - $x) + abs($py - $y))}]
}
puts [format "ECO: %d cells placed, largest distance from target %.1f um" [llength $new_cells] [expr {$displacement / 1000.0}]]

# Diodes at the inputs of new cells on long nets
# The incremental route runs no antenna repair (flow/eco_route.tcl), so each
# input of a new cell on a net that spans more than 150 um gets a diode
# beside it. Clock nets get none.
set diodes {}
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [string match "clknet_*" [$net getName]]} {
      continue
    }
    set xs {}
    set ys {}
    foreach pin [$net getITerms] {
      lassign [iterm_point $pin] x y
      lappend xs $x
      lappend ys $y
    }
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$span < 150000} {
      continue
    }
    set diode [add_cell sg13g2_antennanp "eco_dc_read_diode_[llength $diodes]" [iterm_point $iterm]]
    [$diode findITerm A] connect $net
    lassign [iterm_point $iterm] x y
    $diode setLocation [expr {$x / $site_width * $site_width}] $y
    $diode setPlacementStatus PLACED
    lappend diodes $diode
  }
}

# Diodes at the pins where an earlier round of this ECO broke an antenna rule
# The detailed router cannot join a diode added after it has run in a
# session, so the ECO starts again with the diode in place.
set antenna_file $::env(RESULTS_DIR)/eco_dc_read_antenna_pins.txt
set antenna_pins {}
if {[file exists $antenna_file]} {
  set handle [open $antenna_file]
  set antenna_pins [lsort -unique [split [string trim [read $handle]]]]
  close $handle
}
foreach pin $antenna_pins {
  set slash [string last / $pin]
  set iterm [[find_inst [string range $pin 0 [expr {$slash - 1}]]] findITerm [string range $pin [expr {$slash + 1}] end]]
  set diode [add_cell sg13g2_antennanp "eco_dc_read_diode_[llength $diodes]" [iterm_point $iterm]]
  connect $diode A [$iterm getNet]
  lassign [iterm_point $iterm] x y
  $diode setLocation [expr {$x / $site_width * $site_width}] $y
  $diode setPlacementStatus PLACED
  lappend diodes $diode
}
detailed_placement
check_placement -verbose
puts "ECO: [llength $diodes] diodes placed, [llength $antenna_pins] of them at pins that an earlier round left over the antenna rule"

# Route the nets whose pins changed, before the fillers go back
# The cells of release 1.0 stay locked, so that the antenna repair's diodes
# go only into free sites.
set touched [dict values $changed_nets]
puts "ECO: [llength $touched] nets changed pins"

# Nets whose wires cross a new cell
# Release 1.0 routed some wires over the fillers on Metal1 to Metal3, and a
# fixed wire there shorts a new cell's pin or its access. Those nets are
# routed again too.
set margin [expr {2 * $site_width}]
set boxes {}
foreach inst $new_cells {
  set box [$inst getBBox]
  lappend boxes [list [expr {[$box xMin] - $margin}] [$box yMin] [expr {[$box xMax] + $margin}] [$box yMax]]
}
set low_layers {Metal1 Metal2 Metal3}
set crossing {}
set iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $changed_nets [$net getName]]} {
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
puts "ECO: [llength $crossing] more nets have wires across the new cells"
source [file join $flow_dir eco_route.tcl]
# A full route of every net, in a session of its own, is the fallback
if {[info exists ::env(ECO_ROUTE_FULL)] && $::env(ECO_ROUTE_FULL)} {
  puts "ECO: every net is routed again"
  eco_route_nets [concat $touched $crossing] -full
} elseif {[catch {eco_route_nets [concat $touched $crossing]} message]} {
  # Keep the pins that broke the antenna rule for the next round
  if {[info exists ::eco_antenna_pins]} {
    set handle [open $antenna_file a]
    puts $handle [join $::eco_antenna_pins \n]
    close $handle
  }
  error $message
}

# Put back the fillers that no new cell covers, and fill the gaps left
# The antenna repair may have added diodes beside the new cells
set added_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $status [$inst getName]]} {
    lappend added_cells $inst
  }
}
set covered {}
foreach inst $added_cells {
  lappend covered [$inst getBBox]
}
set restored 0
set removed_fillers {}
set gaps {}
foreach filler $fillers {
  lassign $filler name cell x y orient
  set fill_master [master $cell]
  set x2 [expr {$x + [$fill_master getWidth]}]
  set y2 [expr {$y + [$fill_master getHeight]}]
  set clash 0
  foreach box $covered {
    if {$x < [$box xMax] && [$box xMin] < $x2 && $y < [$box yMax] && [$box yMin] < $y2} {
      set clash 1
      break
    }
  }
  if {$clash} {
    lappend removed_fillers $name
    lappend gaps [list $x $y $x2 $orient]
    continue
  }
  set inst [odb::dbInst_create $block $fill_master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr restored
}

# Fill what the new cells leave of the fillers taken out, widest first
set fill_widths {}
foreach cell [lsort -decreasing $::env(FILL_CELLS)] {
  lappend fill_widths [list [[master $cell] getWidth] $cell]
}
set fill_widths [lsort -integer -decreasing -index 0 $fill_widths]
set added_fillers 0
foreach gap $gaps {
  lassign $gap x1 y x2 orient
  set free [list [list $x1 $x2]]
  foreach inst $added_cells {
    set box [$inst getBBox]
    if {[$box yMin] > $y || [$box yMax] <= $y} {
      continue
    }
    set next {}
    foreach span $free {
      lassign $span a b
      if {[$box xMax] <= $a || [$box xMin] >= $b} {
        lappend next $span
        continue
      }
      if {[$box xMin] > $a} {
        lappend next [list $a [$box xMin]]
      }
      if {[$box xMax] < $b} {
        lappend next [list [$box xMax] $b]
      }
    }
    set free $next
  }
  foreach span $free {
    lassign $span a b
    while {$a < $b} {
      foreach entry $fill_widths {
        lassign $entry width cell
        if {$a + $width <= $b} {
          break
        }
      }
      set inst [odb::dbInst_create $block [master $cell] "ECO_FILLER_$added_fillers"]
      $inst setOrient $orient
      $inst setLocation $a $y
      $inst setPlacementStatus PLACED
      incr added_fillers
      set a [expr {$a + $width}]
    }
  }
}
# Unlock the cells of release 1.0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $status $name]} {
    $inst setPlacementStatus [dict get $status $name]
  }
}
global_connect
check_placement -verbose
puts "ECO: $restored fillers put back, [llength $removed_fillers] taken out, $added_fillers added"
set report [open $::env(REPORTS_DIR)/eco_dc_read_cells.txt w]
puts $report "added\t[join [lmap inst $added_cells {$inst getName}] " "]"
puts $report "fillers_removed\t[join $removed_fillers " "]"
close $report

# Keep the database for the final report and the GDS
# It is written before the extraction below, which orders every wire into
# paths from pin to pin and drops the router's patches (Metal2 to Metal4
# minimum area) from the database in memory.
write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_0_release.sdc $::env(RESULTS_DIR)/6_1_fill.sdc

# Time the result on its own extraction, as the sign-off does
set tech [ord::get_db_tech]
set spef_dir $::env(RESULTS_DIR)/eco_spef
file mkdir $spef_dir
source [file join $flow_dir eco_extract.tcl]
read_extracted
puts [format "ECO, extracted: setup WNS %.3f ns, TNS %.2f ns; hold WNS %.3f ns" \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
set capture [get_cells -quiet {u_core.u_reg_file.dc*_low*}]
report_checks -path_delay max -to $capture -format full_clock_expanded
report_checks -path_delay min -to $capture -format full_clock_expanded
report_checks -path_delay max -from $capture -format full_clock_expanded
report_checks -path_delay min -from $capture -format full_clock_expanded

puts "ECO: done in [expr {[clock seconds] - $start_time}] s"
