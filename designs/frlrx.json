{
  "top": "frlrx",
  "files": [
    "rtl/lib/clock_gate.sv",
    "rtl/lib/clock_mux.sv",
    "rtl/lib/reset_sync.sv",
    "rtl/lib/sync_bit.sv",
    "rtl/lib/sync_pulse.sv",
    "rtl/lib/sram_1r1w_64x64.sv",
    "rtl/lib/sram_1r1w_128x64.sv",
    "rtl/lib/sram_sp_256x128.sv",
    "rtl/lane/gf_inv.sv",
    "rtl/lane/gf_mul.sv",
    "rtl/lane/gf_mul_const.sv",
    "rtl/lane/gf_square.sv",
    "rtl/lane/lane_align.sv",
    "rtl/lane/lane_capture.sv",
    "rtl/lane/lane_correct.sv",
    "rtl/lane/lane_count_cross.sv",
    "rtl/lane/lane_counter.sv",
    "rtl/lane/lane_decode.sv",
    "rtl/lane/lane_descramble.sv",
    "rtl/lane/lane_eb_read.sv",
    "rtl/lane/lane_eb_write.sv",
    "rtl/lane/lane_fec.sv",
    "rtl/lane/lane_regs.sv",
    "rtl/lane/lane_reset.sv",
    "rtl/lane/lane_training.sv",
    "rtl/lane/rs_bm.sv",
    "rtl/lane/rs_chien_forney.sv",
    "rtl/lane/rs_syndrome.sv",
    "rtl/lane/frl_lane.sv",
    "rtl/top/axi_lite_slave.sv",
    "rtl/top/event_counter.sv",
    "rtl/top/frl_port.sv",
    "rtl/top/fsyn_steer.sv",
    "rtl/top/lane_reg_bridge.sv",
    "rtl/top/pixel_fifo.sv",
    "rtl/top/port_deskew.sv",
    "rtl/top/port_merge.sv",
    "rtl/top/port_regs.sv",
    "rtl/top/rate_buffer.sv",
    "rtl/top/reg_file.sv",
    "rtl/top/superblock_parser.sv",
    "rtl/top/timing_gen.sv",
    "rtl/top/video_unpack.sv",
    "rtl/top/frlrx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk0",
      "period_ns": 3.0,
      "target_ns": 3.0
    },
    {
      "port": "rx_clk1",
      "period_ns": 3.0,
      "target_ns": 3.0
    },
    {
      "port": "rx_clk2",
      "period_ns": 3.0,
      "target_ns": 3.0
    },
    {
      "port": "rx_clk3",
      "period_ns": 3.0,
      "target_ns": 3.0
    },
    {
      "port": "rx_clk4",
      "period_ns": 3.0,
      "target_ns": 3.0
    },
    {
      "port": "rx_clk5",
      "period_ns": 3.0,
      "target_ns": 3.0
    },
    {
      "port": "rx_clk6",
      "period_ns": 3.0,
      "target_ns": 3.0
    },
    {
      "port": "rx_clk7",
      "period_ns": 3.0,
      "target_ns": 3.0
    },
    {
      "port": "pix_clk0",
      "period_ns": 3.367,
      "target_ns": 3.367
    },
    {
      "port": "pix_clk1",
      "period_ns": 3.367,
      "target_ns": 3.367
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rx_rst_n0",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n1",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n2",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n3",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n4",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n5",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n6",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n7",
      "active": "low",
      "sync": false
    },
    {
      "port": "pix_rst_n0",
      "active": "low",
      "sync": false
    },
    {
      "port": "pix_rst_n1",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "frlrx_tb",
    "files": [
      "tb/latency_lane.sv",
      "tb/frlrx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=errors",
      "+test=reset_core",
      "+test=reset_rx_pix +frame_start_wait",
      "+test=registers",
      "+test=offsets_low",
      "+test=offsets_high",
      "+test=skew",
      "+test=faults",
      "+test=latency",
      "+test=video_registers",
      "+test=link_damage"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/link.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_128x64",
    "fakeram_256x128",
    "frl_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/frlrx/config.mk",
    "sdc": [
      "constraints/frlrx.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_port_mpixel_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}