{
  "top": "warrigal_enc",
  "files": [
    "build/deep/src/rtl/clock_gate.sv",
    "build/deep/src/rtl/clock_divider.sv",
    "build/deep/src/rtl/reset_sync.sv",
    "build/deep/src/rtl/sram_512x32.sv",
    "build/deep/src/rtl/sram_512x64.sv",
    "build/deep/src/rtl/col_merge.sv",
    "build/deep/src/rtl/event_buffer.sv",
    "build/deep/src/rtl/hit_encoder.sv",
    "build/deep/src/rtl/lane_packer.sv",
    "build/deep/src/rtl/encoder_lane.sv",
    "build/deep/src/rtl/readout_ctrl.sv",
    "build/deep/src/rtl/frame_merger.sv",
    "build/deep/src/rtl/frame_fifo.sv",
    "build/deep/src/rtl/axi_regs.sv",
    "build/deep/src/rtl/warrigal_enc.sv"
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
      "build/deep/src/model/warrigal_model.sv",
      "build/deep/src/tb/tb_drivers.sv",
      "build/deep/src/tb/tb_checks.sv",
      "build/deep/src/tb/tb_env.sv",
      "build/deep/src/tb/tb_tests.sv",
      "build/deep/src/tb/tb_control.sv",
      "build/deep/src/tb/tb_workload.sv",
      "build/deep/src/tb/tb_lanes_off.sv",
      "build/deep/src/tb/tb_lane_status.sv",
      "build/deep/src/tb/tb_deep.sv",
      "build/deep/src/tb/warrigal_enc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=empty",
      "+test=resets +then=reset_values,reset_traffic,first_access,active_reset,full_table,revision",
      "+test=truncate +max_cycles=75000",
      "+test=enables +then=lanes_off,enable_write,reset_gating,lane_active,status_bits,held_read",
      "+test=requests +then=deep_stall",
      "+test=restart +then=deep_revision,full_event",
      "+test=codes",
      "+test=merge",
      "+test=axi +then=wide_counts,stopped_link",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/deep/src/model/warrigal_model.sv",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func_eco.sdc"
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