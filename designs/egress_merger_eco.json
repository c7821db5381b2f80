{
  "top": "egress_merger",
  "files": [
    "build/eco/rtl/common/merger_pkg.sv",
    "build/eco/rtl/common/clock_divider.sv",
    "build/eco/rtl/common/clock_gate.sv",
    "build/eco/rtl/common/clock_mux.sv",
    "build/eco/rtl/common/reset_sync.sv",
    "build/eco/rtl/slice/credit_counter.sv",
    "build/eco/rtl/slice/header_sram.sv",
    "build/eco/rtl/slice/key_table.sv",
    "build/eco/rtl/slice/link_receiver.sv",
    "build/eco/rtl/slice/link_slice.sv",
    "build/eco/rtl/slice/next_table.sv",
    "build/eco/rtl/slice/payload_sram.sv",
    "build/eco/rtl/slice/read_engine.sv",
    "build/eco/rtl/slice/slice_tournament.sv",
    "build/eco/rtl/slice/slot_free_map.sv",
    "build/eco/rtl/slice/source_queues.sv",
    "build/eco/rtl/top/axil_slave.sv",
    "build/eco/rtl/top/clock_reset.sv",
    "build/eco/rtl/top/egress_merger.sv",
    "build/eco/rtl/top/merge_arbiter.sv",
    "build/eco/rtl/top/offer_table.sv",
    "build/eco/rtl/top/output_buffer.sv",
    "build/eco/rtl/top/register_file.sv",
    "build/eco/rtl/top/reset_gate.sv",
    "build/eco/rtl/top/return_combine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axil_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "egress_merger_tb",
    "files": [
      "tb/merger_reference.sv",
      "tb/egress_merger_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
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
    "fakeram7_128x64",
    "link_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/egress_merger.sdc"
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
