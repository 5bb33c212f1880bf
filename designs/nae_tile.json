{
  "top": "nae_tile",
  "files": [
    "rtl/nae_broadcast.sv",
    "rtl/nae_broadcast_column.sv",
    "rtl/nae_clock_divider.sv",
    "rtl/nae_clock_gate.sv",
    "rtl/nae_clock_mux.sv",
    "rtl/nae_collect_column.sv",
    "rtl/nae_edge_intake.sv",
    "rtl/nae_fill_buffer.sv",
    "rtl/nae_first_set.sv",
    "rtl/nae_init_control.sv",
    "rtl/nae_lite_slave.sv",
    "rtl/nae_miss_side.sv",
    "rtl/nae_miss_status.sv",
    "rtl/nae_park_buffer.sv",
    "rtl/nae_pass_through.sv",
    "rtl/nae_read_master.sv",
    "rtl/nae_registers.sv",
    "rtl/nae_reset_sync.sv",
    "rtl/nae_reset_step.sv",
    "rtl/nae_row_tracker.sv",
    "rtl/nae_serializer.sv",
    "rtl/nae_slice.sv",
    "rtl/nae_slice_lane.sv",
    "rtl/nae_slice_tags.sv",
    "rtl/nae_slice_way_mux.sv",
    "rtl/nae_slot_arbiter.sv",
    "rtl/nae_sram_256x128.sv",
    "rtl/nae_sram_256x64.sv",
    "rtl/nae_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "lite_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "nae_tile_tb",
    "files": [
      "tb/nae_tb_memory.sv",
      "tb/nae_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=protocol",
      "+test=deep",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=reset_core +verilator+rand+reset+2 +verilator+seed+31",
      "+test=reset_lite +verilator+rand+reset+2 +verilator+seed+32",
      "+test=reset_both +verilator+rand+reset+2 +verilator+seed+33",
      "+test=registers",
      "+test=test_mode",
      "+test=workload",
      "+test=flush_division"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/nae_ref.py",
  "macros": [
    "nae_slice",
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/nae_tile/config.mk",
    "sdc": [
      "constraints/nae_tile.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hit_edges_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
