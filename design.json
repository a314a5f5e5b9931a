{
  "top": "dpd_chip",
  "files": [
    "rtl/dpd_pkg.sv",
    "rtl/clk_gate.sv",
    "rtl/clk_mux.sv",
    "rtl/sync_2ff.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/sram_1p_256x64.sv",
    "rtl/sram_1p_256x48.sv",
    "rtl/sram_1p_512x16.sv",
    "rtl/clk_rst.sv",
    "rtl/pix_capture.sv",
    "rtl/pix_filter.sv",
    "rtl/pix_strobe.sv",
    "rtl/pix_fe.sv",
    "rtl/blob_run_list.sv",
    "rtl/blob_div.sv",
    "rtl/blob_ext.sv",
    "rtl/gf_feature.sv",
    "rtl/recip_unit.sv",
    "rtl/gf_fpu.sv",
    "rtl/mac_lane.sv",
    "rtl/grid_fit.sv",
    "rtl/sym_read.sv",
    "rtl/table_gen.sv",
    "rtl/seq_axis.sv",
    "rtl/seq_dec.sv",
    "rtl/spi_slave.sv",
    "rtl/host_regs.sv",
    "rtl/mbist_collar.sv",
    "rtl/mbist_ctrl.sv",
    "rtl/dpd_core.sv",
    "rtl/dpd_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.68,
      "target_ns": 8.68
    },
    {
      "port": "spi_sck",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "dpd_tb",
    "files": [
      "tb/spi_host.sv",
      "tb/sensor_model.sv",
      "tb/pin_monitor.sv",
      "tb/dpd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=registers",
      "+test=bist",
      "+test=resets",
      "+test=tables",
      "+test=irq",
      "+test=rotations",
      "+test=extremes",
      "+test=snapshot",
      "+test=pixel"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dpd/chip.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_512x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/setup.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "frames_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Power-Aware Testing for Low-Power VLSI Circuits"
    ]
  }
}
