# Functional mode

# Clocks
create_clock -name core_clk -period 7.518 [get_ports core_clk]
create_clock -name host_clk -period 20.0 [get_ports host_clk]
set_clock_uncertainty -setup 0.23 [get_clocks {core_clk host_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk host_clk}]

# Test controls
# The tester alone drives scan_en and test_mode, and both stay low in functional operation.
set_case_analysis 0 [get_ports scan_en]
# Low test_mode keeps the reset synchronizers in the reset path.
set_case_analysis 0 [get_ports test_mode]
# The board holds the scan inputs low outside test.
set_case_analysis 0 [get_ports scan_in[*]]

# Board drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {core_clk host_clk rst_n scan_en test_mode scan_in[*] host_in_*}]
set_load 10.0 [get_ports {host_out_* irq scan_out[*]}]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The kit gives the analog pad the same figures at every corner, so it takes
# the wider derate of a typical-only view.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sg13g2_IOPadAnalog]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sg13g2_IOPadAnalog]

# Host input stream, against host_clk at the pads
set_input_delay -clock host_clk -max 10.0 [get_ports host_in_*]
set_input_delay -clock host_clk -min 2.0 [get_ports host_in_*]

# Host output stream, valid 12 ns after host_clk at the pads
set_output_delay -clock host_clk -max 8.0 [get_ports {host_out_* irq}]
set_output_delay -clock host_clk -min 0.0 [get_ports {host_out_* irq}]

# Scan outputs
# test_mode holds scan_out low in this mode, so no path reaches the ports.
set_output_delay -clock core_clk 0.0 [get_ports scan_out[*]]

# Reset
# rst_n asserts asynchronously and every release passes a reset synchronizer,
# so it is bounded to one core_clk period and has no hold check.
set_max_delay 7.518 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Clock crossings
# Every crossing enters the other domain at a synchronizer's first stage, which
# may go metastable, so it has no hold check. Gray pointers change one bit a
# cycle, and bounding each crossing to the shorter period keeps a pointer
# coherent at the sampling edge. The same bound covers irq.
set_max_delay 7.518 -ignore_clock_latency -to [get_pins *_sync.first_stage*/D]
set_false_path -hold -to [get_pins *_sync.first_stage*/D]

# A FIFO word is written at least one write cycle before its pointer crosses,
# so its read across the clocks needs only the same bound, with no hold check.
# Paths that stay in the write domain keep their own checks.
set_max_delay 7.518 -ignore_clock_latency -from [get_cells *u_in_fifo.storage*] -to [get_clocks core_clk]
set_false_path -hold -from [get_cells *u_in_fifo.storage*] -to [get_clocks core_clk]
set_max_delay 7.518 -ignore_clock_latency -from [get_cells *u_out_fifo.storage*] -to [get_clocks host_clk]
set_false_path -hold -from [get_cells *u_out_fifo.storage*] -to [get_clocks host_clk]

# Scan links between the clocks
# The one chain that passes from core_clk to host_clk does so through a lockup
# latch into a scan data pin, which low scan_en deselects in this mode. The two
# clocks are asynchronous here, so the link is bounded like a crossing, to one
# host_clk period because only host_clk samples it, and has no hold check. It
# is named by the latch output, which exists only once the chains are stitched.
# Named by the clocks and the scan data pins, it matched no path in the
# sign-off timing of route_07 (runs/route_07.rst).
set lockup_outputs [get_pins -quiet scan_lockup_*/Q]
if {[llength $lockup_outputs] > 0} {
  set_max_delay 20.0 -ignore_clock_latency -through $lockup_outputs -to [get_clocks host_clk]
  set_false_path -hold -through $lockup_outputs -to [get_clocks host_clk]
}
