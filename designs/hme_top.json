{
  "top": "hme_top",
  "files": [
    "rtl/hme_pkg.sv",
    "rtl/hme_axil.sv",
    "rtl/hme_bank_scheduler.sv",
    "rtl/hme_bank_unit.sv",
    "rtl/hme_bist_compare.sv",
    "rtl/hme_block16_hash.sv",
    "rtl/hme_block8_hash.sv",
    "rtl/hme_chain_store.sv",
    "rtl/hme_clock_gate.sv",
    "rtl/hme_clock_root.sv",
    "rtl/hme_control.sv",
    "rtl/hme_crc32c_pair.sv",
    "rtl/hme_crc32c_shift.sv",
    "rtl/hme_distributor.sv",
    "rtl/hme_flat_detect.sv",
    "rtl/hme_hash_pipeline.sv",
    "rtl/hme_insert_context.sv",
    "rtl/hme_insert_control.sv",
    "rtl/hme_insert_queue.sv",
    "rtl/hme_line_buffer.sv",
    "rtl/hme_line_buffer_bist.sv",
    "rtl/hme_link_lookup.sv",
    "rtl/hme_mbist.sv",
    "rtl/hme_oldest_way.sv",
    "rtl/hme_pixel_row.sv",
    "rtl/hme_query_router.sv",
    "rtl/hme_ram_256x128.sv",
    "rtl/hme_ram_256x64.sv",
    "rtl/hme_regfile_128x64.sv",
    "rtl/hme_registers.sv",
    "rtl/hme_reset_sync.sv",
    "rtl/hme_response_merge.sv",
    "rtl/hme_retire_count.sv",
    "rtl/hme_round_robin.sv",
    "rtl/hme_row_hash.sv",
    "rtl/hme_run_control.sv",
    "rtl/hme_scrub_control.sv",
    "rtl/hme_slice.sv",
    "rtl/hme_slice_bist.sv",
    "rtl/hme_slice_boundary.sv",
    "rtl/hme_slice_response.sv",
    "rtl/hme_slot_control.sv",
    "rtl/hme_stream_input.sv",
    "rtl/hme_sweep.sv",
    "rtl/hme_top.sv",
    "rtl/hme_way_compare.sv",
    "rtl/hme_word_merge.sv"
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
  "more_resets": [
    {
      "port": "s_axil_aresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "hme_tb",
    "files": [
      "tb/hme_fault_plusarg.sv",
      "tb/hme_macro_watch.sv",
      "tb/hme_tb_pkg.sv",
      "tb/hme_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=references",
      "+test=content",
      "+test=edges",
      "+test=backpressure",
      "+test=enable",
      "+test=core_reset",
      "+test=axil_reset",
      "+test=mbist",
      "+test=mbist +bist_fault=all",
      "+test=mbist +bist_fault=u_slice2 +bist_zero=u_chain:u_pair_buffer +bist_bridge=u_slice3:u_row_buffer +expect_fail=ffffffc0300"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/hme_model.py",
  "macros": [
    "hme_slice",
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/hme_top.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
