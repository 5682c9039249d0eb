{
  "top": "gpe_tile",
  "files": [
    "rtl/gpe_pkg.sv",
    "rtl/gpe_clock_gate.sv",
    "rtl/gpe_modmul.sv",
    "rtl/gpe_tile_seq.sv",
    "rtl/gpe_tile_regs.sv",
    "rtl/gpe_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.800, "target_ns": 0.800}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "gpe_tb",
    "instance": "dut.u_lane[0].u_tile",
    "files": [
      "rtl/gpe_sync.sv",
      "rtl/gpe_reset_sync.sv",
      "rtl/gpe_cdc_handshake.sv",
      "rtl/gpe_sram_pair.sv",
      "rtl/gpe_sram_prefix.sv",
      "rtl/gpe_in_feeder.sv",
      "rtl/gpe_out_collector.sv",
      "rtl/gpe_exchange.sv",
      "rtl/gpe_ctrl.sv",
      "rtl/gpe_ahb_regs.sv",
      "rtl/gpe_top.sv",
      "sim/fakeram_256x64.v",
      "sim/fakeram7_256x32.v",
      "tb/gpe_tb_pkg.sv",
      "tb/gpe_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=scan_noise +seed=5",
      "+test=backpressure",
      "+test=stalls",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=both_resets +verilator+rand+reset+2 +verilator+seed+7",
      "+test=cdc_resets",
      "+test=zero_den+noncanon_framing",
      "+test=jobs",
      "+test=random +seed=3",
      "+test=model_vectors"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/gpe_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": null, "sdc": ["constraints/gpe_tile_1250_func.sdc"]},
  "goal": {"figure": "bench_batch_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
