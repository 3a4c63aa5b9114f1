{
  "top": "nubrel_tae",
  "files": [
    "rtl/farrow_coefficients_pkg.sv",
    "rtl/align_buffer.sv",
    "rtl/capture.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_root.sv",
    "rtl/config_regs.sv",
    "rtl/config_reply_queue.sv",
    "rtl/correlator.sv",
    "rtl/egress.sv",
    "rtl/farrow_channel.sv",
    "rtl/farrow_compressor.sv",
    "rtl/farrow_engine.sv",
    "rtl/farrow_history.sv",
    "rtl/farrow_horner_step.sv",
    "rtl/farrow_subfilter.sv",
    "rtl/ingress.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_256x34.sv",
    "rtl/sram_256x64.sv",
    "rtl/sync_cell.sv",
    "rtl/tracker.sv",
    "rtl/nubrel_tae.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_fs",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "nubrel_tae_tb",
    "files": [
      "tb/nubrel_model_pkg.sv",
      "tb/nubrel_tae_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=div_sync",
      "+test=reset",
      "+test=time_jump",
      "+test=pull_in",
      "+test=steps",
      "+test=commands_gaps",
      "+test=registers",
      "+test=saturation",
      "+test=seed_collision",
      "+test=rounds"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/nubrel_model_pkg.sv",
  "macros": [
    "fakeram7_256x34",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Implementação em FPGA de compensadores de desvios para Conversor Analógico Digital Intercalado, chapters 3 and 4"
    ]
  }
}
