{
  "top": "sailor_fde",
  "files": [
    "build/c0/source/rtl/ahb_regs.v",
    "build/c0/source/rtl/clock_gate.v",
    "build/c0/source/rtl/desc_lane.v",
    "build/c0/source/rtl/desc_out.v",
    "build/c0/source/rtl/fast_flags.v",
    "build/c0/source/rtl/fast_lane.v",
    "build/c0/source/rtl/fast_score.v",
    "build/c0/source/rtl/kp_queue.v",
    "build/c0/source/rtl/lane_bank_map.v",
    "build/c0/source/rtl/lane_compare.v",
    "build/c0/source/rtl/lane_control.v",
    "build/c0/source/rtl/lane_gather.v",
    "build/c0/source/rtl/lane_loader.v",
    "build/c0/source/rtl/lane_mean.v",
    "build/c0/source/rtl/lane_orient.v",
    "build/c0/source/rtl/lane_pack.v",
    "build/c0/source/rtl/lane_pattern.v",
    "build/c0/source/rtl/lane_table.v",
    "build/c0/source/rtl/line_buffer.v",
    "build/c0/source/rtl/link_pipe.v",
    "build/c0/source/rtl/octave_builder.v",
    "build/c0/source/rtl/pattern_table.v",
    "build/c0/source/rtl/pix_in.v",
    "build/c0/source/rtl/reset_sync.v",
    "build/c0/source/rtl/sailor_fde.v",
    "build/c0/source/rtl/sram_1r1w_128x64.v",
    "build/c0/source/rtl/sram_1r1w_64x64.v",
    "build/c0/source/rtl/sram_sp_256x128.v",
    "build/c0/source/rtl/sram_sp_256x64.v",
    "build/c0/source/rtl/sync_2ff.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.6944,
      "target_ns": 0.6944
    },
    {
      "port": "clk_fab",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fab_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sailor_fde_tb",
    "files": [
      "build/c0/source/model/sailor_model_pkg.sv",
      "build/c0/source/tb/sailor_tb_pkg.sv",
      "sim/ICGx1_ASAP7_75t_L.v",
      "sim/fakeram_256x128.v",
      "sim/fakeram_256x64.v",
      "sim/fakeregfile_128x64.v",
      "sim/fakeregfile_64x64.v",
      "build/c0/source/tb/tb_reset_driver.sv",
      "build/c0/source/tb/tb_pixel_source.sv",
      "build/c0/source/tb/tb_descriptor_sink.sv",
      "build/c0/source/tb/tb_scoreboard.sv",
      "build/c0/source/tb/tb_ahb_master.sv",
      "build/c0/source/tb/tb_link_checker.sv",
      "build/c0/source/tb/sailor_fde_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/pattern_default.hex",
      "tests/cases/pattern_bad_box.hex"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1 +lanes=1",
      "+test=random +seed=2 +lanes=1",
      "+test=stalls +seed=3 +lanes=1",
      "+test=control +seed=4 +lanes=1",
      "+test=core_reset +seed=5 +lanes=1",
      "+test=fab_reset +seed=6 +lanes=1",
      "+test=both_resets +seed=7 +lanes=1 +verilator+rand+reset+2 +verilator+seed+7",
      "+test=min_reset +seed=8 +lanes=1",
      "+test=malformed +seed=9 +lanes=1",
      "+test=patterns +seed=10 +lanes=1",
      "+test=wide +seed=11 +lanes=1",
      "+test=limits +seed=12 +lanes=1"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/c0/source/model/sailor_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_descriptor_interval",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Rosten and Drummond, Machine learning for high-speed corner detection",
      "Alahi, Ortiz and Vandergheynst, FREAK: Fast Retina Keypoint"
    ]
  }
}
