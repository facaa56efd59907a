{
  "top": "guanaco_sb",
  "files": [
    "rtl/sb_pkg.sv",
    "rtl/guanaco_sb.sv",
    "rtl/sb_cache_compare.sv",
    "rtl/sb_clock_gate.sv",
    "rtl/sb_clock_mux.sv",
    "rtl/sb_emu_link.sv",
    "rtl/sb_line_cache.sv",
    "rtl/sb_lookup.sv",
    "rtl/sb_prefetch.sv",
    "rtl/sb_prefetch_issue.sv",
    "rtl/sb_prefetch_train.sv",
    "rtl/sb_regs.sv",
    "rtl/sb_reorder.sv",
    "rtl/sb_replay.sv",
    "rtl/sb_req_fifo.sv",
    "rtl/sb_reset_sync.sv",
    "rtl/sb_sram_256x128.sv",
    "rtl/sb_sram_32x46.sv",
    "rtl/sb_sram_64x256.sv",
    "rtl/sb_sram_64x28.sv",
    "rtl/sb_sync.sv",
    "rtl/sb_tag_alloc.sv",
    "rtl/sb_tag_request.sv",
    "rtl/sb_tag_response.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "emu_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    },
    {
      "port": "cfg_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_emu_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "guanaco_sb_tb",
    "files": [
      "model/sb_ref_pkg.sv",
      "model/sb_ref_registers.sv",
      "model/sb_ref_model.sv",
      "tb/sb_tb_clock.sv",
      "tb/sb_tb_reset.sv",
      "tb/sb_tb_emu_master.sv",
      "tb/sb_tb_host.sv",
      "tb/sb_tb_invalidate.sv",
      "tb/sb_tb_reg_master.sv",
      "tb/guanaco_sb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=coherence +emu_period_ns=41.3",
      "+test=host_faults",
      "+test=reset_core",
      "+test=reset_emu",
      "+test=reset_cfg",
      "+test=reset_sweep +emu_period_ns=41.3",
      "+test=emu_speed",
      "+test=streams",
      "+test=registers",
      "+test=parity +tag_flip_at_ns=6000",
      "+test=interlock +emu_period_ns=41.3"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/sb_ref_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x28",
    "fakeram7_64x256",
    "fakeram_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Performance Potential of Two-level Stride Value Predictor",
      "A Proposal of an Architecture with Dynamically Controllable Approximation Level"
    ]
  }
}
