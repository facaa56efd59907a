{
  "top": "guanaco_sb",
  "files": [
    "build/eco/src/rtl/sb_pkg.sv",
    "build/eco/src/rtl/guanaco_sb.sv",
    "build/eco/src/rtl/sb_cache_compare.sv",
    "build/eco/src/rtl/sb_clock_gate.sv",
    "build/eco/src/rtl/sb_clock_mux.sv",
    "build/eco/src/rtl/sb_emu_link.sv",
    "build/eco/src/rtl/sb_line_cache.sv",
    "build/eco/src/rtl/sb_lookup.sv",
    "build/eco/src/rtl/sb_prefetch.sv",
    "build/eco/src/rtl/sb_prefetch_issue.sv",
    "build/eco/src/rtl/sb_prefetch_train.sv",
    "build/eco/src/rtl/sb_regs.sv",
    "build/eco/src/rtl/sb_reorder.sv",
    "build/eco/src/rtl/sb_replay.sv",
    "build/eco/src/rtl/sb_req_fifo.sv",
    "build/eco/src/rtl/sb_reset_sync.sv",
    "build/eco/src/rtl/sb_sram_256x128.sv",
    "build/eco/src/rtl/sb_sram_32x46.sv",
    "build/eco/src/rtl/sb_sram_64x256.sv",
    "build/eco/src/rtl/sb_sram_64x28.sv",
    "build/eco/src/rtl/sb_sync.sv",
    "build/eco/src/rtl/sb_tag_alloc.sv",
    "build/eco/src/rtl/sb_tag_request.sv",
    "build/eco/src/rtl/sb_tag_response.sv"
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
      "build/eco/src/model/sb_ref_pkg.sv",
      "build/eco/src/model/sb_ref_registers.sv",
      "build/eco/src/model/sb_ref_model.sv",
      "build/eco/src/tb/sb_tb_clock.sv",
      "build/eco/src/tb/sb_tb_reset.sv",
      "build/eco/src/tb/sb_tb_emu_master.sv",
      "build/eco/src/tb/sb_tb_host.sv",
      "build/eco/src/tb/sb_tb_invalidate.sv",
      "build/eco/src/tb/sb_tb_reg_master.sv",
      "build/eco/src/tb/guanaco_sb_tb.sv"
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
  "model": "build/eco/src/model/sb_ref_model.sv",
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
