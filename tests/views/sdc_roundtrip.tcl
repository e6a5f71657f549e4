# Constraints read against the netlist and written back

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(TOP)
read_sdc $::env(SDC)
write_sdc -no_timestamp $::env(OUT)
puts "Wrote $::env(OUT) from $::env(SDC)"
