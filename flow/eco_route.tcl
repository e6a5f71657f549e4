# Incremental routing of changed nets

set eco_route_dir [file dirname [file normalize [info script]]]

# Read a wire op by op, with the layer of each point
# Each point is also marked where the detailed router would misread it. The
# router's reader (io.cpp, updateNetRouting) ends a segment at a turn only
# when the point after the turn is a plain point, so a turn into a point with
# an extension comes out as one diagonal segment, which the router refuses
# (DRT-1010). The router writes each segment as a path of its own, so its own
# wires never have such a turn. extract_parasitics orders every wire into
# paths from pin to pin, and there the zero extension of a wire that ends on
# a macro or pad pin follows a turn.
proc wire_ops {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set ops {}
  set begin {}
  set end {}
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
                  $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set layer [$decoder getLayer]
      lappend ops [list path $layer {}]
      set path_index [expr {[llength $ops] - 1}]
      set begin {}
      set end {}
    } elseif {$op == $odb::dbWireDecoder_RULE} {
      lset ops $path_index 2 [$decoder getRule]
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      if {$op == $odb::dbWireDecoder_POINT} {
        lassign [$decoder getPoint] x y
        set ext {}
      } else {
        lassign [$decoder getPoint_ext] x y ext
      }
      set misread 0
      if {$begin eq {}} {
        set begin [list $x $y]
      } elseif {$end eq {}} {
        set end [list $x $y]
      } else {
        if {([lindex $begin 0] == [lindex $end 0]) != ([lindex $end 0] == $x)} {
          set misread [expr {$ext ne {}}]
          set begin $end
        }
        set end [list $x $y]
      }
      lappend ops [list point $x $y $ext $layer $misread]
    } elseif {$op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA} {
      set block_via [expr {$op == $odb::dbWireDecoder_VIA}]
      set via [expr {$block_via ? [$decoder getVia] : [$decoder getTechVia]}]
      lappend ops [list via $via $block_via]
      set layer [expr {$layer eq [$via getBottomLayer] ? [$via getTopLayer] : [$via getBottomLayer]}]
      if {$end ne {}} {
        set begin $end
      }
      set end {}
    } elseif {$op == $odb::dbWireDecoder_RECT} {
      # The Tcl decoder cannot return a patch, so its offsets are read raw.
      set index [$decoder getJunctionId]
      set offsets {}
      for {set i 0} {$i < 4} {incr i} {
        lappend offsets [$wire getData [expr {$index + $i}]]
      }
      lappend ops [list rect $offsets $layer]
    } elseif {$op ni [list $odb::dbWireDecoder_ITERM $odb::dbWireDecoder_BTERM]} {
      error "[[$wire getNet] getName]: wire op $op is not handled"
    }
  }
  return $ops
}

proc misread_points {ops} {
  set count 0
  foreach op $ops {
    if {[lindex $op 0] eq "point" && [lindex $op 5]} {
      incr count
    }
  }
  return $count
}

# Encode a wire again as the router writes its own
# Each segment, via and patch becomes a path of its own, with the extensions
# of its two points. Junctions and pin marks are dropped, since the router
# needs neither, and the net is marked unordered for the next extraction.
proc rewrite_wire {net ops type} {
  odb::dbWire_destroy [$net getWire]
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  set last {}
  foreach op $ops {
    switch [lindex $op 0] {
      path {
        lassign $op kind layer rule
        set last {}
      }
      point {
        lassign $op kind x y ext layer
        if {$last ne {} && [lrange $last 0 1] ne [list $x $y]} {
          $encoder newPath $layer $type {*}$rule
          $encoder addPoint {*}$last
          $encoder addPoint $x $y {*}$ext
        }
        if {$last eq {} || [lrange $last 0 1] ne [list $x $y] || $ext ne {}} {
          set last [list $x $y {*}$ext]
        }
      }
      via {
        lassign $op kind via block_via
        $encoder newPath [$via getBottomLayer] $type
        $encoder addPoint {*}[lrange $last 0 1]
        if {$block_via} {
          $encoder addVia $via
        } else {
          $encoder addTechVia $via
        }
        set last [lrange $last 0 1]
      }
      rect {
        lassign $op kind offsets layer
        $encoder newPath $layer $type
        $encoder addPoint {*}[lrange $last 0 1]
        $encoder addRect {*}$offsets
      }
    }
  }
  $encoder end
  $net setWireOrdered 0
}

# Encode every other wire again with the given wire type
# The router never rips up a FIXED wire, so the unchanged nets are locked
# for the detailed route and made ROUTED again after it.
proc set_wire_types {skip type} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $skip [$net getName]]} {
      continue
    }
    rewrite_wire $net [wire_ops [$net getWire]] $type
  }
}

# Shapes of a net's wire, in a form that no encoding changes
# Segments on one track and layer are merged, so that a wire cut into other
# segments, or joined at other points, compares equal.
proc wire_shapes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set shapes {}
  set tracks [dict create]
  set iterator [odb::dbWirePathItr]
  $iterator begin $wire
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      set box [$shape getBox]
      set x0 [$box xMin]
      set y0 [$box yMin]
      set x1 [$box xMax]
      set y1 [$box yMax]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lappend shapes [list via [$via getName] $x0 $y0 $x1 $y1]
      } elseif {$x1 - $x0 >= $y1 - $y0} {
        dict lappend tracks [list [[$shape getTechLayer] getName] h $y0 $y1] [list $x0 $x1]
      } else {
        dict lappend tracks [list [[$shape getTechLayer] getName] v $x0 $x1] [list $y0 $y1]
      }
    }
  }
  dict for {track spans} $tracks {
    lassign $track layer direction low high
    set merged {}
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span from to
      if {[llength $merged] && $from <= [lindex $merged end 1]} {
        lset merged end 1 [expr {max([lindex $merged end 1], $to)}]
      } else {
        lappend merged $span
      }
    }
    foreach span $merged {
      lassign $span from to
      if {$direction eq "h"} {
        lappend shapes [list $layer $from $low $to $high]
      } else {
        lappend shapes [list $layer $low $from $high $to]
      }
    }
  }
  # Patches are not among the path shapes: they lie at an offset from the point before.
  foreach op [wire_ops $wire] {
    switch [lindex $op 0] {
      point {
        lassign [lrange $op 1 2] x y
      }
      rect {
        lassign $op kind offsets layer
        lassign $offsets dx0 dy0 dx1 dy1
        lappend shapes [list patch [$layer getName] [expr {$x + $dx0}] [expr {$y + $dy0}] [expr {$x + $dx1}] [expr {$y + $dy1}]]
      }
    }
  }
  return [lsort $shapes]
}

proc all_wire_shapes {skip} {
  set shapes [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $skip [$net getName]]} {
      continue
    }
    dict set shapes [$net getName] [wire_shapes $net]
  }
  return $shapes
}

# Nets whose shapes differ from a copy taken by all_wire_shapes
proc changed_wires {shapes} {
  set block [ord::get_db_block]
  set changed {}
  dict for {name before} $shapes {
    if {[wire_shapes [$block findNet $name]] ne $before} {
      lappend changed $name
    }
  }
  return $changed
}

# Lines of a router log that a reader needs
proc route_log_lines {log} {
  set lines {}
  set count {}
  foreach line [split $log \n] {
    if {[regexp {^\[(ERROR|WARNING) (DRT|GRT|ANT)-} $line] && ![string match "*DRT-0349*" $line]} {
      lappend lines $line
    } elseif {[string match "*DRT-0199*" $line]} {
      set count $line
    }
  }
  if {$count ne {}} {
    lappend lines $count
  }
  return $lines
}

# Route the given nets again in detail and keep every other wire
# The nets are dbNet objects or names. The fillers must be removed before,
# and no router command may have run in the session. -full routes every
# signal net again in detail along this session's global routes, and
# -fallback does so when the session's wires have been ordered by an
# extraction and so cannot be kept.
proc eco_route_nets {nets args} {
  set start [clock seconds]
  set block [ord::get_db_block]
  foreach option $args {
    if {$option ni {-full -fallback}} {
      error "ECO route: unknown option $option"
    }
  }
  set full [expr {"-full" in $args}]
  set fallback [expr {"-fallback" in $args}]

  # Collect the changed nets
  set changed [dict create]
  foreach net $nets {
    if {![string match {_*_p_odb__dbNet} $net]} {
      set name $net
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "ECO route: no net $name"
      }
    }
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      error "ECO route: [$net getName] is a special or supply net"
    }
    dict set changed [$net getName] $net
  }
  puts "ECO route: [dict size $changed] changed nets"

  # Keep the shapes of every other net
  set kept [all_wire_shapes $changed]

  # Draw the AFE analog nets as special wires, for the router to avoid
  set analog [dict create]
  foreach net [$block getNets] {
    if {[odb::dbStringProperty_find $net afe_signal_plan] eq "NULL"} {
      continue
    }
    dict set analog [$net getName] $net
    if {[dict exists $changed [$net getName]]} {
      error "ECO route: [$net getName] is an AFE analog net, which the router does not route"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  source [file join $::eco_route_dir afe_signals.tcl]

  # Remove the wires of the changed nets
  dict for {name net} $changed {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }

  # Refuse wires that an extraction has ordered in this session
  # extract_parasitics orders every wire into paths from pin to pin, drops
  # the patches that the router added (75178 on 30862 nets of the release)
  # and leaves turns that the router misreads (DRT-1010). The wires could be
  # read again, but without their patches they are no longer the release's.
  set ordered 0
  set misread 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL" && [$net isWireOrdered]} {
      incr ordered
      incr misread [expr {[misread_points [wire_ops [$net getWire]]] > 0}]
    }
  }
  if {$ordered > 0 && !$full} {
    set reason "$ordered wires were ordered by an extraction in this session, $misread of them with turns that the router misreads"
    if {!$fallback} {
      error "ECO route: $reason. Route before extracting, or route every net with -full."
    }
    puts "ECO route: $reason, so every net is routed again"
    set full 1
  }

  # Lock every other wire, encoded as the router writes its own
  if {!$full} {
    set_wire_types $changed FIXED
    puts "ECO route: [dict size $kept] other wires locked"
    set moved [lmap name [changed_wires $kept] {expr {[dict exists $analog $name] ? [continue] : $name}}]
    if {[llength $moved] > 0} {
      error "ECO route: encoding the wires again changed the shapes of [llength $moved] nets: [lrange $moved 0 9]"
    }
  }

  # Route globally, so that every net has guides from this session
  # There is no pin_access here. The router keeps the wires that it first
  # reads in a session, so it must first read them at the detailed route,
  # once they are locked. That detailed route finds the pin access again.
  source $::env(FASTROUTE_TCL)
  source $::env(PRE_GLOBAL_ROUTE_TCL)
  tee -variable log [list global_route -congestion_iterations 50 \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_route.rpt]
  set lines [route_log_lines $log]

  # Route the changed nets in detail, or every net with -full
  # A failed incremental route is not followed by a full one in the same
  # session, because the router keeps the locked wires that it has read.
  set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
  if {$full} {
    set rerouted 0
    foreach net [$block getNets] {
      if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
      }
    }
    puts "ECO route: routing $rerouted more nets again along the global routes"
  }
  set failed [catch {tee -variable log [list detailed_route {*}$route_args]} message]
  lappend lines {*}[route_log_lines $log]
  if {$failed || [drt::detailed_route_num_drvs] > 0 || ![design_is_routed]} {
    puts [join $lines \n]
    error "ECO route: the detailed route failed ([expr {$failed ? $message : "[drt::detailed_route_num_drvs] violations"}]).\
      Route every net with -full in a new session."
  }

  # Check antennas after the detailed route
  # The repair is not run here. A diode added after the detailed route was
  # left unjoined on a net that the router had already read in this session
  # (ODB-0232), and diodes added on the global routes took the last access
  # point of a locked neighbour's pin (DRT-1231). The caller places diodes
  # on its long nets, and a miss here stops the stage.
  if {!$full && [check_antennas]} {
    tee -variable report {check_antennas -verbose}
    set pins {}
    foreach line [split $report \n] {
      if {[regexp {^\s*Pin:\s+(\S+)} $line -> pin]} {
        set current $pin
      } elseif {[string match "*VIOLATED*" $line] && [lsearch -exact $pins $current] < 0} {
        lappend pins $current
      }
    }
    set ::eco_antenna_pins $pins
    error "ECO route: antenna violations after the detailed route at [join $pins " "]"
  }
  for {set round 0} {$full && $round < 3 && [check_antennas]} {incr round} {
    repair_antennas
    check_placement -verbose
    tee -variable log [list detailed_route {*}$route_args]
    lappend lines {*}[route_log_lines $log]
  }

  # Make the locked wires ordinary routed wires again
  if {!$full} {
    set_wire_types $changed ROUTED
  }
  source [file join $::eco_route_dir afe_signals_wire.tcl]

  # Check the result
  puts "ECO route: router lines"
  puts [join $lines \n]
  set violations [drt::detailed_route_num_drvs]
  if {![design_is_routed -verbose]} {
    error "ECO route: nets are left unrouted"
  }
  if {$violations > 0} {
    error "ECO route: $violations DRC violations are left (see $::env(REPORTS_DIR)/eco_route_drc.rpt)"
  }
  if {$full} {
    puts "ECO route: [dict size $changed] changed nets and every other signal net routed again, 0 violations"
  } else {
    set moved [changed_wires $kept]
    set unlisted 0
    foreach net [$block getNets] {
      set name [$net getName]
      if {![$net isSpecial] && [$net getWire] ne "NULL" && ![dict exists $kept $name] && ![dict exists $changed $name]} {
        incr unlisted
      }
    }
    puts "ECO route: [dict size $changed] changed nets routed again, and $unlisted unlisted nets that had no wire, 0 violations"
    puts "ECO route: [llength $moved] of the [dict size $kept] other wires changed[expr {[llength $moved] ? ": [lrange $moved 0 9]" : ""}]"
    if {[llength $moved] > 0} {
      error "ECO route: the router changed the wires of other nets"
    }
  }
  puts "ECO route: done in [expr {[clock seconds] - $start}] s"
}
