{
  "top": "wpq_channel",
  "files": [
    "rtl/wpq_sync.sv",
    "rtl/wpq_reset_sync.sv",
    "rtl/wpq_clock_gate.sv",
    "rtl/wpq_sram.sv",
    "rtl/wpq_csr_cdc.sv",
    "rtl/wpq_csr.sv",
    "rtl/wpq_attack_detector.sv",
    "rtl/wpq_mapper.sv",
    "rtl/wpq_slice.sv",
    "rtl/wpq_host_if.sv",
    "rtl/wpq_tag_cam.sv",
    "rtl/wpq_drain.sv",
    "rtl/wpq_read_ctl.sv",
    "rtl/wpq_channel.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.111, "target_ns": 1.111},
    {"port": "csr_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "csr_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "wpq_channel_tb",
    "files": ["tb/fakeregfile_64x64.sv", "tb/wpq_reference.sv", "tb/wpq_media_model.sv", "tb/wpq_channel_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=coalesce,forward,move_interval_one",
      "+test=barrier,quiesce_owed,barrier_read_hits",
      "+test=moves,start_gap_wrap,region_moves",
      "+test=backpressure,move_backpressure,move_holds",
      "+test=errors,reset_assert,drain_count_wrap,dropped_burst,resync_owed",
      "+test=core_reset,credit_sync,move_write_lost,moving_line_read,resend_two",
      "+test=csr_reset,map_restore,csr_read_core_reset",
      "+test=registers",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=one_region,one_region_long,one_region_writes"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/wpq_reference.sv",
  "macros": ["fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/wpq_channel_func.sdc"]},
  "goal": {"figure": "bench_requests_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": ["Practical and Secure PCM-Based Main-Memory System via Online Attack Detection"]}
}
