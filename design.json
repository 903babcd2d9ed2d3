{
  "top": "urtica_fac",
  "files": [
    "rtl/fac_pkg.sv",
    "rtl/fac_sync.sv",
    "rtl/fac_clock_gate.sv",
    "rtl/fac_sram_256x64.sv",
    "rtl/fac_bist_slice.sv",
    "rtl/fac_bist_sequencer.sv",
    "rtl/fac_lane_bist.sv",
    "rtl/fac_lane_input.sv",
    "rtl/fac_line_buffer.sv",
    "rtl/fac_predictor.sv",
    "rtl/fac_group_buffer.sv",
    "rtl/fac_emitter.sv",
    "rtl/fac_lane_output.sv",
    "rtl/fac_lane.sv",
    "rtl/fac_reset_sync.sv",
    "rtl/fac_sram_256x256.sv",
    "rtl/fac_regs.sv",
    "rtl/fac_mode_ctrl.sv",
    "rtl/fac_tap.sv",
    "rtl/fac_spine_bist.sv",
    "rtl/fac_in_slice.sv",
    "rtl/fac_distributor.sv",
    "rtl/fac_nw_forward.sv",
    "rtl/fac_pack.sv",
    "rtl/fac_window.sv",
    "rtl/fac_compactor.sv",
    "rtl/fac_staging.sv",
    "rtl/fac_out_slice.sv",
    "rtl/fac_length_table.sv",
    "rtl/urtica_fac.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "cfg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "jtag_tck",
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
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "jtag_trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "urtica_fac_tb",
    "files": [
      "tb/fac_tb_pkg.sv",
      "tb/urtica_fac_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=compressible",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=chunks",
      "+test=length",
      "+test=config",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+7",
      "+test=tap +verilator+rand+reset+2 +verilator+seed+3",
      "+test=bist",
      "+test=cases +cases=ramp_across_lanes,random_incompressible,row160_ten_beat_chunks,row8192_two_rows_smooth,tlast_each_beat_of_set"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/fac_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x256",
    "fac_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "flow/sdc/urtica_fac.sdc"
    ]
  },
  "goal": {
    "figure": "bench_incompressible_words_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
