{
  "top": "warrigal_enc",
  "files": [
    "build/lanes_off/src/rtl/clock_gate.sv",
    "build/lanes_off/src/rtl/clock_divider.sv",
    "build/lanes_off/src/rtl/reset_sync.sv",
    "build/lanes_off/src/rtl/sram_256x32.sv",
    "build/lanes_off/src/rtl/sram_256x64.sv",
    "build/lanes_off/src/rtl/col_merge.sv",
    "build/lanes_off/src/rtl/event_buffer.sv",
    "build/lanes_off/src/rtl/hit_encoder.sv",
    "build/lanes_off/src/rtl/lane_packer.sv",
    "build/lanes_off/src/rtl/encoder_lane.sv",
    "build/lanes_off/src/rtl/readout_ctrl.sv",
    "build/lanes_off/src/rtl/frame_merger.sv",
    "build/lanes_off/src/rtl/frame_fifo.sv",
    "build/lanes_off/src/rtl/axi_regs.sv",
    "build/lanes_off/src/rtl/warrigal_enc.sv"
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
      "build/lanes_off/src/model/warrigal_model.sv",
      "build/lanes_off/src/tb/tb_drivers.sv",
      "build/lanes_off/src/tb/tb_checks.sv",
      "build/lanes_off/src/tb/tb_env.sv",
      "build/lanes_off/src/tb/tb_tests.sv",
      "build/lanes_off/src/tb/tb_control.sv",
      "build/lanes_off/src/tb/tb_workload.sv",
      "build/lanes_off/src/tb/tb_lanes_off.sv",
      "build/lanes_off/src/tb/warrigal_enc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=empty",
      "+test=resets +then=reset_values,reset_traffic,first_access",
      "+test=truncate",
      "+test=enables +then=lanes_off,enable_write,reset_gating",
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
  "model": "build/lanes_off/src/model/warrigal_model.sv",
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