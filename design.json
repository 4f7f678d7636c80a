{
  "top": "ropc_slice",
  "files": [
    "rtl/ropc_pkg.sv",
    "rtl/ropc_blend_pkg.sv",
    "rtl/ropc_sram_256x64.sv",
    "rtl/ropc_sram_64x256.sv",
    "rtl/ropc_clock_gate.sv",
    "rtl/ropc_sync.sv",
    "rtl/ropc_reset_sync.sv",
    "rtl/ropc_blend_channel.sv",
    "rtl/ropc_blend_prep.sv",
    "rtl/ropc_blend_unit.sv",
    "rtl/ropc_bank_array.sv",
    "rtl/ropc_bank_input.sv",
    "rtl/ropc_bank_issue.sv",
    "rtl/ropc_bank_pipe.sv",
    "rtl/ropc_bank_sequencer.sv",
    "rtl/ropc_bank_state.sv",
    "rtl/ropc_bank.sv",
    "rtl/ropc_port_skid.sv",
    "rtl/ropc_order_table.sv",
    "rtl/ropc_bank_arb.sv",
    "rtl/ropc_apb_bridge.sv",
    "rtl/ropc_reg_access.sv",
    "rtl/ropc_regfile.sv",
    "rtl/ropc_ctl_seq.sv",
    "rtl/ropc_evict_assembly.sv",
    "rtl/ropc_evict_buffer.sv",
    "rtl/ropc_mode_store.sv",
    "rtl/ropc_fill_engine.sv",
    "rtl/ropc_evict_fill.sv",
    "rtl/ropc_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "ropc_slice_tb",
    "files": ["tb/ropc_ref_pkg.sv", "tb/ropc_slice_tb_l2.sv", "tb/ropc_slice_tb_apb.sv", "tb/ropc_slice_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=same_tile",
      "+test=starve",
      "+test=writeback_remiss",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=flush_clear",
      "+test=random +seed=1",
      "+test=lines",
      "+test=reset_corners",
      "+test=short_reset",
      "+test=full_table",
      "+test=pulse_reset",
      "+test=idle_credit"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/ropc_ref_pkg.sv",
  "macros": ["fakeram_256x64", "fakeram7_64x256", "ropc_bank"],
  "platform": "asap7",
  "flow": {"config": "flow/ropc_slice/config.mk", "sdc": ["constraints/ropc_slice.func.sdc"]},
  "goal": {"figure": "bench_quads_per_cycle", "claimed": 4.0},
  "lineage": {"kind": "own", "documents": []}
}
