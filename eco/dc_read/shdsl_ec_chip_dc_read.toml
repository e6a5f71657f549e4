# Release 1.1: the DC offset read change as an ECO on release 1.0
include = "signoff/shdsl_ec_chip.limits.toml"
design = "$eco/src/design.json"
patience = 4

# Release 1.0's build folder and the ECO's, which make places inside it
[vars]
flow = "build/flow"
eco = "build/flow/eco_dc_read"

[files]
synth = "$eco/flow/results/ihp-sg13g2/shdsl_ec_chip/base/1_2_yosys.v"
odb = "$eco/flow/results/ihp-sg13g2/shdsl_ec_chip/base/6_final.odb"
gds = "$eco/flow/results/ihp-sg13g2/shdsl_ec_chip/base/6_final.gds"

# The ECO keeps release 1.0's pins, outline, placement and clock tree
[frozen]
start = "$flow/results/ihp-sg13g2/shdsl_ec_chip/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# The clock tree gains a leaf buffer for each eight capture registers and the
# 32 capture registers as its sinks. Fillers are not cells of the check.
except = [
  "clkbuf_leaf_eco_dc_read_0",
  "clkbuf_leaf_eco_dc_read_1",
  "clkbuf_leaf_eco_dc_read_2",
  "clkbuf_leaf_eco_dc_read_3",
  "u_core.u_reg_file.dc0_low[0]$_DFFE_PN0P_",
  "u_core.u_reg_file.dc0_low[1]$_DFFE_PN0P_",
  "u_core.u_reg_file.dc0_low[2]$_DFFE_PN0P_",
  "u_core.u_reg_file.dc0_low[3]$_DFFE_PN0P_",
  "u_core.u_reg_file.dc0_low[4]$_DFFE_PN0P_",
  "u_core.u_reg_file.dc0_low[5]$_DFFE_PN0P_",
  "u_core.u_reg_file.dc0_low[6]$_DFFE_PN0P_",
  "u_core.u_reg_file.dc0_low[7]$_DFFE_PN0P_",
  "u_core.u_reg_file.dc0_low[8]$_DFFE_PN0P_",
  "u_core.u_reg_file.dc0_low[9]$_DFFE_PN0P_",
  "u_core.u_reg_file.dc0_low[10]$_DFFE_PN0P_",
  "u_core.u_reg_file.dc0_low[11]$_DFFE_PN0P_",
  "u_core.u_reg_file.dc0_low[12]$_DFFE_PN0P_",
  "u_core.u_reg_file.dc0_low[13]$_DFFE_PN0P_",
  "u_core.u_reg_file.dc0_low[14]$_DFFE_PN0P_",
  "u_core.u_reg_file.dc0_low[15]$_DFFE_PN0P_",
  "u_core.u_reg_file.dc1_low[0]$_DFFE_PN0P_",
  "u_core.u_reg_file.dc1_low[1]$_DFFE_PN0P_",
  "u_core.u_reg_file.dc1_low[2]$_DFFE_PN0P_",
  "u_core.u_reg_file.dc1_low[3]$_DFFE_PN0P_",
  "u_core.u_reg_file.dc1_low[4]$_DFFE_PN0P_",
  "u_core.u_reg_file.dc1_low[5]$_DFFE_PN0P_",
  "u_core.u_reg_file.dc1_low[6]$_DFFE_PN0P_",
  "u_core.u_reg_file.dc1_low[7]$_DFFE_PN0P_",
  "u_core.u_reg_file.dc1_low[8]$_DFFE_PN0P_",
  "u_core.u_reg_file.dc1_low[9]$_DFFE_PN0P_",
  "u_core.u_reg_file.dc1_low[10]$_DFFE_PN0P_",
  "u_core.u_reg_file.dc1_low[11]$_DFFE_PN0P_",
  "u_core.u_reg_file.dc1_low[12]$_DFFE_PN0P_",
  "u_core.u_reg_file.dc1_low[13]$_DFFE_PN0P_",
  "u_core.u_reg_file.dc1_low[14]$_DFFE_PN0P_",
  "u_core.u_reg_file.dc1_low[15]$_DFFE_PN0P_"
]
reason = "release 1.1 adds 32 registers that capture the low half of each DC offset; they hang on four new leaf buffers of the core_clk tree"

# The ECO's own bounds
# The plan adds 86 logic cells: 32 capture registers and their hold
# multiplexers, five decode gates, four each of clock leaf, reset, scan enable
# and select buffers, and one buffer that frees a load on a full address net.
# Its diodes (63 on route_17's layout) are not cells of the figure. The bound
# is twice the plan. No cell of release 1.0 moves or goes.
[[goal]]
figure = "cells_added"
max = 172

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

# Cells that simulate from a model of their own
[sim]
models = ["tests/models/sg13g2_IOPadAnalog.sv"]

[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "afe_line"
lef = "views/afe_line.lef"
lib = { slow = "views/afe_line_slow_1p08V_125C.lib", typical = "views/afe_line_typ_1p20V_25C.lib", fast = "views/afe_line_fast_1p32V_m40C.lib" }
model = ["$eco/src/tb/afe_channel_pkg.sv", "$eco/src/tb/afe_line_model.sv"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc"]

[[timing.analog_port]]
name = ["line0_p", "line0_n", "ref0_hi", "ref0_lo", "ref0_cm", "line1_p", "line1_n", "ref1_hi", "ref1_lo", "ref1_cm", "sample_clk"]
reason = "analog pads wired straight to the AFE line, reference and converter clock pins; the core does not time them"

# Interrupt, timed like the output stream it sits beside
[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 8.0]
load_ff = 10000

# Clock and reset drivers on the board
[[timing.port]]
name = "core_clk"
modes = ["func"]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "host_clk"
modes = ["func"]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "rst_n"
modes = ["func"]
driver = "sg13g2_buf_4"

# Tester timing in scan shift: inputs change 2 to 10 ns after the edge, outputs are strobed 10 ns before the next
[[timing.port]]
name = "*"
modes = ["scan_shift"]
input_ns = [2.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 10000

# Scan outputs carry the tester's load in functional mode too
[[timing.port]]
name = "scan_out*"
modes = ["func"]
load_ff = 10000

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "every flop becomes a scan flop at the floorplan and the four chains are stitched after placement; functional mode holds scan_en and test_mode low"

# Registers that synthesis merges with an equal register or ties to a
# constant: the FIFO read pointers with their read index copies, the write
# pointer's top bit with its Gray copy, the two AFE strobes, two reply bits and
# the two level registers' constant bit 0.
[[retimed]]
registers = ["afe0_tx_strobe", "u_core.reply_long", "u_core.reply_bytes[55]", "u_core.sym_level0[0]", "u_core.sym_level1[0]", "u_core.u_history.window_valid", "u_core.u_history.write_slots", "u_core.u_history.write_symbol_data", "u_core.u_host_rx.u_in_fifo.rd_pointer", "u_core.u_host_rx.u_in_fifo.wr_pointer[7]", "u_core.u_host_tx.u_out_fifo.rd_pointer", "u_core.u_sequencer.stage[51]"]
reason = "synthesis merges registers that always hold the same value and ties constant bits; what reads them is compared by random simulation"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch where a scan chain passes from core_clk to host_clk flops; it is open while core_clk is low"

# Chain ends in functional mode
[[crossing]]
scheme = "other"
from = ["*"]
to = ["scan_out"]
reason = "scan_out is read by the tester only in shift mode; functional mode cuts every path to it by a false path, and a chain may end on a host_clk flop"

# Board loads on the output pads
[[timing.macro_pin]]
name = ["u_pad_host_out_*/pad", "u_pad_irq/pad", "u_pad_scan_out_*/pad"]
reason = "the pads drive the board's 10 pF, above the Liberty's capacitance limit but inside its delay tables"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_host_rx.u_in_fifo.rd_gray", "u_core.u_host_rx.u_in_fifo.wr_gray", "u_core.u_host_tx.u_out_fifo.rd_gray", "u_core.u_host_tx.u_out_fifo.wr_gray", "u_core.u_reg_file.irq_level"]
reason = "Gray-coded FIFO pointers and the interrupt level, each bit through a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core.u_reset_ctrl.u_core_reset_sync.first_stage", "u_core.u_reset_ctrl.u_core_reset_sync.second_stage", "u_core.u_reset_ctrl.u_host_reset_sync.first_stage", "u_core.u_reset_ctrl.u_host_reset_sync.second_stage"]
reason = "the chip reset asserts at once and is released through a synchronizer in each clock domain"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_host_tx.u_out_fifo.storage", "u_core.u_host_rx.u_in_fifo.storage"]
to = ["u_core.u_host_tx.u_out_fifo.rd_data", "u_core.u_host_rx.u_in_fifo.rd_data"]
reason = "FIFO words are written a write cycle before their pointer crosses, and are read only when the synchronized pointer shows them"

# Only the nets whose pins change and the nets whose wires cross a new cell
# are routed again: 472 on route_17's layout, 411 of them nets of release 1.0.
# The bound is the ECO's own count, so that no other wire may change.
[[goal]]
figure = "nets_rerouted"
max = 472
