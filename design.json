{
  "top": "warrigal_enc",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/clock_divider.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_256x64.sv",
    "rtl/col_merge.sv",
    "rtl/event_buffer.sv",
    "rtl/hit_encoder.sv",
    "rtl/lane_packer.sv",
    "rtl/encoder_lane.sv",
    "rtl/readout_ctrl.sv",
    "rtl/frame_merger.sv",
    "rtl/frame_fifo.sv",
    "rtl/axi_regs.sv",
    "rtl/warrigal_enc.sv"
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