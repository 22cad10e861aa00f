module frlrx (
  // west
  input  logic         rx_clk0,
  input  logic         rx_clk1,
  input  logic         rx_clk2,
  input  logic         rx_clk3,
  input  logic         rx_clk4,
  input  logic         rx_clk5,
  input  logic         rx_clk6,
  input  logic         rx_clk7,
  input  logic         rx_rst_n0,
  input  logic         rx_rst_n1,
  input  logic         rx_rst_n2,
  input  logic         rx_rst_n3,
  input  logic         rx_rst_n4,
  input  logic         rx_rst_n5,
  input  logic         rx_rst_n6,
  input  logic         rx_rst_n7,
  input  logic [35:0]  rx_data0,
  input  logic [35:0]  rx_data1,
  input  logic [35:0]  rx_data2,
  input  logic [35:0]  rx_data3,
  input  logic [35:0]  rx_data4,
  input  logic [35:0]  rx_data5,
  input  logic [35:0]  rx_data6,
  input  logic [35:0]  rx_data7,
  // east
  input  logic         pix_clk0,
  input  logic         pix_clk1,
  input  logic         pix_rst_n0,
  input  logic         pix_rst_n1,
  output logic [119:0] vid0_data,
  output logic         vid0_de,
  output logic         vid0_hsync,
  output logic         vid0_vsync,
  output logic [119:0] vid1_data,
  output logic         vid1_de,
  output logic         vid1_hsync,
  output logic         vid1_vsync,
  // north
  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  input  logic [11:0]  s_axi_araddr,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic         cfg_phase,
  output logic         cfg_clk_out,
  // south
  input  logic         core_clk,
  input  logic         core_rst_n,
  output logic [31:0]  fsyn0_word,
  output logic         fsyn0_load,
  output logic [31:0]  fsyn1_word,
  output logic         fsyn1_load,
  output logic [1:0]   status_link_up,
  output logic [7:0]   status_lane_up,
  input  logic         scan_clk,
  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  logic                 core_clk_root;
  logic                 cfg_clk_div;
  logic                 cfg_clk_root;
  logic [1:0]           pix_clk_root;

  logic                 core_rst_sync;
  logic                 core_reset_q;
  logic [1:0]           port_rst_q;
  logic                 bridge_rst_q;
  logic [7:0]           lane_rst_q;
  logic                 cfg_align_q;
  logic                 cfg_div_q;
  logic [2:0]           cfg_hold_q;
  logic                 cfg_reset_core_q;
  logic                 cfg_reset_q;
  logic [1:0]           pix_rst_local;
  logic [1:0]           pix_core_rst;
  logic [1:0]           pix_reset;
  logic [1:0]           pix_rst_core;

  logic [7:0][31:0]     lane_data_pin;
  logic [7:0]           lane_valid_pin;
  logic [7:0][1:0]      lane_ctrl_pin;
  logic [7:0]           lane_marker_pin;
  logic [7:0]           lane_uncorrectable_pin;
  logic [7:0]           lane_credit_pin;
  logic [7:0][3:0]      lane_status_pin;
  logic [7:0]           lane_reg_ack_pin;
  logic [7:0][31:0]     lane_reg_rdata_pin;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0][3:0]      lane_scan_out;
  /* verilator lint_on UNUSEDSIGNAL */

  logic [7:0][31:0]     lane_data_q;
  logic [7:0]           lane_valid_q;
  logic [7:0][1:0]      lane_ctrl_q;
  logic [7:0]           lane_marker_q;
  logic [7:0]           lane_uncorrectable_q;
  logic [7:0]           lane_credit_q;
  logic [7:0][3:0]      lane_status_q;
  logic [7:0]           lane_reg_ack_q;
  logic [7:0][31:0]     lane_reg_rdata_q;

  logic [7:0]           lane_read_q;
  logic [7:0]           lane_restart_q;
  logic [7:0]           lane_ssb_q;
  logic [7:0]           lane_reg_req_q;
  logic [7:0]           lane_reg_write_q;
  logic [7:0][7:0]      lane_reg_addr_q;
  logic [7:0][31:0]     lane_reg_wdata_q;

  logic                 axi_req;
  logic                 axi_write;
  logic [11:0]          axi_addr;
  logic [31:0]          axi_wdata;
  logic [3:0]           axi_wstrb;
  logic                 axi_done;
  logic [31:0]          axi_rdata;
  logic                 bridge_req;
  logic                 bridge_ack;
  logic [31:0]          bridge_rdata;
  logic [9:0]           bus_req;
  logic                 bus_write;
  logic [7:0]           bus_addr;
  logic [31:0]          bus_wdata;
  logic [9:0]           bus_ack;
  logic [9:0][31:0]     bus_rdata;

  logic [1:0]           port_enable;
  logic [1:0][15:0]     h_active;
  logic [1:0][15:0]     h_total;
  logic [1:0][15:0]     h_sync_start;
  logic [1:0][15:0]     h_sync_width;
  logic [1:0][15:0]     v_active;
  logic [1:0][15:0]     v_total;
  logic [1:0][15:0]     v_sync_start;
  logic [1:0][15:0]     v_sync_width;
  logic [1:0][1:0]      sync_polarity;
  logic [1:0][31:0]     fsyn_nominal;
  logic [1:0][20:0]     fsyn_gain;
  logic [1:0][15:0]     fsyn_target;
  logic [1:0][15:0]     rb_start;

  logic [1:0]           port_read;
  logic [1:0]           port_restart;
  logic [1:0]           port_ssb;
  logic [1:0]           port_reg_ack;
  logic [1:0][31:0]     port_reg_rdata;

  // clock roots
  clock_mux u_core_clk_mux (
    .clk_func  (core_clk),
    .clk_scan  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (core_clk_root)
  );

  // cfg_clk is core_clk divided by two. The divider restarts low when core reset ends, so the cfg
  // edges keep a fixed phase to the release.
  always_ff @(posedge core_clk_root) begin
    if (cfg_align_q) begin
      cfg_div_q <= 1'b0;
    end else begin
      cfg_div_q <= !cfg_div_q;
    end
  end

  // the generated clock is defined on this buffer's output
  BUFx4_ASAP7_75t_R u_cfg_clk_buf (
    .A (cfg_div_q),
    .Y (cfg_clk_div)
  );

  clock_mux u_cfg_clk_mux (
    .clk_func  (cfg_clk_div),
    .clk_scan  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (cfg_clk_root)
  );

  assign cfg_clk_out = cfg_clk_root;

  clock_mux u_pix_clk_mux0 (
    .clk_func  (pix_clk0),
    .clk_scan  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (pix_clk_root[0])
  );

  clock_mux u_pix_clk_mux1 (
    .clk_func  (pix_clk1),
    .clk_scan  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (pix_clk_root[1])
  );

  // core reset, one registered copy for each partition and for each local group
  reset_sync u_core_rst_sync (
    .clk      (core_clk_root),
    .rst_n_in (core_rst_n),
    .rst_out  (core_rst_sync)
  );

  always_ff @(posedge core_clk_root) begin
    core_reset_q <= core_rst_sync;
    port_rst_q <= {2{core_reset_q}};
    bridge_rst_q <= core_reset_q;
    lane_rst_q <= {8{core_reset_q}};
  end

  // cfg reset, held for a few cfg cycles after the divider has been aligned
  always_ff @(posedge core_clk_root) begin
    cfg_align_q <= core_reset_q && !core_rst_sync;
    if (core_reset_q) begin
      cfg_hold_q <= 3'd7;
    end else if (cfg_hold_q != 3'd0) begin
      cfg_hold_q <= cfg_hold_q - 3'd1;
    end
    cfg_reset_core_q <= core_reset_q || cfg_hold_q != 3'd0;
  end

  always_ff @(posedge cfg_clk_root) begin
    cfg_reset_q <= cfg_reset_core_q;
  end

  always_ff @(posedge cfg_clk_root) begin
    if (cfg_reset_q) begin
      cfg_phase <= 1'b0;
    end else begin
      cfg_phase <= !cfg_phase;
    end
  end

  // pixel resets, each also reaching the core side of its pixel fifo
  reset_sync u_pix_rst_sync0 (
    .clk      (pix_clk_root[0]),
    .rst_n_in (pix_rst_n0),
    .rst_out  (pix_rst_local[0])
  );

  reset_sync u_pix_core_rst_sync0 (
    .clk      (pix_clk_root[0]),
    .rst_n_in (core_rst_n),
    .rst_out  (pix_core_rst[0])
  );

  reset_sync u_pix_rst_core_sync0 (
    .clk      (core_clk_root),
    .rst_n_in (pix_rst_n0),
    .rst_out  (pix_rst_core[0])
  );

  reset_sync u_pix_rst_sync1 (
    .clk      (pix_clk_root[1]),
    .rst_n_in (pix_rst_n1),
    .rst_out  (pix_rst_local[1])
  );

  reset_sync u_pix_core_rst_sync1 (
    .clk      (pix_clk_root[1]),
    .rst_n_in (core_rst_n),
    .rst_out  (pix_core_rst[1])
  );

  reset_sync u_pix_rst_core_sync1 (
    .clk      (core_clk_root),
    .rst_n_in (pix_rst_n1),
    .rst_out  (pix_rst_core[1])
  );

  // a core reset must reach the pixel side before the reset write pointer does
  assign pix_reset = pix_rst_local | pix_core_rst;

  // partition boundary registers
  always_ff @(posedge core_clk_root) begin
    for (int n = 0; n < 8; n++) begin
      if (lane_rst_q[n]) begin
        lane_valid_q[n] <= 1'b0;
        lane_marker_q[n] <= 1'b0;
        lane_credit_q[n] <= 1'b0;
        lane_status_q[n] <= 4'b1000;
        lane_reg_ack_q[n] <= 1'b0;
        lane_read_q[n] <= 1'b0;
        lane_restart_q[n] <= 1'b0;
        lane_ssb_q[n] <= 1'b0;
        lane_reg_req_q[n] <= 1'b0;
      end else begin
        lane_valid_q[n] <= lane_valid_pin[n];
        lane_marker_q[n] <= lane_marker_pin[n];
        lane_credit_q[n] <= lane_credit_pin[n];
        lane_status_q[n] <= lane_status_pin[n];
        lane_reg_ack_q[n] <= lane_reg_ack_pin[n];
        lane_read_q[n] <= port_read[n / 4];
        lane_restart_q[n] <= port_restart[n / 4];
        lane_ssb_q[n] <= port_ssb[n / 4];
        lane_reg_req_q[n] <= bus_req[n];
      end
    end
  end

  always_ff @(posedge core_clk_root) begin
    lane_data_q <= lane_data_pin;
    lane_ctrl_q <= lane_ctrl_pin;
    lane_uncorrectable_q <= lane_uncorrectable_pin;
    lane_reg_rdata_q <= lane_reg_rdata_pin;
    lane_reg_write_q <= {8{bus_write}};
    lane_reg_addr_q <= {8{bus_addr}};
    lane_reg_wdata_q <= {8{bus_wdata}};
  end

  // lane partitions
  frl_lane u_lane0 (
    .rx_clk             (rx_clk0),
    .rx_rst_n           (rx_rst_n0),
    .rx_data            (rx_data0),
    .core_clk           (core_clk_root),
    .core_rst           (lane_rst_q[0]),
    .lane_data          (lane_data_pin[0]),
    .lane_valid         (lane_valid_pin[0]),
    .lane_ctrl          (lane_ctrl_pin[0]),
    .lane_marker        (lane_marker_pin[0]),
    .lane_uncorrectable (lane_uncorrectable_pin[0]),
    .lane_credit        (lane_credit_pin[0]),
    .lane_read          (lane_read_q[0]),
    .lane_restart       (lane_restart_q[0]),
    .lane_ssb           (lane_ssb_q[0]),
    .lane_status        (lane_status_pin[0]),
    .reg_req            (lane_reg_req_q[0]),
    .reg_write          (lane_reg_write_q[0]),
    .reg_addr           (lane_reg_addr_q[0]),
    .reg_wdata          (lane_reg_wdata_q[0]),
    .reg_ack            (lane_reg_ack_pin[0]),
    .reg_rdata          (lane_reg_rdata_pin[0]),
    .scan_clk           (scan_clk),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (4'd0),
    .scan_out           (lane_scan_out[0])
  );

  frl_lane u_lane1 (
    .rx_clk             (rx_clk1),
    .rx_rst_n           (rx_rst_n1),
    .rx_data            (rx_data1),
    .core_clk           (core_clk_root),
    .core_rst           (lane_rst_q[1]),
    .lane_data          (lane_data_pin[1]),
    .lane_valid         (lane_valid_pin[1]),
    .lane_ctrl          (lane_ctrl_pin[1]),
    .lane_marker        (lane_marker_pin[1]),
    .lane_uncorrectable (lane_uncorrectable_pin[1]),
    .lane_credit        (lane_credit_pin[1]),
    .lane_read          (lane_read_q[1]),
    .lane_restart       (lane_restart_q[1]),
    .lane_ssb           (lane_ssb_q[1]),
    .lane_status        (lane_status_pin[1]),
    .reg_req            (lane_reg_req_q[1]),
    .reg_write          (lane_reg_write_q[1]),
    .reg_addr           (lane_reg_addr_q[1]),
    .reg_wdata          (lane_reg_wdata_q[1]),
    .reg_ack            (lane_reg_ack_pin[1]),
    .reg_rdata          (lane_reg_rdata_pin[1]),
    .scan_clk           (scan_clk),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (4'd0),
    .scan_out           (lane_scan_out[1])
  );

  frl_lane u_lane2 (
    .rx_clk             (rx_clk2),
    .rx_rst_n           (rx_rst_n2),
    .rx_data            (rx_data2),
    .core_clk           (core_clk_root),
    .core_rst           (lane_rst_q[2]),
    .lane_data          (lane_data_pin[2]),
    .lane_valid         (lane_valid_pin[2]),
    .lane_ctrl          (lane_ctrl_pin[2]),
    .lane_marker        (lane_marker_pin[2]),
    .lane_uncorrectable (lane_uncorrectable_pin[2]),
    .lane_credit        (lane_credit_pin[2]),
    .lane_read          (lane_read_q[2]),
    .lane_restart       (lane_restart_q[2]),
    .lane_ssb           (lane_ssb_q[2]),
    .lane_status        (lane_status_pin[2]),
    .reg_req            (lane_reg_req_q[2]),
    .reg_write          (lane_reg_write_q[2]),
    .reg_addr           (lane_reg_addr_q[2]),
    .reg_wdata          (lane_reg_wdata_q[2]),
    .reg_ack            (lane_reg_ack_pin[2]),
    .reg_rdata          (lane_reg_rdata_pin[2]),
    .scan_clk           (scan_clk),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (4'd0),
    .scan_out           (lane_scan_out[2])
  );

  frl_lane u_lane3 (
    .rx_clk             (rx_clk3),
    .rx_rst_n           (rx_rst_n3),
    .rx_data            (rx_data3),
    .core_clk           (core_clk_root),
    .core_rst           (lane_rst_q[3]),
    .lane_data          (lane_data_pin[3]),
    .lane_valid         (lane_valid_pin[3]),
    .lane_ctrl          (lane_ctrl_pin[3]),
    .lane_marker        (lane_marker_pin[3]),
    .lane_uncorrectable (lane_uncorrectable_pin[3]),
    .lane_credit        (lane_credit_pin[3]),
    .lane_read          (lane_read_q[3]),
    .lane_restart       (lane_restart_q[3]),
    .lane_ssb           (lane_ssb_q[3]),
    .lane_status        (lane_status_pin[3]),
    .reg_req            (lane_reg_req_q[3]),
    .reg_write          (lane_reg_write_q[3]),
    .reg_addr           (lane_reg_addr_q[3]),
    .reg_wdata          (lane_reg_wdata_q[3]),
    .reg_ack            (lane_reg_ack_pin[3]),
    .reg_rdata          (lane_reg_rdata_pin[3]),
    .scan_clk           (scan_clk),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (4'd0),
    .scan_out           (lane_scan_out[3])
  );

  frl_lane u_lane4 (
    .rx_clk             (rx_clk4),
    .rx_rst_n           (rx_rst_n4),
    .rx_data            (rx_data4),
    .core_clk           (core_clk_root),
    .core_rst           (lane_rst_q[4]),
    .lane_data          (lane_data_pin[4]),
    .lane_valid         (lane_valid_pin[4]),
    .lane_ctrl          (lane_ctrl_pin[4]),
    .lane_marker        (lane_marker_pin[4]),
    .lane_uncorrectable (lane_uncorrectable_pin[4]),
    .lane_credit        (lane_credit_pin[4]),
    .lane_read          (lane_read_q[4]),
    .lane_restart       (lane_restart_q[4]),
    .lane_ssb           (lane_ssb_q[4]),
    .lane_status        (lane_status_pin[4]),
    .reg_req            (lane_reg_req_q[4]),
    .reg_write          (lane_reg_write_q[4]),
    .reg_addr           (lane_reg_addr_q[4]),
    .reg_wdata          (lane_reg_wdata_q[4]),
    .reg_ack            (lane_reg_ack_pin[4]),
    .reg_rdata          (lane_reg_rdata_pin[4]),
    .scan_clk           (scan_clk),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (4'd0),
    .scan_out           (lane_scan_out[4])
  );

  frl_lane u_lane5 (
    .rx_clk             (rx_clk5),
    .rx_rst_n           (rx_rst_n5),
    .rx_data            (rx_data5),
    .core_clk           (core_clk_root),
    .core_rst           (lane_rst_q[5]),
    .lane_data          (lane_data_pin[5]),
    .lane_valid         (lane_valid_pin[5]),
    .lane_ctrl          (lane_ctrl_pin[5]),
    .lane_marker        (lane_marker_pin[5]),
    .lane_uncorrectable (lane_uncorrectable_pin[5]),
    .lane_credit        (lane_credit_pin[5]),
    .lane_read          (lane_read_q[5]),
    .lane_restart       (lane_restart_q[5]),
    .lane_ssb           (lane_ssb_q[5]),
    .lane_status        (lane_status_pin[5]),
    .reg_req            (lane_reg_req_q[5]),
    .reg_write          (lane_reg_write_q[5]),
    .reg_addr           (lane_reg_addr_q[5]),
    .reg_wdata          (lane_reg_wdata_q[5]),
    .reg_ack            (lane_reg_ack_pin[5]),
    .reg_rdata          (lane_reg_rdata_pin[5]),
    .scan_clk           (scan_clk),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (4'd0),
    .scan_out           (lane_scan_out[5])
  );

  frl_lane u_lane6 (
    .rx_clk             (rx_clk6),
    .rx_rst_n           (rx_rst_n6),
    .rx_data            (rx_data6),
    .core_clk           (core_clk_root),
    .core_rst           (lane_rst_q[6]),
    .lane_data          (lane_data_pin[6]),
    .lane_valid         (lane_valid_pin[6]),
    .lane_ctrl          (lane_ctrl_pin[6]),
    .lane_marker        (lane_marker_pin[6]),
    .lane_uncorrectable (lane_uncorrectable_pin[6]),
    .lane_credit        (lane_credit_pin[6]),
    .lane_read          (lane_read_q[6]),
    .lane_restart       (lane_restart_q[6]),
    .lane_ssb           (lane_ssb_q[6]),
    .lane_status        (lane_status_pin[6]),
    .reg_req            (lane_reg_req_q[6]),
    .reg_write          (lane_reg_write_q[6]),
    .reg_addr           (lane_reg_addr_q[6]),
    .reg_wdata          (lane_reg_wdata_q[6]),
    .reg_ack            (lane_reg_ack_pin[6]),
    .reg_rdata          (lane_reg_rdata_pin[6]),
    .scan_clk           (scan_clk),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (4'd0),
    .scan_out           (lane_scan_out[6])
  );

  frl_lane u_lane7 (
    .rx_clk             (rx_clk7),
    .rx_rst_n           (rx_rst_n7),
    .rx_data            (rx_data7),
    .core_clk           (core_clk_root),
    .core_rst           (lane_rst_q[7]),
    .lane_data          (lane_data_pin[7]),
    .lane_valid         (lane_valid_pin[7]),
    .lane_ctrl          (lane_ctrl_pin[7]),
    .lane_marker        (lane_marker_pin[7]),
    .lane_uncorrectable (lane_uncorrectable_pin[7]),
    .lane_credit        (lane_credit_pin[7]),
    .lane_read          (lane_read_q[7]),
    .lane_restart       (lane_restart_q[7]),
    .lane_ssb           (lane_ssb_q[7]),
    .lane_status        (lane_status_pin[7]),
    .reg_req            (lane_reg_req_q[7]),
    .reg_write          (lane_reg_write_q[7]),
    .reg_addr           (lane_reg_addr_q[7]),
    .reg_wdata          (lane_reg_wdata_q[7]),
    .reg_ack            (lane_reg_ack_pin[7]),
    .reg_rdata          (lane_reg_rdata_pin[7]),
    .scan_clk           (scan_clk),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (4'd0),
    .scan_out           (lane_scan_out[7])
  );

  // ports
  frl_port u_port0 (
    .core_clk           (core_clk_root),
    .core_rst           (port_rst_q[0]),
    .cfg_rst            (cfg_reset_core_q),
    .scan_en            (scan_en),
    .pix_clk            (pix_clk_root[0]),
    .pix_rst            (pix_reset[0]),
    .pix_core_rst       (pix_core_rst[0]),
    .pix_rst_core       (pix_rst_core[0]),
    .enable             (port_enable[0]),
    .h_active           (h_active[0]),
    .h_total            (h_total[0]),
    .h_sync_start       (h_sync_start[0]),
    .h_sync_width       (h_sync_width[0]),
    .v_active           (v_active[0]),
    .v_total            (v_total[0]),
    .v_sync_start       (v_sync_start[0]),
    .v_sync_width       (v_sync_width[0]),
    .sync_polarity      (sync_polarity[0]),
    .fsyn_nominal       (fsyn_nominal[0]),
    .fsyn_gain          (fsyn_gain[0]),
    .fsyn_target        (fsyn_target[0]),
    .rb_start           (rb_start[0]),
    .lane_credit        (lane_credit_q[3:0]),
    .lane_valid         (lane_valid_q[3:0]),
    .lane_marker        (lane_marker_q[3:0]),
    .lane_data          (lane_data_q[3:0]),
    .lane_ctrl          (lane_ctrl_q[3:0]),
    .lane_uncorrectable (lane_uncorrectable_q[3:0]),
    .lane_status        (lane_status_q[3:0]),
    .lane_read          (port_read[0]),
    .lane_restart       (port_restart[0]),
    .lane_ssb           (port_ssb[0]),
    .reg_req            (bus_req[8]),
    .reg_write          (bus_write),
    .reg_addr           (bus_addr[7:2]),
    .reg_ack            (port_reg_ack[0]),
    .reg_rdata          (port_reg_rdata[0]),
    .running            (status_link_up[0]),
    .lanes_up           (status_lane_up[3:0]),
    .vid_data           (vid0_data),
    .vid_de             (vid0_de),
    .vid_hsync          (vid0_hsync),
    .vid_vsync          (vid0_vsync),
    .fsyn_word          (fsyn0_word),
    .fsyn_load          (fsyn0_load)
  );

  frl_port u_port1 (
    .core_clk           (core_clk_root),
    .core_rst           (port_rst_q[1]),
    .cfg_rst            (cfg_reset_core_q),
    .scan_en            (scan_en),
    .pix_clk            (pix_clk_root[1]),
    .pix_rst            (pix_reset[1]),
    .pix_core_rst       (pix_core_rst[1]),
    .pix_rst_core       (pix_rst_core[1]),
    .enable             (port_enable[1]),
    .h_active           (h_active[1]),
    .h_total            (h_total[1]),
    .h_sync_start       (h_sync_start[1]),
    .h_sync_width       (h_sync_width[1]),
    .v_active           (v_active[1]),
    .v_total            (v_total[1]),
    .v_sync_start       (v_sync_start[1]),
    .v_sync_width       (v_sync_width[1]),
    .sync_polarity      (sync_polarity[1]),
    .fsyn_nominal       (fsyn_nominal[1]),
    .fsyn_gain          (fsyn_gain[1]),
    .fsyn_target        (fsyn_target[1]),
    .rb_start           (rb_start[1]),
    .lane_credit        (lane_credit_q[7:4]),
    .lane_valid         (lane_valid_q[7:4]),
    .lane_marker        (lane_marker_q[7:4]),
    .lane_data          (lane_data_q[7:4]),
    .lane_ctrl          (lane_ctrl_q[7:4]),
    .lane_uncorrectable (lane_uncorrectable_q[7:4]),
    .lane_status        (lane_status_q[7:4]),
    .lane_read          (port_read[1]),
    .lane_restart       (port_restart[1]),
    .lane_ssb           (port_ssb[1]),
    .reg_req            (bus_req[9]),
    .reg_write          (bus_write),
    .reg_addr           (bus_addr[7:2]),
    .reg_ack            (port_reg_ack[1]),
    .reg_rdata          (port_reg_rdata[1]),
    .running            (status_link_up[1]),
    .lanes_up           (status_lane_up[7:4]),
    .vid_data           (vid1_data),
    .vid_de             (vid1_de),
    .vid_hsync          (vid1_hsync),
    .vid_vsync          (vid1_vsync),
    .fsyn_word          (fsyn1_word),
    .fsyn_load          (fsyn1_load)
  );

  // registers
  axi_lite_slave u_axi (
    .clk           (cfg_clk_root),
    .rst           (cfg_reset_q),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .reg_req       (axi_req),
    .reg_write     (axi_write),
    .reg_addr      (axi_addr),
    .reg_wdata     (axi_wdata),
    .reg_wstrb     (axi_wstrb),
    .reg_done      (axi_done),
    .reg_rdata     (axi_rdata)
  );

  reg_file u_reg_file (
    .clk           (cfg_clk_root),
    .rst           (cfg_reset_q),
    .req           (axi_req),
    .write         (axi_write),
    .addr          (axi_addr[11:2]),
    .wdata         (axi_wdata),
    .wstrb         (axi_wstrb),
    .done          (axi_done),
    .rdata         (axi_rdata),
    .bridge_req    (bridge_req),
    .bridge_ack    (bridge_ack),
    .bridge_rdata  (bridge_rdata),
    .port_enable   (port_enable),
    .h_active      (h_active),
    .h_total       (h_total),
    .h_sync_start  (h_sync_start),
    .h_sync_width  (h_sync_width),
    .v_active      (v_active),
    .v_total       (v_total),
    .v_sync_start  (v_sync_start),
    .v_sync_width  (v_sync_width),
    .sync_polarity (sync_polarity),
    .fsyn_nominal  (fsyn_nominal),
    .fsyn_gain     (fsyn_gain),
    .fsyn_target   (fsyn_target),
    .rb_start      (rb_start)
  );

  // the cfg side holds its request until ack, so the 2:1 crossing needs no synchronizer
  lane_reg_bridge u_bridge (
    .clk       (core_clk_root),
    .rst       (bridge_rst_q),
    .req       (bridge_req),
    .write     (axi_write),
    .addr      (axi_addr),
    .wdata     (axi_wdata),
    .ack       (bridge_ack),
    .rdata     (bridge_rdata),
    .bus_req   (bus_req),
    .bus_write (bus_write),
    .bus_addr  (bus_addr),
    .bus_wdata (bus_wdata),
    .bus_ack   (bus_ack),
    .bus_rdata (bus_rdata)
  );

  assign bus_ack = {port_reg_ack, lane_reg_ack_q};
  assign bus_rdata = {port_reg_rdata, lane_reg_rdata_q};

  // scan chains are stitched after synthesis
  assign scan_out = 8'd0;

endmodule
