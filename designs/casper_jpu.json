{
  "top": "casper_jpu",
  "files": [
    "rtl/clock_gate.v",
    "rtl/seq_older.v",
    "rtl/sram_256x64.v",
    "rtl/predicate_unit.v",
    "rtl/macro_collar.v",
    "rtl/bank_queue.v",
    "rtl/bank.v",
    "rtl/bist_controller.v",
    "rtl/slice_registers.v",
    "rtl/slice_request_stage.v",
    "rtl/slice_return_stage.v",
    "rtl/bank_slice.v",
    "rtl/reset_sync.v",
    "rtl/stream_skid.v",
    "rtl/router.v",
    "rtl/request_driver.v",
    "rtl/return_merge.v",
    "rtl/reorder_buffer.v",
    "rtl/retire.v",
    "rtl/axil_engine.v",
    "rtl/register_file.v",
    "rtl/casper_jpu.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ctl_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ctl_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "casper_jpu_tb",
    "files": [
      "tb/casper_jpu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=hot_bank",
      "+test=latency",
      "+test=mbist",
      "+test=mbist_resets +ram_fault=u_slice7*u_bank2*u_ram_hi +ram_fault_address=77 +ram_fault_bit=13 +fault_slice=7 +fault_macro=5",
      "+test=mbist_fault_all +ram_fault=u_ram +ram_fault_address=200 +ram_fault_bit=40 +ram_fault_value=0 +ram_fault_cycles=4000",
      "+test=resets +seed=3",
      "+test=registers",
      "+test=loads",
      "+test=backpressure +seed=5",
      "+test=random +seed=11",
      "+test=protocol"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/casper_model.py",
  "macros": [
    "fakeram_256x64",
    "bank_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/casper_jpu/config.mk",
    "sdc": [
      "flow/casper_jpu/constraints.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
