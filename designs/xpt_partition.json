{
  "top": "xpt_partition",
  "files": [
    "rtl/xpt_pkg.sv",
    "rtl/anc_rebuilder.sv",
    "rtl/audio_ecc.sv",
    "rtl/audio_output.sv",
    "rtl/audio_path.sv",
    "rtl/audio_request_arbiter.sv",
    "rtl/clock_gate.sv",
    "rtl/crossbar.sv",
    "rtl/fade_lane.sv",
    "rtl/line_crc.sv",
    "rtl/output_pipeline.sv",
    "rtl/reembedder.sv",
    "rtl/round_robin_arbiter.sv",
    "rtl/sram_256x32.sv",
    "rtl/switch_control.sv",
    "rtl/trs_tracker.sv",
    "rtl/xpt_partition.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "xpt_tb",
    "files": [
      "rtl/ahb_slave.sv",
      "rtl/audio_buffer.sv",
      "rtl/audio_buffer_port.sv",
      "rtl/config_crossing.sv",
      "rtl/deembedder.sv",
      "rtl/muhabura_xpt.sv",
      "rtl/read_queue.sv",
      "rtl/register_file.sv",
      "rtl/reset_sync.sv",
      "rtl/sram_2048x39.sv",
      "rtl/status_crossing.sv",
      "rtl/switch_generator.sv",
      "rtl/sync_2ff.sv",
      "model/xpt_model_pkg.sv",
      "tb/xpt_tb_pkg.sv",
      "tb/xpt_ahb_master.sv",
      "tb/xpt_tb.sv"
    ],
    "inc": [
      "model",
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=basic",
      "+test=offset",
      "+test=fade",
      "+test=creset",
      "+test=workload",
      "+test=overflow",
      "+test=stamp",
      "+test=old_sets",
      "+test=ecc_order",
      "+test=fade_step",
      "+test=window_merge",
      "+test=old_age"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.u_part0"
  },
  "spec": "doc/interface.rst",
  "model": "model/xpt_model_pkg.sv",
  "macros": [
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/xpt_partition/config.mk",
    "sdc": [
      "constraints/xpt_partition.func.sdc"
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