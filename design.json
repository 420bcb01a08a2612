{
  "top": "falcon_rpl",
  "files": [
    "rtl/rpl_sync.sv",
    "rtl/rpl_reset_sync.sv",
    "rtl/rpl_clock_gate.sv",
    "rtl/rpl_sram_sp.sv",
    "rtl/rpl_regfile_1r1w.sv",
    "rtl/rpl_ingress.sv",
    "rtl/rpl_cell_alloc.sv",
    "rtl/rpl_cell_buffer.sv",
    "rtl/rpl_copy_queue.sv",
    "rtl/rpl_scheduler.sv",
    "rtl/rpl_read_lanes.sv",
    "rtl/rpl_realigner.sv",
    "rtl/rpl_out_select.sv",
    "rtl/rpl_egress.sv",
    "rtl/rpl_regs.sv",
    "rtl/falcon_rpl.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "apb_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "falcon_rpl_tb",
    "files": [
      "tb/falcon_rpl_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=corners",
      "+test=backpressure",
      "+test=fullbuf",
      "+test=longslice",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=registers",
      "+test=random",
      "+test=test_mode",
      "+test=same_bank",
      "+test=directed +then=config_at_end,late_lists,finish_queue,long_release,empty_lists,packet_count,drop_merge,release_walkers,link_pause,held_beat_config,walker_stall,apb_reset_wait,config_write_wait,tail_release,read_run,bank_read_wait,pending_counts"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rpl_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/falcon_rpl.sdc"
    ]
  },
  "goal": {
    "figure": "placed_cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
