{
  "top": "acs_port",
  "files": [
    "build/d0/src/rtl/compact_c1.sv",
    "build/d0/src/rtl/compact_c2.sv",
    "build/d0/src/rtl/drop_report.sv",
    "build/d0/src/rtl/egress_buffer.sv",
    "build/d0/src/rtl/verdict_merge.sv",
    "build/d0/src/rtl/keep_mask.sv",
    "build/d0/src/rtl/clock_gate.sv",
    "build/d0/src/rtl/reset_sync.sv",
    "build/d0/src/rtl/port_clocking.sv",
    "build/d0/src/rtl/boundary_resolve.sv",
    "build/d0/src/rtl/slot_extract.sv",
    "build/d0/src/rtl/header_extract.sv",
    "build/d0/src/rtl/ingress_buffer.sv",
    "build/d0/src/rtl/length_decode.sv",
    "build/d0/src/rtl/type_size.sv",
    "build/d0/src/rtl/port_front.sv",
    "build/d0/src/rtl/qf_delay.sv",
    "build/d0/src/rtl/sram_128x64.sv",
    "build/d0/src/rtl/slot_check.sv",
    "build/d0/src/rtl/table_port.sv",
    "build/d0/src/rtl/acs_port.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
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
      "build/d0/src/rtl/sync_bit.sv",
      "build/d0/src/rtl/apb_bridge.sv",
      "build/d0/src/rtl/apb_slave.sv",
      "build/d0/src/rtl/core_registers.sv",
      "build/d0/src/rtl/log_record_buffer.sv",
      "build/d0/src/rtl/sram_256x128.sv",
      "build/d0/src/rtl/header_log.sv",
      "build/d0/src/rtl/table_sequencer.sv",
      "build/d0/src/rtl/violation_counters.sv",
      "build/d0/src/rtl/acs_station.sv",
      "build/d0/src/model/fakeram_256x128.sv",
      "build/d0/src/model/acs_model_pkg.sv",
      "build/d0/src/tb/acs_tb_pkg.sv",
      "build/d0/src/tb/acs_station_tb.sv"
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
  "model": "build/d0/src/model/acs_model_pkg.sv",
  "macros": [
    {
      "name": "fakeram7_128x64",
      "model": "build/d0/src/model/fakeram7_128x64.sv"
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
