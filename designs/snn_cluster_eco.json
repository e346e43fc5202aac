{
  "top": "snn_cluster",
  "files": [
    "build/eco/src/rtl/snn_pkg.sv",
    "build/eco/src/rtl/snn_sync.sv",
    "build/eco/src/rtl/snn_reset_sync.sv",
    "build/eco/src/rtl/snn_event_queue.sv",
    "build/eco/src/rtl/snn_row_fetch.sv",
    "build/eco/src/rtl/snn_syn_decode.sv",
    "build/eco/src/rtl/snn_acc_lane.sv",
    "build/eco/src/rtl/snn_step_ctrl.sv",
    "build/eco/src/rtl/snn_neuron_update.sv",
    "build/eco/src/rtl/snn_spike_out.sv",
    "build/eco/src/rtl/snn_ring_node.sv",
    "build/eco/src/rtl/snn_tile_access.sv",
    "build/eco/src/rtl/snn_tile.sv",
    "build/eco/src/rtl/snn_event_skid.sv",
    "build/eco/src/rtl/snn_broadcast.sv",
    "build/eco/src/rtl/snn_merge_fifo.sv",
    "build/eco/src/rtl/snn_spike_merge.sv",
    "build/eco/src/rtl/snn_link_stage.sv",
    "build/eco/src/rtl/snn_cluster_access.sv",
    "build/eco/src/rtl/snn_cluster.sv",
    "build/eco/src/rtl/ihp/snn_clock_gate.sv",
    "build/eco/src/rtl/ihp/snn_ns_mem.sv",
    "build/eco/src/rtl/ihp/snn_pt_mem.sv",
    "build/eco/src/rtl/ihp/snn_rb_mem.sv",
    "build/eco/src/rtl/ihp/snn_syn_mem.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 8.5, "target_ns": 8.5},
    {"port": "ring_clk", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "ring_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "snn_tb",
    "files": [
      "build/eco/src/model/snn_model_pkg.sv",
      "build/eco/src/tb/snn_tb_if.sv",
      "build/eco/src/tb/snn_tb_pkg.sv",
      "build/eco/src/tb/snn_tb_runs_pkg.sv",
      "build/eco/src/tb/snn_tb_protocol_pkg.sv",
      "build/eco/src/tb/snn_tb_read_clear_pkg.sv",
      "build/eco/src/tb/snn_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=workload",
      "+test=forward",
      "+test=saturate",
      "+test=jumps",
      "+test=propagate",
      "+test=first",
      "+test=merge",
      "+test=ring",
      "+test=resets",
      "+test=protocol_merge",
      "+test=protocol_lane",
      "+test=protocol_update"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/model/snn_model_pkg.sv",
  "macros": [
    "snn_tile",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {"config": null, "sdc": ["constraints/snn_cluster.func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
