{
  "top": "gpe_top",
  "files": [
    "rtl/gpe_pkg.sv",
    "rtl/gpe_sync.sv",
    "rtl/gpe_reset_sync.sv",
    "rtl/gpe_clock_gate.sv",
    "rtl/gpe_cdc_handshake.sv",
    "rtl/gpe_modmul.sv",
    "rtl/gpe_tile_seq.sv",
    "rtl/gpe_tile_regs.sv",
    "rtl/gpe_tile.sv",
    "rtl/gpe_sram_pair.sv",
    "rtl/gpe_sram_prefix.sv",
    "rtl/gpe_in_feeder.sv",
    "rtl/gpe_out_collector.sv",
    "rtl/gpe_exchange.sv",
    "rtl/gpe_ctrl.sv",
    "rtl/gpe_ahb_regs.sv",
    "rtl/gpe_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.800, "target_ns": 0.800},
    {"port": "fclk", "period_ns": 2.0, "target_ns": 2.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "frst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "gpe_tb",
    "files": ["tb/gpe_tb_pkg.sv", "tb/gpe_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=scan_noise +seed=5",
      "+test=backpressure+busy_meetings",
      "+test=stalls+irq_latency",
      "+test=core_reset+irq_window",
      "+test=fabric_reset+job_done_resets+report_hold+ahb_reset_entry",
      "+test=both_resets+irq_resets +verilator+rand+reset+2 +verilator+seed+7",
      "+test=cdc_resets+job_start_pending",
      "+test=zero_den+noncanon_framing+irq_sources+job_done_sources",
      "+test=jobs+irq_regs+job_done_jobs",
      "+test=random+core_reset_streams +seed=3",
      "+test=model_vectors"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/gpe_model.py",
  "macros": ["fakeram_256x64", "fakeram7_256x32", "gpe_tile"],
  "platform": "asap7",
  "flow": {"config": null, "sdc": ["constraints/gpe_top_1250_func.sdc"]},
  "goal": {"figure": "bench_batch_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
