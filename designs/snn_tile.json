{
  "top": "snn_tile",
  "files": [
    "rtl/snn_pkg.sv",
    "rtl/snn_sync.sv",
    "rtl/snn_reset_sync.sv",
    "rtl/snn_event_queue.sv",
    "rtl/snn_row_fetch.sv",
    "rtl/snn_syn_decode.sv",
    "rtl/snn_acc_lane.sv",
    "rtl/snn_step_ctrl.sv",
    "rtl/snn_neuron_update.sv",
    "rtl/snn_spike_out.sv",
    "rtl/snn_ring_node.sv",
    "rtl/snn_tile_access.sv",
    "rtl/snn_tile.sv",
    "rtl/ihp/snn_clock_gate.sv",
    "rtl/ihp/snn_ns_mem.sv",
    "rtl/ihp/snn_pt_mem.sv",
    "rtl/ihp/snn_rb_mem.sv",
    "rtl/ihp/snn_syn_mem.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 7.5, "target_ns": 7.5},
    {"port": "ring_clk", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "ring_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "snn_tb",
    "files": [
      "rtl/snn_event_skid.sv",
      "rtl/snn_broadcast.sv",
      "rtl/snn_merge_fifo.sv",
      "rtl/snn_spike_merge.sv",
      "rtl/snn_link_stage.sv",
      "rtl/snn_cluster_access.sv",
      "rtl/snn_cluster.sv",
      "model/snn_model_pkg.sv",
      "tb/snn_tb_if.sv",
      "tb/snn_tb_pkg.sv",
      "tb/snn_tb_runs_pkg.sv",
      "tb/snn_tb_protocol_pkg.sv",
      "tb/snn_tb_read_clear_pkg.sv",
      "tb/snn_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_tile0",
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
  "model": "model/snn_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {"config": null, "sdc": ["constraints/snn_tile.func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
