{
  "top": "rrp_slice",
  "files": [
    "rtl/rrp_age_order.v",
    "rtl/rrp_age_pick.v",
    "rtl/rrp_age_pick16.v",
    "rtl/rrp_age_pick4.v",
    "rtl/rrp_bucket.v",
    "rtl/rrp_clock_gate.v",
    "rtl/rrp_data_store.v",
    "rtl/rrp_flow_table.v",
    "rtl/rrp_ingress.v",
    "rtl/rrp_link_store.v",
    "rtl/rrp_mbist.v",
    "rtl/rrp_mem_rf128x64.v",
    "rtl/rrp_mem_rf64x64.v",
    "rtl/rrp_mem_sp64x256.v",
    "rtl/rrp_release.v",
    "rtl/rrp_select.v",
    "rtl/rrp_slice.v",
    "rtl/rrp_wbus_pipe.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "tb",
    "files": [
      "rtl/rrp_counters.v",
      "rtl/rrp_regs.v",
      "rtl/rrp_regs_core.v",
      "rtl/rrp_reset_sync.v",
      "rtl/rrp_sync.v",
      "rtl/rrp_timebase.v",
      "rtl/rrp_top.v",
      "rtl/rrp_xbar.v",
      "rtl/rrp_xbar_fifo.v",
      "rtl/rrp_xbar_port.v",
      "model/rrp_model.sv",
      "tb/tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=virus",
      "+test=sustained",
      "+test=latency",
      "+test=contend",
      "+test=nearfull",
      "+test=rst_core",
      "+test=rst_ahb",
      "+test=ahb",
      "+test=mbist",
      {
        "name": "test=mbist_fault",
        "plusargs": "+test=mbist_fault +mem_fault=tb.dut.u_slice2.u_data_store.g_bank[1].u_high.u_macro"
      },
      {
        "name": "test=mbist_fault,bucket",
        "plusargs": "+test=mbist_fault +mem_fault=tb.dut.u_slice3.u_bucket.g_bank[2].u_mem.u_macro"
      },
      {
        "name": "test=mbist_fault,link",
        "plusargs": "+test=mbist_fault +mem_fault=tb.dut.u_slice1.u_link_store.u_mem.u_macro"
      }
    ]
  },
  "spec": "doc/plan.rst",
  "model": [
    "model/rrp_model.sv"
  ],
  "macros": [
    {
      "name": "fakeram7_64x256",
      "model": [
        "macros/fakeram7_64x256.v"
      ]
    },
    {
      "name": "fakeregfile_128x64",
      "model": [
        "macros/fakeregfile_128x64.v"
      ]
    },
    {
      "name": "fakeregfile_64x64",
      "model": [
        "macros/fakeregfile_64x64.v"
      ]
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rrp_slice/settings.tcl",
    "sdc": [
      "constraints/rrp_slice.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sustained_per_mille",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
