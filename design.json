{
  "top": "lze_engine",
  "files": [
    "rtl/lze_pkg.sv",
    "rtl/lze_logp_pkg.sv",
    "rtl/price_refresh_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_1r1w_128x64.sv",
    "rtl/sram_1r1w_64x64.sv",
    "rtl/cand_in.sv",
    "rtl/lit_pricer.sv",
    "rtl/dist_slot.sv",
    "rtl/price_lane.sv",
    "rtl/cost_add.sv",
    "rtl/state_bits.sv",
    "rtl/rep_match.sv",
    "rtl/parser.sv",
    "rtl/decision_fifo.sv",
    "rtl/backtrack.sv",
    "rtl/parse_core.sv",
    "rtl/bit_expander.sv",
    "rtl/byte_cache.sv",
    "rtl/range_coder.sv",
    "rtl/model_port.sv",
    "rtl/byte_out.sv",
    "rtl/code_core.sv",
    "rtl/refresh_fetch.sv",
    "rtl/tree_walker.sv",
    "rtl/state_slot_pricer.sv",
    "rtl/price_refresh.sv",
    "rtl/mailbox_engine.sv",
    "rtl/reg_port.sv",
    "rtl/pt_stage.sv",
    "rtl/pt_pipe.sv",
    "rtl/lze_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.111, "target_ns": 1.111},
    {"port": "pt_clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "reg_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [
    {"port": "pt_rst_n", "active": "low", "sync": true},
    {"port": "reg_rst_n", "active": "low", "sync": true}
  ],
  "bench": {
    "top": "lze_tb",
    "files": ["tb/lzma_pkg.sv", "tb/lze_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "seconds": 15,
    "plusargs": [
      "+test=workload",
      "+test=directed",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=regs",
      "+test=passthru +seed=3",
      "+test=reset_engine +seed=4",
      "+test=reset_engine +seed=8",
      "+test=reset_pt +seed=5",
      "+test=reset_reg +seed=6",
      "+test=reset_all +seed=7",
      "+test=first_flag"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/lze_model.py",
  "macros": ["fakeregfile_128x64", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_cycles_per_byte", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
