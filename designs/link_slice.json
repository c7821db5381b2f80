{
  "top": "link_slice",
  "files": [
    "rtl/common/merger_pkg.sv",
    "rtl/slice/credit_counter.sv",
    "rtl/slice/header_sram.sv",
    "rtl/slice/key_table.sv",
    "rtl/slice/link_receiver.sv",
    "rtl/slice/link_slice.sv",
    "rtl/slice/next_table.sv",
    "rtl/slice/payload_sram.sv",
    "rtl/slice/read_engine.sv",
    "rtl/slice/slice_tournament.sv",
    "rtl/slice/slot_free_map.sv",
    "rtl/slice/source_queues.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "egress_merger_tb",
    "files": [
      "rtl/common/clock_divider.sv",
      "rtl/common/clock_gate.sv",
      "rtl/common/clock_mux.sv",
      "rtl/common/reset_sync.sv",
      "build/eco/rtl/top/axil_slave.sv",
      "build/eco/rtl/top/clock_reset.sv",
      "build/eco/rtl/top/egress_merger.sv",
      "build/eco/rtl/top/merge_arbiter.sv",
      "build/eco/rtl/top/offer_table.sv",
      "build/eco/rtl/top/output_buffer.sv",
      "build/eco/rtl/top/register_file.sv",
      "build/eco/rtl/top/reset_gate.sv",
      "build/eco/rtl/top/return_combine.sv",
      "tb/merger_reference.sv",
      "tb/egress_merger_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=latency +seed=1",
      "+test=order +seed=1",
      "+test=queues +seed=1",
      "+test=errors +seed=1",
      "+test=core_reset +seed=1",
      "+test=axil_reset +seed=1",
      "+test=stall +seed=1",
      "+test=registers +seed=1",
      "+test=random +seed=2",
      "+test=top_age +seed=1",
      "+test=full_hold +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/merger_reference.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/link_slice.sdc"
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
