{
  "top": "adec",
  "files": [
    "rtl/adec.v",
    "rtl/adec_bit_alloc.v",
    "rtl/adec_bit_alloc_delta.v",
    "rtl/adec_bit_alloc_mask.v",
    "rtl/adec_clock_gate.v",
    "rtl/adec_coef_store.v",
    "rtl/adec_config.v",
    "rtl/adec_coupling.v",
    "rtl/adec_crc16.v",
    "rtl/adec_dequant.v",
    "rtl/adec_dequant_dither.v",
    "rtl/adec_dequant_group.v",
    "rtl/adec_exponent.v",
    "rtl/adec_frame_buffer.v",
    "rtl/adec_frame_ctrl.v",
    "rtl/adec_idct6.v",
    "rtl/adec_lane.v",
    "rtl/adec_lane_complex_mul.v",
    "rtl/adec_lane_sequencer.v",
    "rtl/adec_mul.v",
    "rtl/adec_noise.v",
    "rtl/adec_parser.v",
    "rtl/adec_rom_ba_params.v",
    "rtl/adec_rom_baptab.v",
    "rtl/adec_rom_blend.v",
    "rtl/adec_rom_bndtab.v",
    "rtl/adec_rom_hebaptab.v",
    "rtl/adec_rom_hth.v",
    "rtl/adec_rom_idct.v",
    "rtl/adec_rom_latab.v",
    "rtl/adec_rom_levels.v",
    "rtl/adec_rom_masktab.v",
    "rtl/adec_rom_pretwiddle_long.v",
    "rtl/adec_rom_pretwiddle_short.v",
    "rtl/adec_rom_recip.v",
    "rtl/adec_rom_twiddle.v",
    "rtl/adec_rom_window.v",
    "rtl/adec_side_info.v",
    "rtl/adec_spx_rms.v",
    "rtl/adec_sram_128x64.v",
    "rtl/adec_sram_2048x39.v",
    "rtl/adec_sram_256x128.v",
    "rtl/adec_sram_256x256.v",
    "rtl/adec_stream_in.v",
    "rtl/adec_sweep.v",
    "rtl/adec_transform.v",
    "rtl/adec_unpack_fetch.v",
    "rtl/adec_unpack_mantissa.v",
    "rtl/adec_unpacker.v",
    "rtl/adec_window.v",
    "rtl/adec_window_output.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "adec_tb",
    "files": [
      "tb/adec_tb.v"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=config",
      "+test=plain",
      "+test=aht",
      "+test=coupling",
      "+test=spx",
      "+test=blksw",
      "+test=errors",
      "+test=stalls +seed=1",
      "+test=reset_mid",
      "+test=reset_random +seed=2",
      "+test=workload",
      "+test=directed"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/adec_model.c",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x256",
    "fakeram7_2048x39",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
