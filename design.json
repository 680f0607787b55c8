{
  "top": "brent_vde",
  "files": [
    "rtl/fp_pkg.sv",
    "rtl/lane_pkg.sv",
    "rtl/setup_pkg.sv",
    "rtl/brent_vde.sv",
    "rtl/clock_divider.sv",
    "rtl/clock_gate.sv",
    "rtl/fp16_from_int.sv",
    "rtl/fp_add.sv",
    "rtl/fp_mul.sv",
    "rtl/fp_mul_wide.sv",
    "rtl/fp_pow2.sv",
    "rtl/fp_rsqrt16.sv",
    "rtl/fp_scale_int.sv",
    "rtl/lane_delay.sv",
    "rtl/lane_fp_array.sv",
    "rtl/lane_frame_eval.sv",
    "rtl/lane_gram_schmidt.sv",
    "rtl/lane_input_fifo.sv",
    "rtl/lane_issue.sv",
    "rtl/lane_offset_decode.sv",
    "rtl/lane_output_queue.sv",
    "rtl/lane_record_store.sv",
    "rtl/lane_rotate.sv",
    "rtl/lane_sum3.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/setup_delta.sv",
    "rtl/setup_desc_queue.sv",
    "rtl/setup_feed_issue.sv",
    "rtl/setup_fetch.sv",
    "rtl/setup_line_buffer.sv",
    "rtl/setup_record_buffer.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_64x256.sv",
    "rtl/synchronizer.sv",
    "rtl/top_alarm.sv",
    "rtl/top_axi_regs.sv",
    "rtl/top_counters.sv",
    "rtl/top_feed_stage.sv",
    "rtl/top_merge.sv",
    "rtl/top_reset.sv",
    "rtl/top_scheduler.sv",
    "rtl/top_sensor_bridge.sv",
    "rtl/top_sensor_if.sv",
    "rtl/vde_lane.sv",
    "rtl/vde_setup.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.714,
      "target_ns": 0.714
    },
    {
      "port": "clk_ref",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ref_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "brent_vde_tb",
    "files": [
      "tb/sensor_stimulus_pkg.sv",
      "tb/tb_scoreboard_pkg.sv",
      "tb/tb_descriptor_driver.sv",
      "tb/tb_l1_memory.sv",
      "tb/tb_stream_receiver.sv",
      "tb/tb_axi_master.sv",
      "tb/brent_vde_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload +lane_cycles=2",
      "+test=level6 +lane_cycles=2",
      "+test=small +lane_cycles=2",
      "+test=special +lane_cycles=2",
      "+test=latency +lane_cycles=2",
      "+test=reset_core +lane_cycles=2",
      "+test=reset_axi +lane_cycles=2",
      "+test=reset_ref +lane_cycles=2",
      "+test=alarm +lane_cycles=2",
      "+test=registers +lane_cycles=2",
      "+test=l1_returns +lane_cycles=2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/vde.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x64",
    "thermal_droop_sensor",
    "vde_lane",
    "vde_setup"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/brent_vde/config.mk",
    "sdc": [
      "constraints/brent_vde_func.sdc"
    ]
  },
  "goal": {
    "figure": "uverts_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
