{
  "top": "gcu",
  "files": [
    "rtl/gcu_addr_gen.v",
    "rtl/gcu_barrier.v",
    "rtl/gcu_cmd.v",
    "rtl/gcu_coalescer.v",
    "rtl/gcu_config.v",
    "rtl/gcu_desc_queue.v",
    "rtl/gcu_icg.v",
    "rtl/gcu_index_fetch.v",
    "rtl/gcu_l1_req.v",
    "rtl/gcu_return.v",
    "rtl/gcu_seq.v",
    "rtl/gcu_smem_wr.v",
    "rtl/gcu_sram_128x64.v",
    "rtl/gcu_sram_32x46.v",
    "rtl/gcu_sram_64x64.v",
    "rtl/gcu_stage_buf.v",
    "rtl/gcu_sync.v",
    "rtl/gcu_tracker.v",
    "rtl/gcu.v"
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
    "sync": false
  },
  "bench": {
    "top": "gcu_tb",
    "files": [
      "model/gcu_ref.sv",
      "tb/gcu_tb_l1.sv",
      "tb/gcu_tb_smem.sv",
      "tb/gcu_tb.sv"
    ],
    "inc": [],
    "data": [
      "rtl/gcu.v"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=bounds +then=stall_uniform",
      "+test=merge",
      "+test=close_race +then=stall_merge",
      "+test=split_stall +then=stall_fill",
      "+test=config +then=stall_wrap",
      "+test=index +then=stall_drain",
      "+test=errors",
      "+test=reset",
      "+test=zero_starve +then=write_ready_follows"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/gcu_ref.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/gcu_func.sdc",
      "constraints/gcu_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_gather4_cycles",
    "claimed": 8.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
