{
  "top": "pichincha_fec",
  "files": [
    "rtl/fec_anchor_mirror.sv",
    "rtl/fec_bank_engine.sv",
    "rtl/fec_bch_decoder.sv",
    "rtl/fec_clamp.sv",
    "rtl/fec_clock_gate.sv",
    "rtl/fec_codeword_store.sv",
    "rtl/fec_delta_crossbar.sv",
    "rtl/fec_flip_crossbar.sv",
    "rtl/fec_fold_combine.sv",
    "rtl/fec_gf_constant_multiply.sv",
    "rtl/fec_gf_delta.sv",
    "rtl/fec_gf_inverse_cube.sv",
    "rtl/fec_gf_log.sv",
    "rtl/fec_gf_multiply.sv",
    "rtl/fec_gf_power.sv",
    "rtl/fec_input_stage.sv",
    "rtl/fec_mbist.sv",
    "rtl/fec_output_stage.sv",
    "rtl/fec_power_control.sv",
    "rtl/fec_reset_sync.sv",
    "rtl/fec_schedule.sv",
    "rtl/fec_sram_32x46.sv",
    "rtl/fec_sram_64x64.sv",
    "rtl/fec_status.sv",
    "rtl/fec_sync.sv",
    "rtl/fec_syndrome_store.sv",
    "rtl/fec_tap.sv",
    "rtl/fec_test_control.sv",
    "build/eco/rtl/fec_tile.sv",
    "rtl/fec_tile_admission.sv",
    "rtl/fec_tile_delta_queue.sv",
    "rtl/fec_tile_flip_locate.sv",
    "build/eco/rtl/fec_tile_flip_queue.sv",
    "rtl/fec_tile_fold.sv",
    "build/eco/rtl/fec_tile_lane.sv",
    "rtl/fec_tile_schedule.sv",
    "rtl/pichincha_fec.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "tck",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pichincha_fec_tb",
    "files": [
      "tb/fec_code_pkg.sv",
      "tb/fec_stimulus_player.sv",
      "tb/fec_port_monitor.sv",
      "tb/fec_expected_checker.sv",
      "tb/fec_power_reference.sv",
      "tb/fec_tap_driver.sv",
      "tb/pichincha_fec_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=clean +cases=tests/cases/release11",
      "+test=errors_low +cases=tests/cases/release11",
      "+test=threshold +cases=tests/cases/release11",
      "+test=above +cases=tests/cases/release11",
      "+test=workload +cases=tests/cases/release11",
      "+test=lowpower +cases=tests/cases/release11",
      "+test=powerfault +cases=tests/cases/release11",
      "+test=resets +cases=tests/cases/release11",
      "+test=framing +cases=tests/cases/release11",
      "+test=review +cases=tests/cases/release11",
      "+test=stuck +cases=tests/cases/release11",
      "+test=mbist"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/fec.py",
  "macros": [
    "fakeregfile_32x46",
    "fakeregfile_64x64",
    "fec_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pichincha_fec_release12.mk",
    "sdc": [
      "constraints/pichincha_fec.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
