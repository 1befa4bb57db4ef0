{
  "top": "gimbalring",
  "files": [
    "rtl/cdc_sync.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/phase_clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_div2.sv",
    "rtl/sram_512x32.sv",
    "rtl/sram_256x32.sv",
    "rtl/gimbalring_lane.sv",
    "rtl/gimbalring_sync.sv",
    "rtl/gimbalring_demod.sv",
    "rtl/gimbalring_pair.sv",
    "rtl/gimbalring_cordic.sv",
    "rtl/gimbalring_pes.sv",
    "rtl/gimbalring_filter.sv",
    "rtl/gimbalring_wseq.sv",
    "rtl/gimbalring_timebase.sv",
    "rtl/gimbalring_result.sv",
    "rtl/gimbalring_regs.sv",
    "rtl/gimbalring.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 12.5, "target_ns": 12.5},
    {"port": "rclk0", "period_ns": 12.82, "target_ns": 12.82},
    {"port": "rclk1", "period_ns": 12.82, "target_ns": 12.82},
    {"port": "rclk2", "period_ns": 12.82, "target_ns": 12.82},
    {"port": "rclk3", "period_ns": 12.82, "target_ns": 12.82}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_axi_n", "active": "low", "sync": false},
    {"port": "rst_rclk0_n", "active": "low", "sync": false},
    {"port": "rst_rclk1_n", "active": "low", "sync": false},
    {"port": "rst_rclk2_n", "active": "low", "sync": false},
    {"port": "rst_rclk3_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "gimbalring_tb",
    "files": ["tb/gimbalring_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=lane_reset",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=sync_marks",
      "+test=phase_invariance",
      "+test=backpressure",
      "+test=registers",
      "+test=sram_access",
      "+test=overflow",
      "+test=track_wrap",
      "+test=capture"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/gimbalring_model.py",
  "macros": ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_turnaround_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
