# Extraction for the repairs on the routed layout

# Extract at nominal and read the scaled copies at each corner
proc read_extracted {} {
  global spef_dir tech
  foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [$tech findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef_dir/nominal.spef
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set in [open $spef_dir/nominal.spef]
    set out [open $spef_dir/$corner.spef w]
    while {[gets $in line] >= 0} {
      if {[string match {\*C_UNIT *} $line]} {
        set line "*C_UNIT $scale PF"
      } elseif {$line eq "*DIVIDER /"} {
        set line "*DIVIDER |"
      }
      puts $out $line
    }
    close $in
    close $out
    # Names of the flat layout keep their slashes
    sta::set_path_divider |
    read_spef -corner $corner $spef_dir/$corner.spef
    sta::set_path_divider /
  }
}
