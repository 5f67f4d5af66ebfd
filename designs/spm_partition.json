{
  "top": "spm_partition",
  "files": [
    "rtl/spm_pkg.sv",
    "rtl/spm_bank_arbiter.sv",
    "rtl/spm_clear_walk.sv",
    "rtl/spm_clock_gate.sv",
    "rtl/spm_data_ram.sv",
    "rtl/spm_event_counter.sv",
    "rtl/spm_hazard_check.sv",
    "rtl/spm_partition.sv",
    "rtl/spm_port_queue.sv",
    "rtl/spm_reset_sync.sv",
    "rtl/spm_return_buffer.sv",
    "rtl/spm_ring_node.sv",
    "rtl/spm_state_ram.sv",
    "rtl/spm_sub_bank.sv",
    "rtl/spm_sync.sv"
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
      "rtl/spm_hub.sv",
      "rtl/spm_hub_queue.sv",
      "rtl/spm_order_queue.sv",
      "rtl/spm_port_stage.sv",
      "rtl/spm_reset_stage.sv",
      "rtl/spm_return_merge.sv",
      "rtl/spm_return_stage.sv",
      "rtl/spm_swizzle.sv",
      "rtl/spm_top.sv",
      "model/spm_ref.sv",
      "tb/spm_tb_if.sv",
      "tb/spm_bench.sv",
      "tb/spm_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "instance": "dut.u_partition_0",
    "plusargs": [
      "+test=workload",
      "+test=streams",
      "+test=parking",
      "+test=hazards",
      "+test=ring",
      "+test=clear",
      "+test=pitch_hold",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=pitch_sweep",
      "+test=mixed",
      "+test=deadlock"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/spm_ref.sv",
  "macros": [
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
    "config": "flow/spm_partition/config.mk",
    "sdc": [
      "constraints/spm_partition.func.sdc"
    ]
  },
  "goal": {
    "figure": "core_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
