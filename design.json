{
  "top": "rwb_top",
  "files": [
    "rtl/rwb_pkg.sv",
    "rtl/common/rwb_bist_march.sv",
    "rtl/common/rwb_clock_gate.sv",
    "rtl/common/rwb_reset_sync.sv",
    "rtl/common/rwb_sram_256x128.sv",
    "rtl/common/rwb_sram_256x32.sv",
    "rtl/common/rwb_sram_64x256.sv",
    "rtl/common/rwb_sync.sv",
    "rtl/slice/rwb_slice.sv",
    "rtl/slice/rwb_slice_bist.sv",
    "rtl/slice/rwb_slice_compress.sv",
    "rtl/slice/rwb_slice_crossbar.sv",
    "rtl/slice/rwb_slice_drain.sv",
    "rtl/slice/rwb_slice_drain_queue.sv",
    "rtl/slice/rwb_slice_rotate.sv",
    "rtl/slice/rwb_slice_stream.sv",
    "rtl/slice/rwb_slice_write_port.sv",
    "rtl/top/rwb_address_unit.sv",
    "rtl/top/rwb_apb_regs.sv",
    "rtl/top/rwb_axi_master.sv",
    "rtl/top/rwb_beat_ring.sv",
    "rtl/top/rwb_bist_crossing.sv",
    "rtl/top/rwb_core_reset.sv",
    "rtl/top/rwb_ctrl.sv",
    "rtl/top/rwb_distributor.sv",
    "rtl/top/rwb_handshake_dst.sv",
    "rtl/top/rwb_handshake_src.sv",
    "rtl/top/rwb_header_unit.sv",
    "rtl/top/rwb_packer.sv",
    "rtl/top/rwb_packer_fifo.sv",
    "rtl/top/rwb_pipe.sv",
    "rtl/top/rwb_pixel_input.sv",
    "rtl/top/rwb_port_reset.sv",
    "rtl/top/rwb_revision.sv",
    "rtl/top/rwb_scoreboard.sv",
    "rtl/top/rwb_start_crossing.sv",
    "rtl/top/rwb_status_crossing.sv",
    "rtl/top/rwb_tap.sv",
    "rtl/top/rwb_tap_fsm.sv",
    "rtl/top/rwb_top.sv",
    "rtl/top/rwb_write_stage.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "apb_pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "tap_tck",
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
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "tap_trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rwb_tb",
    "files": [
      "model/rwb_model_pkg.sv",
      "tb/rwb_tb_pkg.sv",
      "tb/rwb_axi_slave.sv",
      "tb/rwb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=w1080",
      "+test=w720",
      "+test=rotations",
      "+test=geometry",
      "+test=stalls",
      "+test=axi_errors",
      "+test=reset_core,reset_ports,reset_start",
      "+test=reset_apb,apb_offsets,apb_strobes",
      "+test=reset_tap",
      "+test=bist",
      "+test=bist_fault +fault_macro=6,17 +ram_stuck=rwb_tb.dut.u_slice1.u_bank2.u_macro,rwb_tb.dut.u_ring.g_macro[1].u_sram.u_macro"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/rwb_model_pkg.sv",
  "macros": [
    "rwb_slice",
    "fakeram_256x128",
    "fakeram7_64x256",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rwb_top/config.mk",
    "sdc": [
      "flow/sdc/rwb_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixels_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
