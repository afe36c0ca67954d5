{
  "top": "casper_jpu",
  "files": [
    "build/eco1/src/rtl/clock_gate.v",
    "build/eco1/src/rtl/seq_older.v",
    "build/eco1/src/rtl/sram_256x64.v",
    "build/eco1/src/rtl/predicate_unit.v",
    "build/eco1/src/rtl/macro_collar.v",
    "build/eco1/src/rtl/bank_queue.v",
    "build/eco1/src/rtl/bank.v",
    "build/eco1/src/rtl/bist_controller.v",
    "build/eco1/src/rtl/slice_registers.v",
    "build/eco1/src/rtl/slice_request_stage.v",
    "build/eco1/src/rtl/slice_return_stage.v",
    "build/eco1/src/rtl/bank_slice.v",
    "build/eco1/src/rtl/reset_sync.v",
    "build/eco1/src/rtl/stream_skid.v",
    "build/eco1/src/rtl/router.v",
    "build/eco1/src/rtl/request_driver.v",
    "build/eco1/src/rtl/return_merge.v",
    "build/eco1/src/rtl/reorder_buffer.v",
    "build/eco1/src/rtl/retire.v",
    "build/eco1/src/rtl/axil_engine.v",
    "build/eco1/src/rtl/register_file.v",
    "build/eco1/src/rtl/casper_jpu.v"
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
      "build/eco1/src/tb/casper_jpu_tb.sv"
    ],
    "inc": [],
    "defines": {
      "CASES_DIR": "\"build/eco1/src/tests/cases\""
    },
    "data": [
      "build/eco1/src/tests/cases"
    ],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=hot_bank",
      "+test=latency",
      "+test=mbist",
      "+test=mbist_resets +ram_fault=u_slice7*u_bank2*u_ram_hi +ram_fault_address=77 +ram_fault_bit=13 +fault_slice=7 +fault_macro=5",
      "+test=resets +seed=3",
      "+test=registers",
      "+test=loads",
      "+test=backpressure +seed=5",
      "+test=random +seed=11",
      "+test=protocol",
      "+test=survivors"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco1/src/model/casper_model.py",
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
