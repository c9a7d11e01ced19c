{
  "top": "acs_port",
  "files": [
    "rtl/compact_c1.sv",
    "rtl/compact_c2.sv",
    "rtl/drop_report.sv",
    "rtl/egress_buffer.sv",
    "rtl/verdict_merge.sv",
    "rtl/keep_mask.sv",
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/port_clocking.sv",
    "rtl/boundary_resolve.sv",
    "rtl/slot_extract.sv",
    "rtl/header_extract.sv",
    "rtl/ingress_buffer.sv",
    "rtl/length_decode.sv",
    "rtl/type_size.sv",
    "rtl/port_front.sv",
    "rtl/qf_delay.sv",
    "rtl/sram_128x64.sv",
    "rtl/slot_check.sv",
    "rtl/table_port.sv",
    "rtl/acs_port.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.888,
      "target_ns": 0.888
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "acs_station_tb",
    "files": [
      "rtl/sync_bit.sv",
      "rtl/apb_bridge.sv",
      "rtl/apb_slave.sv",
      "rtl/core_registers.sv",
      "rtl/log_record_buffer.sv",
      "rtl/sram_256x128.sv",
      "rtl/header_log.sv",
      "rtl/table_sequencer.sv",
      "rtl/violation_counters.sv",
      "rtl/acs_station.sv",
      "model/fakeram_256x128.sv",
      "model/acs_model_pkg.sv",
      "tb/acs_tb_pkg.sv",
      "tb/acs_station_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/throttle/wait_term.txt",
      "tests/cases/throttle/stall_charge.txt"
    ],
    "seconds": 13,
    "instance": "dut.u_port0",
    "plusargs": [
      "+test=workload",
      "+test=read_burst",
      "+test=backpressure",
      "+test=small_tlp",
      "+test=ingress_gaps,wake_short_idle,wake_sparse",
      "+test=throttle_case,stall_case +stream=tests/cases/throttle/wait_term.txt +stall_stream=tests/cases/throttle/stall_charge.txt",
      "+test=table_writes,window_move,stall_write",
      "+test=core_reset",
      "+test=apb_reset,cut_write,reset_edge",
      "+test=log_overflow",
      "+test=drop_reasons,trailer_size,type_sizes,reserved_sizes",
      "+test=idle"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/acs_model_pkg.sv",
  "macros": [
    {
      "name": "fakeram7_128x64",
      "model": "model/fakeram7_128x64.sv"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/acs_port/setup.tcl",
    "sdc": [
      "constraints/acs_port.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ingress_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
