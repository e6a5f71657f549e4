# Clock tree report

set root [file dirname [file dirname [file normalize [info script]]]]
set failures {}

source [file join [file dirname [info script]] open_corner.tcl]

set insertion_limit [setting INSERTION_LIMIT 3.5]
set skew_limit [setting SKEW_LIMIT 0.7]
set sram_early_limit [setting SRAM_EARLY_LIMIT 0.1]
set slew_limit [setting CLOCK_SLEW_LIMIT none]
set sink_slew_limit [setting CLOCK_PIN_SLEW_LIMIT 0.150]
set worst_count [setting WORST_COUNT 10]

say "Clock tree report: $database"
say "Corner $corner, mode $mode, constraints $sdc"
say "Parasitics $parasitics"
say [format "Worst slack %.3f ns setup, %.3f ns hold" $setup_slack $hold_slack]
say ""

# Measure both clock trees
foreach clock_name {core_clk host_clk} {
    set clock [get_clocks -quiet $clock_name]
    if {[llength $clock] == 0} {
        say "$clock_name: no such clock in $sdc"
        lappend failures "$clock_name missing"
        continue
    }
    set late {}
    set early {}
    set unreached 0
    foreach pin [all_registers -clock_pins -clock $clock] {
        set arrival [sink_arrival $pin $clock_name max]
        if {$arrival eq ""} {
            incr unreached
            continue
        }
        dict set late [get_full_name $pin] $arrival
        dict set early [get_full_name $pin] [sink_arrival $pin $clock_name min]
    }
    if {$unreached} {
        say "$clock_name: $unreached sinks without a propagated arrival"
        lappend failures "$clock_name has $unreached sinks without an arrival"
    }
    if {[dict size $late] == 0} {
        say "$clock_name: no sinks with a propagated arrival"
        lappend failures "$clock_name has no sinks"
        continue
    }
    set ranked [lsort -real -stride 2 -index 1 $late]
    set latest [lindex $ranked end]
    set earliest [lindex $ranked 1]
    set skew [expr {$latest - $earliest}]
    set values [dict values $late]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set arrivals($clock_name) $late

    say "$clock_name: [dict size $late] sinks"
    say [format "  latest arrival   %6.3f ns  %s" $latest [lindex $ranked end-1]]
    say [format "  earliest arrival %6.3f ns  %s" $earliest [lindex $ranked 0]]
    say [format "  mean arrival     %6.3f ns" $mean]
    say [format "  earliest early arrival %6.3f ns" [tcl::mathfunc::min {*}[dict values $early]]]
    say [format "  skew             %6.3f ns  (latest minus earliest late arrival)" $skew]

    # List the latest and the earliest sinks
    set count [expr {min($worst_count, [dict size $late])}]
    say "  latest sinks:"
    foreach {name arrival} [lrange [lsort -real -decreasing -stride 2 -index 1 $late] 0 [expr {2 * $count - 1}]] {
        say [format "    %6.3f  %s" $arrival $name]
    }
    say "  earliest sinks:"
    foreach {name arrival} [lrange $ranked 0 [expr {2 * $count - 1}]] {
        say [format "    %6.3f  %s" $arrival $name]
    }

    # Hold core_clk to the specification's limits
    if {$clock_name eq "core_clk"} {
        set verdict [expr {$latest <= $insertion_limit ? "PASS" : "FAIL"}]
        say [format "  insertion %6.3f ns, limit %.3f ns: %s" $latest $insertion_limit $verdict]
        if {$verdict eq "FAIL"} { lappend failures [format "core_clk insertion %.3f ns" $latest] }
        set verdict [expr {$skew <= $skew_limit ? "PASS" : "FAIL"}]
        say [format "  skew      %6.3f ns, limit %.3f ns: %s" $skew $skew_limit $verdict]
        if {$verdict eq "FAIL"} { lappend failures [format "core_clk skew %.3f ns" $skew] }
    }
    say ""
}

# Registers that neither clock reaches
set unclocked [expr {[llength [all_registers -clock_pins]] - [llength [all_registers -clock_pins -clock [all_clocks]]]}]
say "Registers reached by no clock: $unclocked"
if {$unclocked > 0} { lappend failures "$unclocked registers unclocked" }

# Check that every macro clock pin is a core_clk sink
set macro_pins {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {![$master isBlock]} continue
        foreach cell [get_cells -quiet -hierarchical -filter "ref_name == [$master getName]" *] {
            foreach pin_name {clk A_CLK B_CLK} {
                set pin [$cell find_pin $pin_name]
                if {$pin ne "NULL"} { lappend macro_pins [get_full_name $pin] }
            }
        }
    }
}
say "Macro clock pins: [llength $macro_pins]"
if {[llength $macro_pins] == 0} { lappend failures "no macro clock pins" }
foreach name $macro_pins {
    if {![info exists arrivals(core_clk)] || ![dict exists $arrivals(core_clk) $name]} {
        say "  $name: not reached by core_clk: FAIL"
        lappend failures "$name not reached"
    }
}

# Compare each SRAM clock pin with the mean of its capture flops
say ""
say "SRAM clock pins against their capture flops (early = capture mean minus SRAM pin):"
foreach name $macro_pins {
    if {![regexp {^(.*)/([AB])_CLK$} $name -> inst port]} continue
    if {![info exists arrivals(core_clk)] || ![dict exists $arrivals(core_clk) $name]} continue
    set outputs [get_pins -quiet $inst/${port}_DOUT*]
    set captures {}
    if {[llength $outputs]} {
        foreach path_end [find_timing_paths -through $outputs -path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
            set clock_pin [get_full_name [get_property $path_end endpoint_clock_pin]]
            if {[dict exists $arrivals(core_clk) $clock_pin]} { dict set captures $clock_pin [dict get $arrivals(core_clk) $clock_pin] }
        }
    }
    set own [dict get $arrivals(core_clk) $name]
    if {[dict size $captures] == 0} {
        say [format "  %-50s %6.3f ns, no capture flops" $name $own]
        continue
    }
    set values [dict values $captures]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set early [expr {$mean - $own}]
    set verdict [expr {$early <= $sram_early_limit ? "PASS" : "FAIL"}]
    say [format "  %-50s %6.3f ns, %3d flops at mean %6.3f ns, early %6.3f ns, limit %.3f: %s" \
        $name $own [llength $values] $mean $early $sram_early_limit $verdict]
    if {$verdict eq "FAIL"} { lappend failures [format "%s early by %.3f ns" $name $early] }
}

# Read the slew at every pin of both trees
say ""
set slews {}
set sink_slews {}
set pending {}
foreach clock [all_clocks] { lappend pending {*}[get_property $clock sources] }
while {[llength $pending]} {
    set pin [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    set name [get_full_name $pin]
    if {[dict exists $slews $name]} continue
    dict set slews $name [expr {[get_property $pin slew_max] * 1.0}]
    foreach vertex [$pin vertices] {
        set edges [$vertex out_edge_iterator]
        while {[$edges has_next]} {
            set next [[$edges next] to_pin]
            if {[sta::is_clock $next]} { lappend pending $next }
        }
        $edges finish
    }
}

# Clock pins of flops, latches and macros
foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    if {[dict exists $slews $name]} {
        dict set sink_slews $name [dict get $slews $name]
    }
}
if {[dict size $slews] == 0} {
    say "Clock tree pins: none found"
    lappend failures "no clock tree pins"
} else {
    set ranked [lsort -real -decreasing -stride 2 -index 1 $slews]
    say [format "Clock tree pins: %d, worst slew %.3f ns at %s" [dict size $slews] [lindex $ranked 1] [lindex $ranked 0]]
    foreach {name slew} [lrange $ranked 0 [expr {2 * min($worst_count, [dict size $slews]) - 1}]] {
        say [format "    %6.3f  %s" $slew $name]
    }
    if {$slew_limit ne "none"} {
        set over 0
        dict for {name slew} $slews { if {$slew > $slew_limit} { incr over } }
        set verdict [expr {$over == 0 ? "PASS" : "FAIL"}]
        say [format "  pins over the slew limit of %.3f ns: %d: %s" $slew_limit $over $verdict]
        if {$over} { lappend failures "$over clock pins over $slew_limit ns slew" }
    } else {
        say "  no slew limit for the tree's inner pins"
    }

    set ranked [lsort -real -decreasing -stride 2 -index 1 $sink_slews]
    set over 0
    dict for {name slew} $sink_slews { if {$slew > $sink_slew_limit} { incr over } }
    set verdict [expr {$over == 0 ? "PASS" : "FAIL"}]
    say [format "Clock pins: %d, worst slew %.3f ns at %s" [dict size $sink_slews] [lindex $ranked 1] [lindex $ranked 0]]
    say [format "  pins over the clock-pin slew limit of %.3f ns: %d: %s" $sink_slew_limit $over $verdict]
    if {$over} { lappend failures "$over clock pins over $sink_slew_limit ns slew" }
}

# Sum the core utilization
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
array set area {cells 0.0 taps 0.0 macros 0.0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {[string match PAD* $type] || $type eq "CORE_SPACER" || [string match *fill* [$master getName]]} continue
    set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set area(macros) [expr {$area(macros) + $size}]
    } elseif {$type eq "CORE_WELLTAP" || [string match *tap* [$master getName]]} {
        set area(taps) [expr {$area(taps) + $size}]
    } else {
        set area(cells) [expr {$area(cells) + $size}]
    }
}
set used [expr {$area(cells) + $area(taps) + $area(macros)}]
say ""
say [format "Utilization %.1f%% of a %.0f um2 core (cells %.0f, taps %.0f, macros %.0f um2)" \
    [expr {100.0 * $used / $core_area}] $core_area $area(cells) $area(taps) $area(macros)]

# Give the verdict
say ""
if {[llength $failures]} {
    say "FAIL ($corner, $mode): [join $failures {; }]"
    exit 1
}
say "PASS ($corner, $mode)"
exit 0
