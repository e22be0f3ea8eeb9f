{
  "top": "foggia",
  "files": [
    "rtl/foggia_pkg.sv",
    "rtl/argmin_tree.sv",
    "rtl/capture_ctrl.sv",
    "rtl/capture_ram.sv",
    "rtl/cdc_fifo.sv",
    "rtl/clock_gate.sv",
    "rtl/coef_arbiter.sv",
    "rtl/coef_ram.sv",
    "rtl/coef_update.sv",
    "rtl/eval_lane.sv",
    "rtl/foggia.sv",
    "rtl/foggia_core.sv",
    "rtl/gate_drive.sv",
    "rtl/link_rx.sv",
    "rtl/link_tx.sv",
    "rtl/mod_clock.sv",
    "rtl/mpc_sequencer.sv",
    "rtl/predictor.sv",
    "rtl/reg_file.sv",
    "rtl/reset_sync.sv",
    "rtl/rls_dcd.sv",
    "rtl/sample_timer.sv",
    "rtl/sinc3.sv",
    "rtl/sync_2ff.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "hclk",
      "period_ns": 40,
      "target_ns": 40
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hrst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "foggia_tb",
    "files": [
      "model/foggia_model.sv",
      "tb/bench_pkg.sv",
      "tb/plant_pkg.sv",
      "tb/gate_check_pkg.sv",
      "tb/host_link.sv",
      "tb/foggia_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=config",
      "+test=capture",
      "+test=trip",
      "+test=rst_core",
      "+test=rst_link",
      "+test=link_errors",
      "+test=references",
      "+test=estimator",
      "+test=lambda",
      "+test=step",
      "+test=datapath"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/foggia_model.sv",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_1024x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Modeling, System Identification, and Control of Interleaved DC-DC Converters, doctoral thesis, 2019, section 2.4.3 and table 2.6"
    ]
  }
}