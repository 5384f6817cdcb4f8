{
  "top": "pcc_top",
  "files": [
    "rtl/common/pcc_sync.sv",
    "rtl/common/pcc_reset_sync.sv",
    "rtl/common/pcc_clock_gate.sv",
    "rtl/common/pcc_scan_lockup.sv",
    "rtl/common/pcc_ram_1r1w_128x64.sv",
    "rtl/common/pcc_ram_1r1w_64x64.sv",
    "rtl/common/pcc_ram_1p_256x128.sv",
    "rtl/common/pcc_ring_node.sv",
    "rtl/partition/pcc_slot_manager.sv",
    "rtl/partition/pcc_classify.sv",
    "rtl/partition/pcc_drain.sv",
    "rtl/partition/pcc_cluster_counter.sv",
    "rtl/partition/pcc_crossing_count.sv",
    "rtl/partition/pcc_histogram.sv",
    "rtl/partition/pcc_module_counter.sv",
    "rtl/partition/pcc_partition_regs.sv",
    "rtl/partition/pcc_partition.sv",
    "rtl/top/pcc_reset_distribution.sv",
    "rtl/top/pcc_timebase.sv",
    "rtl/top/pcc_hit_output.sv",
    "rtl/top/pcc_lumi_adder.sv",
    "rtl/top/pcc_crc32.sv",
    "rtl/top/pcc_packet_framer.sv",
    "rtl/top/pcc_ring_master.sv",
    "rtl/top/pcc_top_regs.sv",
    "rtl/top/pcc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.134,
      "target_ns": 1.134
    },
    {
      "port": "clk_ring",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pcc_top_tb",
    "files": [
      "tb/pcc_top_tb_pkg.sv",
      "tb/pcc_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/top"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=timebase",
      "+test=nibble",
      "+test=lumi",
      "+test=ring",
      "+test=resets",
      "+test=latency",
      "+test=busy +core_per_ring=16",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+3",
      "+test=busy +ring_offset_ns=7.7013 +scan_shift +verilator+rand+reset+1",
      "+test=busy +ring_offset_ns=13.1197 +scan_shift +verilator+rand+reset+2 +verilator+seed+5"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/pcc_top_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "fakeram_256x128",
    "pcc_partition"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "constraints/pcc_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_window_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
