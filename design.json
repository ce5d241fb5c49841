{
  "top": "sakata_gfd",
  "files": [
    "rtl/gfd_pkg.sv",
    "rtl/gfd_bilinear.sv",
    "rtl/gfd_config_exchange.sv",
    "rtl/gfd_desc_out.sv",
    "rtl/gfd_divider.sv",
    "rtl/gfd_drain.sv",
    "rtl/gfd_equiv_table.sv",
    "rtl/gfd_front.sv",
    "rtl/gfd_ghost.sv",
    "rtl/gfd_icg.sv",
    "rtl/gfd_labeler.sv",
    "rtl/gfd_log2.sv",
    "rtl/gfd_mask.sv",
    "rtl/gfd_mask_port.sv",
    "rtl/gfd_merge.sv",
    "rtl/gfd_pixel_in.sv",
    "rtl/gfd_radius_divider.sv",
    "rtl/gfd_ray_fit.sv",
    "rtl/gfd_ray_table.sv",
    "rtl/gfd_record.sv",
    "rtl/gfd_reset_sync.sv",
    "rtl/gfd_ring.sv",
    "rtl/gfd_run_scan.sv",
    "rtl/gfd_sample_position.sv",
    "rtl/gfd_sampler.sv",
    "rtl/gfd_seq.sv",
    "rtl/gfd_sram_1p256x16.sv",
    "rtl/gfd_sram_1p256x48.sv",
    "rtl/gfd_sram_2p256x32.sv",
    "rtl/gfd_status_exchange.sv",
    "rtl/gfd_sync.sv",
    "rtl/gfd_tile_map.sv",
    "rtl/sakata_gfd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.142,
      "target_ns": 7.142
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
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
    "top": "sakata_gfd_tb",
    "files": [
      "tb/gfd_tb_ring.sv",
      "tb/gfd_tb_pixels.sv",
      "tb/sakata_gfd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=merges",
      "+test=sources",
      "+test=overflow",
      "+test=backpressure",
      "+test=malformed",
      "+test=short_frames",
      "+test=ring",
      "+test=reset_core,reset_distance",
      "+test=reset_ring,reset_release",
      "+test=reset_both,reset_config",
      "+test=parity"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/gfd_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/sakata_gfd_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
