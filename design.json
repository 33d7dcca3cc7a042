{
  "top": "mussel_top",
  "files": [
    "rtl/core/mussel_code_pkg.sv",
    "rtl/common/mussel_clock_gate.sv",
    "rtl/common/mussel_sync.sv",
    "rtl/common/mussel_reset_sync.sv",
    "rtl/common/mussel_ram_256x128.sv",
    "rtl/common/mussel_ram_256x64.sv",
    "rtl/common/mussel_ram_1r1w_128x64.sv",
    "rtl/core/mussel_rotator.sv",
    "rtl/core/mussel_syndrome_bank.sv",
    "rtl/core/mussel_accumulator.sv",
    "rtl/core/mussel_flip_lanes.sv",
    "rtl/core/mussel_syndrome_loop.sv",
    "rtl/core/mussel_lfsr.sv",
    "rtl/core/mussel_iteration_control.sv",
    "rtl/core/mussel_loader.sv",
    "rtl/core/mussel_drain.sv",
    "rtl/core/mussel_core.sv",
    "rtl/top/mussel_pass_through.sv",
    "rtl/top/mussel_distributor.sv",
    "rtl/top/mussel_drain_control.sv",
    "rtl/top/mussel_reorder.sv",
    "rtl/top/mussel_output_queue.sv",
    "rtl/top/mussel_fallback_buffer.sv",
    "rtl/top/mussel_register_block.sv",
    "rtl/top/mussel_counter.sv",
    "rtl/top/mussel_config_link.sv",
    "rtl/top/mussel_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "mussel_tb",
    "files": [
      "tb/mussel_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=workload4",
      "+test=converge",
      "+test=fail",
      "+test=mixed",
      "+test=backpressure",
      "+test=reset_core +verilator+rand+reset+1",
      "+test=reset_fabric",
      "+test=config",
      "+test=framing",
      "+test=fallback_order",
      "+test=drain_phase"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/ldpc.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "ram_1r1w_128x64",
    "mussel_core"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mussel_top/config.mk",
    "sdc": [
      "constraints/mussel_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "throughput_mbps",
    "claimed": 29300
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Recent Advances on Stochastic and Noise Enhanced Methods in Error Correction Decoders"
    ]
  }
}
