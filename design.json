{
  "top": "llc_slice",
  "files": [
    "rtl/secded_pkg.sv",
    "rtl/cipher_pkg.sv",
    "rtl/sync2.sv",
    "rtl/rst_sync.sv",
    "rtl/icg.sv",
    "rtl/sram_256x128.sv",
    "rtl/bank_tag.sv",
    "rtl/bank_line.sv",
    "rtl/bank_fvb.sv",
    "rtl/bank_act.sv",
    "rtl/llc_bank.sv",
    "rtl/cipher_sub.sv",
    "rtl/cipher_sub_inv.sv",
    "rtl/llc_cipher.sv",
    "rtl/ahb_port.sv",
    "rtl/ahb_regs.sv",
    "rtl/llc_ahb.sv",
    "rtl/llc_wbbuf.sv",
    "rtl/llc_ingress.sv",
    "rtl/llc_issue.sv",
    "rtl/llc_inflight.sv",
    "rtl/llc_decide.sv",
    "rtl/llc_return.sv",
    "rtl/llc_egress.sv",
    "rtl/llc_memport.sv",
    "rtl/llc_rekey.sv",
    "rtl/llc_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "llc_tb",
    "files": [
      "model/qarma64_pkg.sv",
      "model/llc_model_pkg.sv",
      "tb/llc_requester.sv",
      "tb/llc_mem_ctrl.sv",
      "tb/llc_ahb_master.sv",
      "tb/llc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 6,
    "plusargs": [
      "+test=workload",
      "+test=latency,fill_after_reset,repair_other_bank,repair_two_banks,repair_rekey,replay_stream,replay_read,replay_rekey,replay_high,replay_handover",
      "+test=rekey",
      "+test=memory +stuck_inst=u_bank6.u_tag +stuck_row=77 +stuck_bit=18 +stuck_val=0",
      "+test=hazards +stuck_inst=u_bank2.u_tag +stuck_row=200 +stuck_bit=82 +stuck_val=0",
      "+test=errors +stuck_inst=u_bank5.u_data_w0 +stuck_row=12 +stuck_bit=46 +stuck_val=0",
      "+test=stuck +stuck_inst=u_bank3.u_tag +stuck_row=161 +stuck_bit=5 +stuck_val=1",
      "+test=ahb +stuck_inst=u_bank7.u_data_w1 +stuck_row=99 +stuck_bit=63 +stuck_val=0",
      "+test=reset +stuck_inst=u_bank4.u_data_w0 +stuck_row=150 +stuck_bit=77 +stuck_val=0",
      "+test=backpressure +stuck_inst=u_bank0.u_data_w1 +stuck_row=33 +stuck_bit=107 +stuck_val=0",
      "+test=random +seed=1 +stuck_inst=u_bank6.u_data_w0 +stuck_row=222 +stuck_bit=114 +stuck_val=0",
      "+test=random +seed=2 +stuck_inst=u_bank1.u_tag +stuck_row=100 +stuck_bit=12 +stuck_val=0"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/llc_model_pkg.sv",
  "macros": [
    "llc_bank",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/llc_slice/config.mk",
    "sdc": [
      "flow/llc_slice/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_req_interval",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
