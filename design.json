{
  "top": "schio_fhs",
  "files": [
    "rtl/fhs_pkg.sv",
    "rtl/fhs_clock_gate.sv",
    "rtl/fhs_sync.sv",
    "rtl/fhs_reset_sync.sv",
    "rtl/fhs_sram_sp.sv",
    "rtl/fhs_sram_2p.sv",
    "rtl/fhs_airtime.sv",
    "rtl/fhs_regs.sv",
    "rtl/fhs_intake.sv",
    "rtl/fhs_list_table.sv",
    "rtl/fhs_desc_store.sv",
    "rtl/fhs_sorter.sv",
    "rtl/fhs_window.sv",
    "rtl/fhs_walker.sv",
    "rtl/fhs_builder_frames.sv",
    "rtl/fhs_builder_merge.sv",
    "rtl/fhs_builder.sv",
    "rtl/fhs_counters.sv",
    "rtl/schio_fhs.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.241212,
      "target_ns": 1.241212
    },
    {
      "port": "cfg_clk",
      "period_ns": 2.482424,
      "target_ns": 2.482424
    },
    {
      "port": "air_clk",
      "period_ns": 2.034505,
      "target_ns": 2.034505
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "air_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "schio_fhs_tb",
    "files": [
      "tb/fhs_tb_pkg.sv",
      "tb/fhs_ref_model.sv",
      "tb/fhs_tb_iq.sv",
      "tb/schio_fhs_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1 +next=drop_walk +next_seed=22",
      "+test=core_reset +seed=2 +next=latch_reset +next_seed=14",
      "+test=cfg_reset +seed=3 +next=axil_resets +next_seed=15 +start=random +verilator+rand+reset+2 +verilator+seed+3",
      "+test=air_reset +seed=4 +next=crossing_resets +next_seed=16 +start=random +verilator+rand+reset+2 +verilator+seed+4",
      "+test=reset_sweep +seed=5 +next=reset_pairs +next_seed=17 +start=random +verilator+rand+reset+2 +verilator+seed+5",
      "+test=sorter_fill +seed=6 +next=cfg_reset_at_pop +next_seed=21",
      "+test=short_frames +seed=7 +next=list_chain +next_seed=13",
      "+test=intake_burst +seed=8 +next=size_changes +next_seed=19",
      "+test=drop_storm +seed=9 +next=counter_updates +next_seed=12",
      "+test=stall_cases +seed=10 +next=size_resets +next_seed=20",
      "+test=registers +seed=11 +next=queue_worst +next_seed=18"
    ],
    "seconds": 40
  },
  "spec": "doc/interface.rst",
  "model": "tb/fhs_ref_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64",
    "fakeram7_128x64",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/schio_fhs_flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_line_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
