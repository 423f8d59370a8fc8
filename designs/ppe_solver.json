{
  "top": "ppe_solver",
  "files": [
    "rtl/ppe_tables_pkg.sv",
    "rtl/solver/ppe_solver_pkg.sv",
    "rtl/ppe_clock_gate.sv",
    "rtl/ppe_regfile_128x64.sv",
    "rtl/ppe_sram_256x64.sv",
    "rtl/solver/ppe_solver.sv",
    "rtl/solver/ppe_solver_control.sv",
    "rtl/solver/ppe_solver_convert.sv",
    "rtl/solver/ppe_solver_fma.sv",
    "rtl/solver/ppe_solver_gather.sv",
    "rtl/solver/ppe_solver_lane.sv",
    "rtl/solver/ppe_solver_registers.sv"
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
      "rtl/tile/ppe_tile_pkg.sv",
      "rtl/ppe_sram_64x256.sv",
      "rtl/tile/ppe_tile.sv",
      "rtl/tile/ppe_tile_accumulation_control.sv",
      "rtl/tile/ppe_tile_butterfly.sv",
      "rtl/tile/ppe_tile_column_packer.sv",
      "rtl/tile/ppe_tile_complex_multiplier.sv",
      "rtl/tile/ppe_tile_dispersion.sv",
      "rtl/tile/ppe_tile_error_lane.sv",
      "rtl/tile/ppe_tile_fft_datapath.sv",
      "rtl/tile/ppe_tile_fft_sequencer.sv",
      "rtl/tile/ppe_tile_gather.sv",
      "rtl/tile/ppe_tile_load_format.sv",
      "rtl/tile/ppe_tile_mac_lane.sv",
      "rtl/tile/ppe_tile_registers.sv",
      "rtl/tile/ppe_tile_row_update.sv",
      "rtl/tile/ppe_tile_twiddle.sv",
      "rtl/top/ppe_capture.sv",
      "rtl/top/ppe_framing_key.sv",
      "rtl/top/ppe_hub.sv",
      "rtl/top/ppe_profile_buffer.sv",
      "rtl/top/ppe_registers.sv",
      "rtl/top/ppe_replay.sv",
      "rtl/top/ppe_request_engine.sv",
      "rtl/top/ppe_reset_control.sv",
      "rtl/top/ppe_ring_buffer.sv",
      "rtl/top/ppe_ring_stop.sv",
      "rtl/top/ppe_sequencer.sv",
      "rtl/top/ppe_tap_stage.sv",
      "rtl/top/ppe_top.sv",
      "tb/ppe_tb_tap_check.sv",
      "tb/ppe_tb_ring_check.sv",
      "tb/ppe_top_tb.sv"
    ],
    "instance": "dut.u_solver",
    "inc": [],
    "data": [
      "tests/cases/top"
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
      "+test=loading",
      "+test=iterations"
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
    "config": "flow/ppe_solver/config.mk",
    "sdc": [
      "constraints/ppe_solver.sdc"
    ]
  },
  "goal": {
    "figure": "bench_solve_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
