{
  "top": "psa_frontend",
  "files": [
    "rtl/psa_pkg.sv",
    "rtl/common/psa_sram_256x128.sv",
    "rtl/common/psa_clock_gate.sv",
    "rtl/common/psa_sync.sv",
    "rtl/common/psa_test_mux.sv",
    "rtl/common/psa_reset_sync.sv",
    "rtl/frontend/psa_frontend_input.sv",
    "rtl/frontend/psa_frontend_queue.sv",
    "rtl/frontend/psa_frontend_divider.sv",
    "rtl/frontend/psa_frontend_window.sv",
    "rtl/frontend/psa_frontend_lane.sv",
    "rtl/frontend/psa_frontend_lanes.sv",
    "rtl/frontend/psa_frontend_output.sv",
    "rtl/frontend/psa_frontend_control.sv",
    "rtl/frontend/psa_frontend_registers.sv",
    "rtl/frontend/psa_frontend.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.714,
      "target_ns": 0.714
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "psa_tb",
    "files": [
      "rtl/common/psa_scan_stage.sv",
      "rtl/common/psa_sram_64x256.sv",
      "rtl/engine/psa_engine_lane.sv",
      "rtl/engine/psa_engine_adder_tree.sv",
      "rtl/engine/psa_engine_minimum.sv",
      "rtl/engine/psa_engine_datapath.sv",
      "rtl/engine/psa_engine_reader.sv",
      "rtl/engine/psa_engine_bank.sv",
      "rtl/engine/psa_engine_fill.sv",
      "rtl/engine/psa_engine_trace_queue.sv",
      "rtl/engine/psa_engine_control.sv",
      "rtl/engine/psa_engine_registers.sv",
      "rtl/engine/psa_engine.sv",
      "rtl/top/psa_result_queue.sv",
      "rtl/top/psa_spine_stage.sv",
      "rtl/top/psa_spine_centre.sv",
      "rtl/top/psa_dispatch.sv",
      "rtl/top/psa_request_arbiter.sv",
      "rtl/top/psa_register_port.sv",
      "rtl/top/psa_locator.sv",
      "tb/psa_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=basic",
      "+test=twohit",
      "+test=lowenergy",
      "+test=edges",
      "+test=weights",
      "+test=malformed",
      "+test=registers",
      "+test=core_reset +case=workload",
      "+test=fill_errors +case=workload",
      "+test=reg_reset +case=basic",
      "+test=read_crossing"
    ],
    "instance": "dut.u_frontend"
  },
  "spec": "doc/specification.rst",
  "model": "model/psa_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/psa_frontend.func.sdc"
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
