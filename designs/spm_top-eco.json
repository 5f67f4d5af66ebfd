{
  "top": "spm_top",
  "files": [
    "build/eco/rtl/spm_pkg.sv",
    "build/eco/rtl/spm_bank_arbiter.sv",
    "build/eco/rtl/spm_clear_walk.sv",
    "build/eco/rtl/spm_clock_gate.sv",
    "build/eco/rtl/spm_data_ram.sv",
    "build/eco/rtl/spm_event_counter.sv",
    "build/eco/rtl/spm_hazard_check.sv",
    "build/eco/rtl/spm_hub.sv",
    "build/eco/rtl/spm_hub_queue.sv",
    "build/eco/rtl/spm_order_queue.sv",
    "build/eco/rtl/spm_partition.sv",
    "build/eco/rtl/spm_port_queue.sv",
    "build/eco/rtl/spm_port_stage.sv",
    "build/eco/rtl/spm_reset_stage.sv",
    "build/eco/rtl/spm_reset_sync.sv",
    "build/eco/rtl/spm_return_buffer.sv",
    "build/eco/rtl/spm_return_merge.sv",
    "build/eco/rtl/spm_return_stage.sv",
    "build/eco/rtl/spm_ring_node.sv",
    "build/eco/rtl/spm_state_ram.sv",
    "build/eco/rtl/spm_sub_bank.sv",
    "build/eco/rtl/spm_swizzle.sv",
    "build/eco/rtl/spm_sync.sv",
    "build/eco/rtl/spm_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "spm_tb",
    "files": [
      "build/eco/model/spm_ref.sv",
      "build/eco/tb_src/spm_tb_if.sv",
      "build/eco/tb_src/spm_bench.sv",
      "build/eco/tb_src/spm_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=parking",
      "+test=hazards",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=mixed",
      "+test=deadlock",
      "+test=guard_win",
      "+test=guard_no_place",
      "+test=guard_parked",
      "+test=guard_walk",
      "+test=guard_restart"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/model/spm_ref.sv",
  "macros": [
    {
      "name": "spm_partition"
    },
    {
      "name": "fakeram_256x128",
      "model": [
        "tb/macros/fakeram_256x128.sv"
      ]
    },
    {
      "name": "fakeregfile_64x64",
      "model": [
        "tb/macros/fakeregfile_64x64.sv"
      ]
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/spm_top/config.mk",
    "sdc": [
      "constraints/spm_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lines_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
