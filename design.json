{
  "top": "secchiara_dmc",
  "files": [
    "rtl/dmc_pkg.sv",
    "rtl/dmc_age_matrix.sv",
    "rtl/dmc_ar_intake.sv",
    "rtl/dmc_buffer_bank.sv",
    "rtl/dmc_class_arbiter.sv",
    "rtl/dmc_clock_gate.sv",
    "rtl/dmc_clock_mux.sv",
    "rtl/dmc_command_port.sv",
    "rtl/dmc_drain_engine.sv",
    "rtl/dmc_event_hold.sv",
    "rtl/dmc_input_fifo.sv",
    "rtl/dmc_read_lookup.sv",
    "rtl/dmc_read_queue.sv",
    "rtl/dmc_regfile.sv",
    "rtl/dmc_reset_sync.sv",
    "rtl/dmc_return_path.sv",
    "rtl/dmc_skid_buffer.sv",
    "rtl/dmc_sram_64x64.sv",
    "rtl/dmc_tag_array.sv",
    "rtl/dmc_write_intake.sv",
    "rtl/secchiara_dmc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "csr_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "csr_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "secchiara_dmc_tb",
    "files": [
      "model/dmc_ref_model.sv",
      "tb/dmc_tb_pkg.sv",
      "tb/dmc_axi_master.sv",
      "tb/dmc_axil_master.sv",
      "tb/dmc_backend_model.sv",
      "tb/dmc_scoreboard.sv",
      "tb/secchiara_dmc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=reset_core",
      "+test=reset_csr",
      "+test=forward",
      "+test=full",
      "+test=urgent",
      "+test=same_id",
      "+test=backpressure",
      "+test=extremes",
      "+test=illegal",
      "+test=random +seed=1",
      "+test=model"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dmc_ref_model.sv",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_read_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}