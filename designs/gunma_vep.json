{
  "top": "gunma_vep",
  "files": [
    "rtl/vep_clock_gate.sv",
    "rtl/vep_phase_ring.sv",
    "rtl/vep_requant.sv",
    "rtl/vep_multiplier.sv",
    "rtl/vep_lane.sv",
    "rtl/vep_coefficient.sv",
    "rtl/vep_diff.sv",
    "rtl/vep_velocity.sv",
    "rtl/vep_stress.sv",
    "rtl/vep_lane_schedule.sv",
    "rtl/vep_zwindow.sv",
    "rtl/vep_halo.sv",
    "rtl/vep_tile_slice.sv",
    "rtl/vep_tile_control.sv",
    "rtl/vep_tile.sv",
    "rtl/vep_sram_128x64.sv",
    "rtl/vep_stream_in.sv",
    "rtl/vep_config.sv",
    "rtl/vep_sequencer.sv",
    "rtl/vep_distribute.sv",
    "rtl/vep_collect.sv",
    "rtl/vep_stream_out.sv",
    "rtl/gunma_vep.sv"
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
    "top": "tb_gunma_vep",
    "files": [
      "tb/tb_gunma_vep.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 6,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=corners",
      "+test=midpacket",
      "+test=malformed",
      "+test=rowend",
      "+test=sets",
      "+test=pause",
      "+test=reset",
      "+test=backpressure"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/vep_model.py",
  "macros": [
    "fakeregfile_128x64",
    "vep_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/gunma_vep/config.mk",
    "sdc": [
      "flow/sdc/gunma_vep_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cells_per_8_cycles",
    "claimed": 16.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
