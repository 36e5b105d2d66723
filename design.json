{
  "top": "mfr",
  "files": [
    "rtl/mfr_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/config_ring_node.sv",
    "rtl/div_lut.sv",
    "rtl/fit_adder.sv",
    "rtl/fit_booth_encoder.sv",
    "rtl/fit_multiplier.sv",
    "rtl/ls_accumulator.sv",
    "rtl/mfr.sv",
    "rtl/neighbor_gatherer.sv",
    "rtl/output_packer.sv",
    "rtl/record_unpacker.sv",
    "rtl/reset_sync.sv",
    "rtl/shear_unit.sv",
    "rtl/sram_2p_128x64.sv",
    "rtl/sram_sp_256x64.sv",
    "rtl/sram_sp_64x256.sv",
    "rtl/sync_cell.sv",
    "rtl/warp_solver.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mfr_tb",
    "files": [
      "model/mfr_model.sv",
      "tb/mfr_bench_pkg.sv",
      "tb/mfr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=sustained16",
      "+test=large",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=malformed",
      "+test=config",
      "+test=commit_sweep",
      "+test=reset +seed=1",
      "+test=reset_min +seed=3",
      "+test=corners",
      "+test=frames"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mfr_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x256",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_cycles_per_fit",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "AV1 Bitstream and Decoding Process Specification"
    ]
  }
}
