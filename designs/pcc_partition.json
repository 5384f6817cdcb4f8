{
  "top": "pcc_partition",
  "files": [
    "rtl/common/pcc_sync.sv",
    "rtl/common/pcc_clock_gate.sv",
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
    "rtl/partition/pcc_partition.sv"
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
    "sync": true
  },
  "more_resets": [
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "pcc_partition_tb",
    "files": [
      "tb/pcc_partition_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/partition"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=window",
      "+test=deadline",
      "+test=counters",
      "+test=drops",
      "+test=clusters",
      "+test=histogram",
      "+test=resets",
      "+test=resets +start=random +verilator+rand+reset+2",
      "+test=registers",
      "+test=counter_wrap +backdoor_scope=u_module_counter +backdoor_load_0=2380,21,03fffffc03fffff0 +backdoor_load_1=6180,21,fffffffcfffffff0"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/pcc_partition_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/partition/config.mk",
    "sdc": [
      "constraints/pcc_partition_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hit_throughput_permille",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
