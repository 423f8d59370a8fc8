{
  "top": "ppe_tile",
  "files": [
    "build/final/flow/source/rtl/ppe_tables_pkg.sv",
    "build/final/flow/source/rtl/tile/ppe_tile_pkg.sv",
    "build/final/flow/source/rtl/ppe_clock_gate.sv",
    "build/final/flow/source/rtl/ppe_regfile_128x64.sv",
    "build/final/flow/source/rtl/ppe_sram_256x64.sv",
    "build/final/flow/source/rtl/tile/ppe_tile.sv",
    "build/final/flow/source/rtl/tile/ppe_tile_accumulation_control.sv",
    "build/final/flow/source/rtl/tile/ppe_tile_butterfly.sv",
    "build/final/flow/source/rtl/tile/ppe_tile_column_packer.sv",
    "build/final/flow/source/rtl/tile/ppe_tile_complex_multiplier.sv",
    "build/final/flow/source/rtl/tile/ppe_tile_dispersion.sv",
    "build/final/flow/source/rtl/tile/ppe_tile_error_lane.sv",
    "build/final/flow/source/rtl/tile/ppe_tile_fft_datapath.sv",
    "build/final/flow/source/rtl/tile/ppe_tile_fft_sequencer.sv",
    "build/final/flow/source/rtl/tile/ppe_tile_gather.sv",
    "build/final/flow/source/rtl/tile/ppe_tile_load_format.sv",
    "build/final/flow/source/rtl/tile/ppe_tile_mac_lane.sv",
    "build/final/flow/source/rtl/tile/ppe_tile_registers.sv",
    "build/final/flow/source/rtl/tile/ppe_tile_row_update.sv",
    "build/final/flow/source/rtl/tile/ppe_tile_twiddle.sv"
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
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ppe_top_tb",
    "files": [
      "build/final/flow/source/rtl/solver/ppe_solver_pkg.sv",
      "build/final/flow/source/rtl/ppe_sram_64x256.sv",
      "build/final/flow/source/rtl/solver/ppe_solver.sv",
      "build/final/flow/source/rtl/solver/ppe_solver_control.sv",
      "build/final/flow/source/rtl/solver/ppe_solver_convert.sv",
      "build/final/flow/source/rtl/solver/ppe_solver_fma.sv",
      "build/final/flow/source/rtl/solver/ppe_solver_gather.sv",
      "build/final/flow/source/rtl/solver/ppe_solver_lane.sv",
      "build/final/flow/source/rtl/solver/ppe_solver_registers.sv",
      "build/final/flow/source/rtl/top/ppe_capture.sv",
      "build/final/flow/source/rtl/top/ppe_framing_key.sv",
      "build/final/flow/source/rtl/top/ppe_hub.sv",
      "build/final/flow/source/rtl/top/ppe_profile_buffer.sv",
      "build/final/flow/source/rtl/top/ppe_registers.sv",
      "build/final/flow/source/rtl/top/ppe_replay.sv",
      "build/final/flow/source/rtl/top/ppe_request_engine.sv",
      "build/final/flow/source/rtl/top/ppe_reset_control.sv",
      "build/final/flow/source/rtl/top/ppe_ring_buffer.sv",
      "build/final/flow/source/rtl/top/ppe_ring_stop.sv",
      "build/final/flow/source/rtl/top/ppe_sequencer.sv",
      "build/final/flow/source/rtl/top/ppe_tap_stage.sv",
      "build/final/flow/source/rtl/top/ppe_top.sv",
      "build/final/flow/source/tb/ppe_tb_tap_check.sv",
      "build/final/flow/source/tb/ppe_tb_ring_check.sv",
      "build/final/flow/source/tb/ppe_top_tb.sv"
    ],
    "instance": "dut.u_tile0",
    "inc": [],
    "data": [
      "tests/cases/top",
      "tests/cases/top_final"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=regs",
      "+test=ring_reset",
      "+test=estimates",
      "+test=fullscale",
      "+test=capture",
      "+test=reset_phases",
      "+test=profile_cut +cut_last=9",
      "+test=profile_cut +cut_first=10",
      "+test=order",
      "+test=workload",
      "+test=fibres",
      "+test=table_write"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ppe_model/__init__.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ppe_tile/config.mk",
    "sdc": [
      "constraints/ppe_tile.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tile_block_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
