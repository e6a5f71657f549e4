# AFE supply wiring

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core_y0 [[$block getCoreArea] yMin]

source [file join [file dirname [info script]] afe_wiring_lib.tcl]

# Wire widths in um, sized for the specification's AFE currents
# TopMetal1 feeds are stacked between the pad tops and the core ring in
# nesting order, so their heights add up to the room there.
set feed_height {AVDD12 2.0 AVDD33 3.1 AVSS 5.02}
set link_height {AVDD12 2.0 AVDD33 3.0 AVSS 3.0}
set pin_overlap 10.0
set tm1_spacing 1.64
set tm2_spacing 2.0
# TopMetal2 keeps the wide-line spacing from the 5 um ring.
set tm2_ring_spacing 5.0
# The analog pad's layout has a row of Via2 cuts 0.05 um inside its core-side
# edge, which its LEF does not show. The stack's Via2 array starts this far
# above the edge, so that its cuts stand at least the array spacing of
# 0.29 um from the pad's (0.40 um).
set via2_pad_clearance 0.3
# Core ring below the core edge: offset, two widths and the gap, as in pdn.tcl
set ring_depth [expr {4.5 + 5.0 + 2.0 + 5.0}]

# Find the AFE supply pins and pads
set supply_nets {AVDD12 AVDD33 AVSS}
set afes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "afe_line"} {
    lappend afes $inst
  }
}
set pad_pins [dict create]
set afe_pins [dict create]
foreach net_name $supply_nets {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "No net $net_name"
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {$master_name eq "afe_line"} {
      dict set afe_pins [$inst getName] $net_name [lindex [pin_boxes $iterm TopMetal1] 0]
    } elseif {[string match sg13g2_IOPad* $master_name]} {
      # The core-side pad pin is the Metal2 shape nearest the core
      set best {}
      foreach box [pin_boxes $iterm Metal2] {
        if {$best eq {} || [lindex $box 3] > [lindex $best 3]} {
          set best $box
        }
      }
      if {[lindex $best 3] > $core_y0} {
        error "Pad [$inst getName] is not on the south side"
      }
      dict lappend pad_pins $net_name [list [$inst getName] $best]
    }
  }
}

# Room between the pad tops and the ring
set pad_top 0
dict for {net_name pads} $pad_pins {
  foreach pad $pads {
    set pad_top [expr {max($pad_top, [lindex $pad 1 3])}]
  }
}
set tm1_top [expr {$core_y0 - [to_dbu [expr {$ring_depth + $tm1_spacing}]]}]
set tm2_top [expr {$core_y0 - [to_dbu [expr {$ring_depth + $tm2_ring_spacing}]]}]
set needed [expr {2 * $tm1_spacing}]
dict for {net_name height} $feed_height {
  set needed [expr {$needed + $height}]
}
if {[to_dbu $needed] > $tm1_top - $pad_top} {
  error "AFE feeds need $needed um between the pads and the ring"
}

# Pair each AFE pin with the nearest pad of its net
set shapes {}
set used_pads {}
set level_of [dict create]
foreach afe $afes {
  set feeds {}
  foreach net_name $supply_nets {
    set pin [dict get $afe_pins [$afe getName] $net_name]
    set pin_x [expr {([lindex $pin 0] + [lindex $pin 2]) / 2}]
    set best {}
    foreach pad [dict get $pad_pins $net_name] {
      set pad_x [expr {([lindex $pad 1 0] + [lindex $pad 1 2]) / 2}]
      if {$best eq {} || abs($pad_x - $pin_x) < abs([lindex $best 0] - $pin_x)} {
        set best [list $pad_x $pad]
      }
    }
    lassign $best pad_x pad
    lappend used_pads [lindex $pad 0]
    lappend feeds [list [expr {abs($pad_x - $pin_x)}] $net_name [lindex $pad 1] $pin]
  }

  # Stack the feeds, the shortest jog lowest, so that no riser or drop crosses another feed
  set y $pad_top
  foreach feed [lsort -integer -index 0 $feeds] {
    lassign $feed jog net_name pad pin
    set level [list $y [expr {$y + [to_dbu [dict get $feed_height $net_name]]}]]
    if {[dict exists $level_of $net_name] && [dict get $level_of $net_name] ne $level} {
      error "$net_name feeds at different levels"
    }
    dict set level_of $net_name $level
    lassign $level level_y0 level_y1
    set left [expr {min([lindex $pad 0], [lindex $pin 0])}]
    set right [expr {max([lindex $pad 2], [lindex $pin 2])}]
    lappend shapes [list $net_name TopMetal1 [list $left $level_y0 $right $level_y1]]
    lappend shapes [list $net_name TopMetal1 [list [lindex $pin 0] $level_y0 [lindex $pin 2] [expr {[lindex $pin 1] + [to_dbu $pin_overlap]}]]]
    set y [expr {$level_y1 + [to_dbu $tm1_spacing]}]
  }
}

# Pad stacks from the Metal2 pad pin up to the feed level
# The stack starts at the pad edge, so that nothing is drawn inside the pad.
set stacks {}
dict for {net_name pads} $pad_pins {
  lassign [dict get $level_of $net_name] level_y0 level_y1
  foreach pad $pads {
    lassign [lindex $pad 1] x0 y0 x1 y1
    set stack [list $x0 $y1 $x1 $level_y1]
    lappend stacks [list $net_name $stack]
    foreach layer_name {Metal2 Metal3 Metal4 Metal5 TopMetal1} {
      lappend shapes [list $net_name $layer_name $stack]
    }
  }
}

# Links between the AFEs
# A link stays on TopMetal1 at its feed level where no other net's riser or
# feed is in the way, else it goes on TopMetal2 below the ring.
set links {}
set tm2_y $pad_top
foreach net_name $supply_nets {
  set left {}
  set right {}
  foreach stack $stacks {
    if {[lindex $stack 0] eq $net_name} {
      lassign [lindex $stack 1] x0 y0 x1 y1
      set left [expr {$left eq {} ? $x0 : min($left, $x0)}]
      set right [expr {$right eq {} ? $x1 : max($right, $x1)}]
    }
  }
  lassign [dict get $level_of $net_name] level_y0 level_y1
  set link [list $left $level_y0 $right $level_y1]
  set space [to_dbu $tm1_spacing]
  set blocked 0
  foreach shape $shapes {
    lassign $shape other layer_name box
    if {$other eq $net_name || $layer_name ne "TopMetal1"} {
      continue
    }
    lassign $box x0 y0 x1 y1
    if {$x0 < $right + $space && $x1 > $left - $space && $y0 < $level_y1 + $space && $y1 > $level_y0 - $space} {
      set blocked 1
    }
  }
  if {!$blocked} {
    lappend shapes [list $net_name TopMetal1 $link]
    puts "AFE supply $net_name linked on TopMetal1"
    continue
  }
  set link [list $left $tm2_y $right [expr {$tm2_y + [to_dbu [dict get $link_height $net_name]]}]]
  if {[lindex $link 3] > $tm2_top} {
    error "No room for the $net_name link on TopMetal2"
  }
  lappend shapes [list $net_name TopMetal2 $link]
  lappend links [list $net_name $link]
  set tm2_y [expr {[lindex $link 3] + [to_dbu $tm2_spacing]}]
  puts "AFE supply $net_name linked on TopMetal2"
}

# Check spacing between the nets before drawing
set spacing_of {Metal2 0.6 Metal3 0.6 Metal4 0.6 Metal5 0.6 TopMetal1 1.64 TopMetal2 2.0}
foreach first $shapes {
  foreach second $shapes {
    lassign $first net_a layer_a box_a
    lassign $second net_b layer_b box_b
    if {$net_a eq $net_b || $layer_a ne $layer_b} {
      continue
    }
    lassign [overlap $box_a $box_b] x0 y0 x1 y1
    set space [to_dbu [dict get $spacing_of $layer_a]]
    if {$x1 > $x0 - $space && $y1 > $y0 - $space} {
      error "$net_a and $net_b too close on $layer_a"
    }
  }
}

# Draw the wires
set swires [dict create]
foreach net_name $supply_nets {
  set net [$block findNet $net_name]
  $net setSpecial
  dict set swires $net_name [odb::dbSWire_create $net ROUTED]
}
foreach shape $shapes {
  lassign $shape net_name layer_name box
  lassign $box x0 y0 x1 y1
  odb::dbSBox_create [dict get $swires $net_name] [$tech findLayer $layer_name] $x0 $y0 $x1 $y1 STRIPE
}

# Via arrays up each pad stack and into each TopMetal2 link
proc place_array {swire net_name box cut} {
  global cut_rules
  lassign [dict get $cut_rules $cut] bottom top size spacing bottom_enclosure top_enclosure
  lassign $box x0 y0 x1 y1
  set name "afe_${cut}_[expr {$x1 - $x0}]_[expr {$y1 - $y0}]"
  lassign [via_array $name $box $bottom $cut $top $size $spacing $bottom_enclosure $top_enclosure] via x y cuts
  odb::dbSBox_create $swire $via $x $y STRIPE
  return $cuts
}
foreach stack $stacks {
  lassign $stack net_name box
  set counts {}
  foreach cut {Via2 Via3 Via4 TopVia1} {
    set cut_box $box
    if {$cut eq "Via2"} {
      lset cut_box 1 [expr {[lindex $box 1] + [to_dbu $via2_pad_clearance]}]
    }
    lappend counts "$cut [place_array [dict get $swires $net_name] $net_name $cut_box $cut]"
  }
  puts "AFE supply $net_name stack at x [expr {[lindex $box 0] / double($dbu)}]: [join $counts {, }] cuts"
}
foreach link $links {
  lassign $link net_name link_box
  foreach stack $stacks {
    if {[lindex $stack 0] ne $net_name} {
      continue
    }
    set cuts [place_array [dict get $swires $net_name] $net_name [overlap $link_box [lindex $stack 1]] TopVia2]
    puts "AFE supply $net_name link at x [expr {[lindex $stack 1 0] / double($dbu)}]: TopVia2 $cuts cuts"
  }
}
