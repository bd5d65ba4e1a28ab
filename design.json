{
  "top": "kerikeri_chip",
  "files": [
    "rtl/cells/clock_gate.sv",
    "rtl/cells/clock_mux.sv",
    "rtl/cells/lockup_latch.sv",
    "rtl/cells/reset_synchronizer.sv",
    "rtl/cells/scan_port.sv",
    "rtl/cells/sram_1p_256x32.sv",
    "rtl/cells/sram_1p_256x64.sv",
    "rtl/cells/sram_2p_256x32.sv",
    "rtl/cells/stagger_delay.sv",
    "rtl/cells/synchronizer.sv",
    "rtl/arith_coder.sv",
    "rtl/band_queue.sv",
    "rtl/byte_buffer.sv",
    "rtl/byte_former.sv",
    "rtl/context_modeler.sv",
    "rtl/coder_lane.sv",
    "rtl/context_store.sv",
    "rtl/dispatch_row.sv",
    "rtl/dispatch_slot_choice.sv",
    "rtl/dispatch.sv",
    "rtl/packer.sv",
    "rtl/sensor_fifo.sv",
    "rtl/sensor_rx.sv",
    "rtl/spi_regs.sv",
    "rtl/stabilizer.sv",
    "rtl/lifting_stage.sv",
    "rtl/wavelet_h.sv",
    "rtl/wavelet_v.sv",
    "rtl/kerikeri_core.sv",
    "rtl/kerikeri_chip.sv"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "sensor_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "spi_sclk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "kerikeri_tb",
    "files": [
      "tb/kerikeri_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=noise",
      "+test=heights",
      "+test=drops",
      "+test=framing",
      "+test=reset_chip",
      "+test=reset_soft",
      "+test=spi",
      "+test=wrap",
      "+test=no_packet",
      "+test=held_frames",
      "+test=cut_first"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/codec.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "setup_slack_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
