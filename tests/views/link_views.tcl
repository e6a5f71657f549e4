# Netlist and LEF views linked in OpenROAD

# Read the LEF views and link the netlist
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_verilog $::env(NETLIST)
link_design $::env(TOP)
set block [ord::get_db_block]
puts "LINK [$block getName] instances [llength [$block getInsts]]"

# List the top ports
foreach bterm [$block getBTerms] {
  puts "PORT [$bterm getName] [$bterm getIoType] [$bterm getSigType]"
}

# List the masters in use, with their class and size
set dbu [$block getDbUnitsPerMicron]
set used [dict create]
foreach inst [$block getInsts] {
  dict incr used [[$inst getMaster] getName]
}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    if {![dict exists $used $name]} continue
    puts [format "MASTER %s %s %.3f %.3f %d" $name [$master getType] \
      [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}] [dict get $used $name]]
    foreach mterm [$master getMTerms] {
      puts "PIN $name [$mterm getName] [$mterm getIoType] [$mterm getSigType]"
    }
  }
}

# Count the supply pins of each master class and list those left open
set counts [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {POWER GROUND}} continue
    dict lappend counts $type [expr {[$iterm getNet] ne "NULL"}]
    if {[$iterm getNet] eq "NULL" && ([string match "PAD*" $type] || $type eq "BLOCK")} {
      puts "OPEN [$inst getName] [$master getName] [$mterm getName]"
    }
  }
}
dict for {type pins} $counts {
  puts "SUPPLY $type pins [llength $pins] connected [tcl::mathop::+ {*}$pins]"
}
