{
  "top": "ropc_bank",
  "files": [
    "rtl/ropc_pkg.sv",
    "rtl/ropc_blend_pkg.sv",
    "rtl/ropc_sram_256x64.sv",
    "rtl/ropc_clock_gate.sv",
    "rtl/ropc_blend_channel.sv",
    "rtl/ropc_blend_prep.sv",
    "rtl/ropc_blend_unit.sv",
    "rtl/ropc_bank_array.sv",
    "rtl/ropc_bank_input.sv",
    "rtl/ropc_bank_issue.sv",
    "rtl/ropc_bank_pipe.sv",
    "rtl/ropc_bank_sequencer.sv",
    "rtl/ropc_bank_state.sv",
    "rtl/ropc_bank.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.0, "target_ns": 1.0}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "ropc_bank_tb",
    "files": ["tb/ropc_ref_pkg.sv", "tb/ropc_bank_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=same_word",
      "+test=sparse_quads",
      "+test=streams2",
      "+test=streams4",
      "+test=expanded",
      "+test=partial",
      "+test=miss_evict",
      "+test=refill_expanded",
      "+test=reset_mid",
      "+test=flush_clear",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/ropc_ref_pkg.sv",
  "macros": ["fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/ropc_bank/config.mk", "sdc": ["constraints/ropc_bank.func.sdc"]},
  "goal": {"figure": "bench_min_quads_per_cycle", "claimed": 1.0},
  "lineage": {"kind": "own", "documents": []}
}
