{
  "top": "gourami_hts",
  "files": [
    "rtl/hts_sync.sv",
    "rtl/hts_icg.sv",
    "rtl/hts_async_flop.sv",
    "rtl/hts_reset_sync.sv",
    "rtl/hts_clamp.sv",
    "rtl/hts_sram_desc.sv",
    "rtl/hts_sram_link.sv",
    "rtl/hts_sram_qtab.sv",
    "rtl/hts_sram_node.sv",
    "rtl/hts_walk.sv",
    "rtl/hts_link_arb.sv",
    "rtl/hts_link_cache.sv",
    "rtl/hts_qtab.sv",
    "rtl/hts_desc.sv",
    "rtl/hts_cmd_queue.sv",
    "rtl/hts_cmd.sv",
    "rtl/hts_tree_pick.sv",
    "rtl/hts_tree.sv",
    "rtl/hts_disp.sv",
    "rtl/hts_core.sv",
    "rtl/hts_aon_port.sv",
    "rtl/hts_aon_fifo.sv",
    "rtl/hts_aon_irq.sv",
    "rtl/hts_aon_seq.sv",
    "rtl/hts_aon.sv",
    "rtl/gourami_hts.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "sched_clk", "period_ns": 1.25, "target_ns": 1.25},
    {"port": "reg_clk", "period_ns": 2.5, "target_ns": 2.5}
  ],
  "reset": {"port": "reg_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "sched_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "gourami_hts_tb",
    "files": ["tb/gourami_hts_regs_pkg.sv", "tb/gourami_hts_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=vectors +vectors=tests/cases/random_mix_1.hex",
      "+test=vectors +vectors=tests/cases/random_mix_2.hex",
      "+test=vectors +vectors=tests/cases/review.hex",
      "+test=sched_reset",
      "+test=reg_reset",
      "+test=power",
      "+test=review",
      "+test=tree",
      "+test=lines",
      "+test=lists",
      "+test=requeue"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/hts_model.py",
  "macros": ["fakeram_256x64", "fakeram7_256x32", "fakeram7_256x34", "fakeram7_128x64"],
  "platform": "asap7",
  "flow": {
    "config": "flow/gourami_hts/setup.tcl",
    "sdc": ["constraints/gourami_hts_func.sdc"]
  },
  "goal": {"figure": "bench_insert_interval_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
