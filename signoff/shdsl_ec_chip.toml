include = "signoff/shdsl_ec_chip.limits.toml"
design = "design.json"
patience = 4

# The flow's build folder; another run is judged with -D flow=FOLDER
[vars]
flow = "build/flow"

[files]
synth = "$flow/results/ihp-sg13g2/shdsl_ec_chip/base/1_2_yosys.v"
odb = "$flow/results/ihp-sg13g2/shdsl_ec_chip/base/6_final.odb"
gds = "$flow/results/ihp-sg13g2/shdsl_ec_chip/base/6_final.gds"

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
model = ["tb/afe_channel_pkg.sv", "tb/afe_line_model.sv"]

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
reason = "scan_out is read by the tester only in shift mode; each scan_out is its chain's end ANDed with test_mode, which functional mode holds low, and a chain may end on a host_clk flop"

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
