# Timing session at one corner

# Print to the terminal and to the report file
proc say {text} {
    puts $text
    if {[info exists ::report_file]} { puts $::report_file $text }
}

# Take a setting from the environment
proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    if {$default eq ""} { error "$name is not set" }
    return $default
}

set database [setting ODB]
set corner [setting CORNER]
set mode [setting MODE func]
set sdc [setting SDC $root/constraints/$mode.sdc]
set spef_dir [setting SPEF_DIR none]
if {[info exists ::env(REPORT)] && $::env(REPORT) ne ""} {
    file mkdir [file dirname $::env(REPORT)]
    set report_file [open $::env(REPORT) w]
}

# Pick the views of the corner
switch $corner {
    slow_1p08V_125C { set sram_corner slow_1p08V_125C; set io_corner slow_1p08V_3p0V_125C }
    typ_1p20V_25C { set sram_corner typ_1p20V_25C; set io_corner typ_1p2V_3p3V_25C }
    fast_1p32V_m40C { set sram_corner fast_1p32V_m55C; set io_corner fast_1p32V_3p6V_m40C }
    default { error "unknown corner $corner" }
}
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# Read the libraries and the database
# The standard cells come from the flow's platform, as in placement, repair
# and the sign-off timing. The kit's own copy is a later revision whose pin
# capacitances are ranges, which put this session 0.158 ns of setup slack
# below the sign-off timing on the same parasitics (route_10).
suppress_message STA 1212
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$corner.lib
foreach sram {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
    read_liberty $kit/sg13g2_sram/lib/${sram}_$sram_corner.lib
}
read_liberty $root/views/afe_line_$corner.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_$io_corner.lib
read_db $database
set block [ord::get_db_block]

# Check that every macro has a timing view
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master isBlock] && [llength [get_lib_cells -quiet */[$master getName]]] == 0} {
            error "no Liberty view of [$master getName] at $corner"
        }
    }
}

# Read the parasitics
if {$spef_dir ne "none"} {
    set spef $spef_dir/$corner.spef
    if {![file exists $spef]} { error "$spef does not exist" }
    # Read under the divider that the file declares: names of the flat
    # layout keep their slashes, so a file may declare another divider.
    sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
    read_spef $spef
    sta::set_path_divider /
    set parasitics "read from $spef"
}

# Read the constraints with the tree in place
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
if {$spef_dir eq "none"} {
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

# Time the design once before reading arrivals
set setup_slack [worst_slack -max]
set hold_slack [worst_slack -min]

# Latest (late) or earliest (early) arrival of a clock's active edge at a sink, less the edge time.
# OpenSTA gives one path per clock and edge, so an inverted branch is measured from the edge that launches it.
proc sink_arrival {pin clock side} {
    set vertex [lindex [$pin vertices] 0]
    set active rise
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
        set edge [$edges next]
        if {[$edge role] in {"Reg Clk to Q" "Latch En to Q"}} {
            set active [[lindex [$edge timing_arcs] 0] from_edge_name]
        }
    }
    $edges finish
    set found {}
    set paths [$vertex path_iterator $active $side]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> name mark]} continue
        if {$name ne $clock} continue
        set edge_time [[sta::find_clock $name] time [expr {$mark eq "^" ? "rise" : "fall"}]]
        lappend found [expr {([$path arrival] - $edge_time) * 1e9}]
    }
    $paths finish
    if {![llength $found]} { return "" }
    return [tcl::mathfunc::$side {*}$found]
}

