{
  "top": "doa",
  "files": [
    "rtl/doa_angle_store.sv",
    "rtl/doa_angle_unit.sv",
    "rtl/doa_bank_port.sv",
    "rtl/doa_cfloat_add.sv",
    "rtl/doa_cfloat_mul.sv",
    "rtl/doa_cfloat_norm.sv",
    "rtl/doa_clock_gate.sv",
    "rtl/doa_eig_sort.sv",
    "rtl/doa_engine_sequencer.sv",
    "rtl/doa_front_end.sv",
    "rtl/doa_ingress.sv",
    "rtl/doa_lane.sv",
    "rtl/doa_lane_control.sv",
    "rtl/doa_matrix_engine.sv",
    "rtl/doa_multiplier.sv",
    "rtl/doa_packer.sv",
    "rtl/doa_reciprocal.sv",
    "rtl/doa_reg_file.sv",
    "rtl/doa_reg_front.sv",
    "rtl/doa_reset_sync.sv",
    "rtl/doa_root_finder.sv",
    "rtl/doa_root_iteration.sv",
    "rtl/doa_root_select.sv",
    "rtl/doa_sine_cordic.sv",
    "rtl/doa_sram_128x64.sv",
    "rtl/doa_sram_256x64.sv",
    "rtl/doa_sram_32x46.sv",
    "rtl/doa_sram_64x256.sv",
    "rtl/doa_sum_squares.sv",
    "rtl/doa_sync.sv",
    "rtl/doa.sv"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "clk_reg",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "doa_tb",
    "files": [
      "tb/doa_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=burst",
      "+test=backpressure",
      "+test=counts",
      "+test=framing",
      "+test=registers",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=reset_beats",
      "+test=scenes"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/doa_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x256",
    "fakeram7_128x64",
    "fakeram_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/doa_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_detection",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
