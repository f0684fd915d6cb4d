{
  "top": "askim_rre",
  "files": [
    "rtl/rre_pkg.sv",
    "rtl/rre_addr_map.sv",
    "rtl/rre_tie_hook.sv",
    "rtl/rre_clock_gate.sv",
    "rtl/rre_reset_sync.sv",
    "rtl/rre_sram_256x128.sv",
    "rtl/rre_sram_2p_128x64.sv",
    "rtl/rre_port_buffer.sv",
    "rtl/rre_request_window.sv",
    "rtl/rre_mbr_ingress.sv",
    "rtl/rre_hw_ingress.sv",
    "rtl/rre_cfg_decoder.sv",
    "rtl/rre_stripe_tracker.sv",
    "rtl/rre_bank_alloc.sv",
    "rtl/rre_acc_bank.sv",
    "rtl/rre_crc.sv",
    "rtl/rre_egress.sv",
    "rtl/askim_rre.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "askim_rre_tb",
    "files": [
      "model/fakeram_256x128.sv",
      "model/fakeregfile_128x64.sv",
      "model/rre_ref_model.sv",
      "tb/askim_rre_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=crc_fail",
      "+test=errors",
      "+test=conflicts",
      "+test=backpressure",
      "+test=reset_traffic",
      "+test=reset_stall",
      "+test=flush_order",
      "+test=discard",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/rre_ref_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sustained_beats_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
