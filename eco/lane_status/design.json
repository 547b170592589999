{
  "top": "warrigal_enc",
  "files": [
    "build/lane_status/src/rtl/clock_gate.sv",
    "build/lane_status/src/rtl/clock_divider.sv",
    "build/lane_status/src/rtl/reset_sync.sv",
    "build/lane_status/src/rtl/sram_256x32.sv",
    "build/lane_status/src/rtl/sram_256x64.sv",
    "build/lane_status/src/rtl/col_merge.sv",
    "build/lane_status/src/rtl/event_buffer.sv",
    "build/lane_status/src/rtl/hit_encoder.sv",
    "build/lane_status/src/rtl/lane_packer.sv",
    "build/lane_status/src/rtl/encoder_lane.sv",
    "build/lane_status/src/rtl/readout_ctrl.sv",
    "build/lane_status/src/rtl/frame_merger.sv",
    "build/lane_status/src/rtl/frame_fifo.sv",
    "build/lane_status/src/rtl/axi_regs.sv",
    "build/lane_status/src/rtl/warrigal_enc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "s_axi_aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "warrigal_enc_tb",
    "files": [
      "build/lane_status/src/model/warrigal_model.sv",
      "build/lane_status/src/tb/tb_drivers.sv",
      "build/lane_status/src/tb/tb_checks.sv",
      "build/lane_status/src/tb/tb_env.sv",
      "build/lane_status/src/tb/tb_tests.sv",
      "build/lane_status/src/tb/tb_control.sv",
      "build/lane_status/src/tb/tb_workload.sv",
      "build/lane_status/src/tb/tb_lanes_off.sv",
      "build/lane_status/src/tb/tb_lane_status.sv",
      "build/lane_status/src/tb/warrigal_enc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=empty",
      "+test=resets +then=reset_values,reset_traffic,first_access,active_reset,full_table,revision",
      "+test=truncate",
      "+test=enables +then=lanes_off,enable_write,reset_gating,lane_active,status_bits,held_read",
      "+test=requests",
      "+test=restart",
      "+test=codes",
      "+test=merge",
      "+test=axi",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/lane_status/src/model/warrigal_model.sv",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}