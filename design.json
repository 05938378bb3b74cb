{
  "top": "creamery_fra",
  "files": [
    "rtl/fra_secded_pkg.sv",
    "rtl/creamery_fra.sv",
    "rtl/fra_arbiter.sv",
    "rtl/fra_clock_gate.sv",
    "rtl/fra_clock_mux.sv",
    "rtl/fra_flash_port.sv",
    "rtl/fra_link.sv",
    "rtl/fra_mbist.sv",
    "rtl/fra_mbist_scheduler.sv",
    "rtl/fra_port.sv",
    "rtl/fra_port_bist_compare.sv",
    "rtl/fra_port_block_increment.sv",
    "rtl/fra_port_bus_case.sv",
    "rtl/fra_port_cache_control.sv",
    "rtl/fra_port_late_select.sv",
    "rtl/fra_port_line_buffers.sv",
    "rtl/fra_port_request_table.sv",
    "rtl/fra_port_slave.sv",
    "rtl/fra_port_stream_detector.sv",
    "rtl/fra_port_way_pair.sv",
    "rtl/fra_reset_sync.sv",
    "rtl/fra_secded_decoder.sv",
    "rtl/fra_sram.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.3,
      "target_ns": 7.3
    },
    {
      "port": "scan_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "creamery_fra_tb",
    "files": [
      "tb/fra_tb_model.sv",
      "tb/fra_tb_steps.sv",
      "tb/fra_tb_runs.sv",
      "tb/fra_tb_sram_fault.sv",
      "tb/fra_tb_flash.sv",
      "tb/fra_tb_master.sv",
      "tb/fra_tb_sequencer.sv",
      "tb/creamery_fra_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=hit",
      "+test=miss",
      "+test=stream",
      "+test=contended",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=invalidate",
      "+test=buffers",
      "+test=mbist",
      "+test=reset",
      "+test=config",
      "+test=workload"
    ]
  },
  "spec": "doc/plan.rst",
  "model": null,
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "fra_port"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/creamery_fra/config.mk",
    "sdc": [
      "sdc/creamery_fra/flow.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
