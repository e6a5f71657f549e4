{
  "top": "shdsl_ec_chip",
  "files": [
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/async_fifo.sv",
    "rtl/reset_ctrl.sv",
    "rtl/host_rx.sv",
    "rtl/host_tx.sv",
    "rtl/packet_engine.sv",
    "rtl/reg_file.sv",
    "rtl/transmit.sv",
    "rtl/history_ram.sv",
    "rtl/history.sv",
    "rtl/coef_bank.sv",
    "rtl/lane.sv",
    "rtl/adder_tree.sv",
    "rtl/residual.sv",
    "rtl/pass_sequencer.sv",
    "rtl/shdsl_ec_core.sv",
    "rtl/afe_line.sv",
    "rtl/shdsl_ec_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.518,
      "target_ns": 7.518
    },
    {
      "port": "host_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "shdsl_ec_tb",
    "files": [
      "tb/afe_channel_pkg.sv",
      "tb/canceler_model_pkg.sv",
      "tb/afe_line_model.sv",
      "tb/shdsl_ec_bench_pkg.sv",
      "tb/shdsl_ec_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=gap93",
      "+test=gap92",
      "+test=noadapt,sample_clk",
      "+test=preload",
      "+test=preload_adapt",
      "+test=idle,dc_read +verilator+rand+reset+2 +verilator+seed+11",
      "+test=fifo",
      "+test=rates",
      "+test=window",
      "+test=resets,cancel +verilator+rand+reset+2 +verilator+seed+7",
      "+test=reset_sweep +verilator+rand+reset+2 +verilator+seed+5"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ec_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "afe_line"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
