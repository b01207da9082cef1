{
  "top": "fec_tile",
  "files": [
    "build/eco/rtl/fec_tile.sv",
    "rtl/fec_tile_fold.sv",
    "rtl/fec_tile_schedule.sv",
    "build/eco/rtl/fec_tile_lane.sv",
    "rtl/fec_tile_admission.sv",
    "rtl/fec_tile_delta_queue.sv",
    "build/eco/rtl/fec_tile_flip_queue.sv",
    "rtl/fec_tile_flip_locate.sv",
    "rtl/fec_bch_decoder.sv",
    "rtl/fec_gf_multiply.sv",
    "rtl/fec_gf_constant_multiply.sv",
    "rtl/fec_gf_power.sv",
    "rtl/fec_gf_inverse_cube.sv",
    "rtl/fec_gf_log.sv",
    "rtl/fec_gf_delta.sv",
    "rtl/fec_clock_gate.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "pichincha_fec_tb",
    "files": [
      "rtl/fec_anchor_mirror.sv",
      "rtl/fec_bank_engine.sv",
      "rtl/fec_clamp.sv",
      "rtl/fec_codeword_store.sv",
      "rtl/fec_delta_crossbar.sv",
      "rtl/fec_flip_crossbar.sv",
      "rtl/fec_fold_combine.sv",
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
      "rtl/pichincha_fec.sv",
      "tb/fec_code_pkg.sv",
      "tb/fec_stimulus_player.sv",
      "tb/fec_port_monitor.sv",
      "tb/fec_expected_checker.sv",
      "tb/fec_power_reference.sv",
      "tb/fec_tap_driver.sv",
      "tb/pichincha_fec_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_tile0",
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=clean +cases=tests/cases/release11",
      "+test=workload +cases=tests/cases/release11",
      "+test=review +cases=tests/cases/release11",
      "+test=mbist"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tile.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/fec_tile.mk",
    "sdc": [
      "constraints/fec_tile.sdc"
    ]
  },
  "goal": {
    "figure": "cell_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
