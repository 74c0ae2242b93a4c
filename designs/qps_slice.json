{
  "top": "qps_slice",
  "files": [
    "rtl/qps_clock_gate.sv",
    "rtl/qps_tpram.sv",
    "rtl/qps_setup_decoder.sv",
    "rtl/qps_range_filter.sv",
    "rtl/qps_sort_network.sv",
    "rtl/qps_aggregator.sv",
    "rtl/qps_stall_buffer.sv",
    "rtl/qps_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "qps_tb",
    "files": [
      "rtl/macro/fakeregfile_128x64.v",
      "rtl/qps_reset_sync.sv",
      "rtl/qps_ingress.sv",
      "rtl/qps_ingress_queue.sv",
      "rtl/qps_dispatcher.sv",
      "rtl/qps_egress.sv",
      "rtl/qps_top.sv",
      "model/qps_ref_pkg.sv",
      "tb/qps_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=basic",
      "+test=setup_midtraffic",
      "+test=filter_last",
      "+test=two_agg",
      "+test=wr_stall_short+stall_release",
      "+test=wr_stall_long+store_bound",
      "+test=dma_backpressure",
      "+test=length_errors",
      "+test=flush_held",
      "+test=reset_midtraffic",
      "+test=stall_fairness+fair_writer+released_streams",
      "+test=workload"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/qps_ref_pkg.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/slice/config.mk",
    "sdc": [
      "constraints/qps_slice_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
