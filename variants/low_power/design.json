{
  "top": "warrigal_enc",
  "files": [
    "build/low_power/src/rtl/clock_gate.sv",
    "build/low_power/src/rtl/clock_divider.sv",
    "build/low_power/src/rtl/reset_sync.sv",
    "build/low_power/src/rtl/sram_256x32.sv",
    "build/low_power/src/rtl/sram_256x64.sv",
    "build/low_power/src/rtl/col_merge.sv",
    "build/low_power/src/rtl/event_buffer.sv",
    "build/low_power/src/rtl/hit_encoder.sv",
    "build/low_power/src/rtl/lane_packer.sv",
    "build/low_power/src/rtl/encoder_lane.sv",
    "build/low_power/src/rtl/readout_ctrl.sv",
    "build/low_power/src/rtl/frame_merger.sv",
    "build/low_power/src/rtl/frame_fifo.sv",
    "build/low_power/src/rtl/axi_regs.sv",
    "build/low_power/src/rtl/warrigal_enc.sv"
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
      "model/warrigal_model.sv",
      "tb/tb_drivers.sv",
      "tb/tb_checks.sv",
      "tb/tb_env.sv",
      "tb/tb_tests.sv",
      "tb/tb_control.sv",
      "tb/tb_workload.sv",
      "tb/warrigal_enc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=empty",
      "+test=resets",
      "+test=truncate",
      "+test=enables",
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
  "model": "model/warrigal_model.sv",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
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
