# SHDSL.bis echo canceler front end: the specification's limits
kind = "block"
kit = "ihp-sg13g2"

# Planned size: twice the 30,000-cell estimate, as a ceiling
cells = 60000

[limits]
ir_drop_pct = 3

# Signal routing on Metal1 to Metal5 is held by the project's own check of the
# routed database: the routing check counts ports, and every port of this
# padded chip is its bond pad on TopMetal2.

[decks]
density = true

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"

# Functional clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 7.518
uncertainty_ns = [0.05, 0.23]

[[timing.clock]]
name = "host_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.23]

# Scan shift: both clock pads from one 25 MHz tester waveform
[[timing.clock]]
name = "*"
modes = ["scan_shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.23]

# Host input stream, against host_clk at the pads
[[timing.port]]
name = "host_in_*"
modes = ["func"]
input_ns = [2.0, 10.0]
driver = "sg13g2_buf_4"
against = "pin"

# Host output stream: valid 12 ns after host_clk at the pad, into 10 pF
[[timing.port]]
name = "host_out_*"
modes = ["func"]
output_ns = [0.0, 8.0]
load_ff = 10000
against = "pin"

# Sustained rate: one symbol per pair every 93 core cycles
[[goal]]
figure = "bench_symbol_cycles"
max = 93

# Loop: last coefficient read to the residual's sign at every lane's update
[[goal]]
figure = "bench_max_loop_cycles"
max = 10

# Outline at RTL freeze: core 1900 um square at 52% starting utilization, pad ring 350 um
[[goal]]
figure = "die_area_um2"
max = 6760000
