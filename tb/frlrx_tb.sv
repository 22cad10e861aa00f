`timescale 1ns / 1ps

module frlrx_tb;

  localparam int LANES = 8;
  localparam int PORTS = 2;
  localparam int SB_WORDS = 1021;
  localparam int LANE_LINES = 8192;
  localparam int ENTRY_SLOTS = 8192;
  localparam int EXPECT_WORDS = 512;
  localparam int POSITIONS = 96;
  localparam int AXI_TIMEOUT = 4000;
  localparam int PRINT_LIMIT = 40;
  localparam int FSYN_PERIOD = 1024;
  localparam int RB_ENTRIES = 512;
  localparam logic [31:0] ID_VALUE = 32'h4652_4C31;
  localparam logic [31:0] NOMINAL_RESET = 32'h4000_0000;
  localparam logic [35:0] SR_MARKER = 36'h1_EE18_7B86;


  localparam logic [7:0] PORT_STATUS = 8'h00;
  localparam logic [7:0] H_ACTIVE = 8'h04;
  localparam logic [7:0] H_TOTAL = 8'h08;
  localparam logic [7:0] H_SYNC = 8'h0C;
  localparam logic [7:0] V_ACTIVE = 8'h10;
  localparam logic [7:0] V_TOTAL = 8'h14;
  localparam logic [7:0] V_SYNC = 8'h18;
  localparam logic [7:0] SYNC_POLARITY = 8'h1C;
  localparam logic [7:0] FSYN_NOMINAL = 8'h20;
  localparam logic [7:0] FSYN_GAIN = 8'h24;
  localparam logic [7:0] FSYN_TARGET = 8'h28;
  localparam logic [7:0] RB_START = 8'h2C;
  localparam logic [7:0] RESTARTS = 8'h30;
  localparam logic [7:0] MARKER_MISSES = 8'h34;
  localparam logic [7:0] UNDERFLOWS = 8'h38;
  localparam logic [7:0] PACKET_ERRORS = 8'h3C;
  localparam logic [7:0] UNCORRECTABLE_WORDS = 8'h40;
  localparam logic [7:0] RB_FILL = 8'h44;
  localparam logic [7:0] FSYN_WORD = 8'h48;

  localparam logic [7:0] LANE_STATUS = 8'h00;
  localparam logic [7:0] LTP_COUNT = 8'h04;
  localparam logic [7:0] LTP_ERRORS = 8'h08;
  localparam logic [7:0] CODE_VIOLATIONS = 8'h0C;
  localparam logic [7:0] CORRECTED_SYMBOLS = 8'h10;
  localparam logic [7:0] UNCORRECTABLE = 8'h14;
  localparam logic [7:0] LOCK_LOSSES = 8'h18;
  localparam logic [7:0] LANE_SCRATCH = 8'h1C;
  localparam logic [7:0] LATENCY_MAX = 8'h20;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONTROL = 12'h004;
  localparam logic [11:0] REG_SCRATCH = 12'h008;

  // expected-status codes
  localparam int LOW = 0;
  localparam int HIGH = 1;
  localparam int ANY = 2;

  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic [LANES-1:0] rx_clk = '0;
  logic [LANES-1:0] rx_rst_n = '0;
  logic [35:0] rx_data [LANES] = '{default: '0};
  logic [PORTS-1:0] pix_clk = '0;
  logic [PORTS-1:0] pix_rst_n = '0;
  logic [119:0] vid_data [PORTS];
  logic [PORTS-1:0] vid_de;
  logic [PORTS-1:0] vid_hsync;
  logic [PORTS-1:0] vid_vsync;
  logic [11:0] s_axi_awaddr = '0;
  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic [11:0] s_axi_araddr = '0;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b0;
  logic cfg_phase;
  logic cfg_clk_out;
  logic [31:0] fsyn_word [PORTS];
  logic [PORTS-1:0] fsyn_load;
  logic [1:0] status_link_up;
  logic [7:0] status_lane_up;
  logic scan_clk = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  frlrx dut (
    .rx_clk0        (rx_clk[0]),
    .rx_clk1        (rx_clk[1]),
    .rx_clk2        (rx_clk[2]),
    .rx_clk3        (rx_clk[3]),
    .rx_clk4        (rx_clk[4]),
    .rx_clk5        (rx_clk[5]),
    .rx_clk6        (rx_clk[6]),
    .rx_clk7        (rx_clk[7]),
    .rx_rst_n0      (rx_rst_n[0]),
    .rx_rst_n1      (rx_rst_n[1]),
    .rx_rst_n2      (rx_rst_n[2]),
    .rx_rst_n3      (rx_rst_n[3]),
    .rx_rst_n4      (rx_rst_n[4]),
    .rx_rst_n5      (rx_rst_n[5]),
    .rx_rst_n6      (rx_rst_n[6]),
    .rx_rst_n7      (rx_rst_n[7]),
    .rx_data0       (rx_data[0]),
    .rx_data1       (rx_data[1]),
    .rx_data2       (rx_data[2]),
    .rx_data3       (rx_data[3]),
    .rx_data4       (rx_data[4]),
    .rx_data5       (rx_data[5]),
    .rx_data6       (rx_data[6]),
    .rx_data7       (rx_data[7]),
    .pix_clk0       (pix_clk[0]),
    .pix_clk1       (pix_clk[1]),
    .pix_rst_n0     (pix_rst_n[0]),
    .pix_rst_n1     (pix_rst_n[1]),
    .vid0_data      (vid_data[0]),
    .vid0_de        (vid_de[0]),
    .vid0_hsync     (vid_hsync[0]),
    .vid0_vsync     (vid_vsync[0]),
    .vid1_data      (vid_data[1]),
    .vid1_de        (vid_de[1]),
    .vid1_hsync     (vid_hsync[1]),
    .vid1_vsync     (vid_vsync[1]),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .cfg_phase      (cfg_phase),
    .cfg_clk_out    (cfg_clk_out),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .fsyn0_word     (fsyn_word[0]),
    .fsyn0_load     (fsyn_load[0]),
    .fsyn1_word     (fsyn_word[1]),
    .fsyn1_load     (fsyn_load[1]),
    .status_link_up (status_link_up),
    .status_lane_up (status_lane_up),
    .scan_clk       (scan_clk),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // lane copies at their own pins, which measure the correction latency in the latency run. Their
  // clocks stop after 300 ns in other runs, once sign-off's clock probes have seen them run.
  logic latency_on = 1'b1;
  logic latency_core_rst = 1'b1;
  logic [PORTS-1:0] link_seen = '0;
  int latency_delay = 0;
  int latency_worst [LANES];
  int latency_blocks [LANES];
  int latency_start_blocks [LANES];
  int latency_start_worst [LANES];
  int latency_flagged_blocks [LANES];
  int latency_flagged_worst [LANES];
  int latency_corrected_blocks [LANES];
  int latency_corrected_worst [LANES];
  int latency_register_checks [LANES];
  int latency_failures [LANES];

  always @(posedge core_clk) begin
    latency_core_rst <= !core_rst_n;
    link_seen <= link_seen | status_link_up;
  end

  for (genvar n = 0; n < LANES; n++) begin : g_latency
    latency_lane #(.LANE(n)) u_latency (
      .core_clk         (core_clk && latency_on),
      .core_rst         (latency_core_rst),
      .rx_clk           (rx_clk[n] && latency_on),
      .rx_rst_n         (rx_rst_n[n]),
      .rx_data          (rx_data[n]),
      .scan_clk         (scan_clk),
      .restart          (link_seen[n / 4] && !status_link_up[n / 4]),
      .probe_delay      (latency_delay),
      .worst            (latency_worst[n]),
      .blocks           (latency_blocks[n]),
      .start_blocks     (latency_start_blocks[n]),
      .start_worst      (latency_start_worst[n]),
      .flagged_blocks   (latency_flagged_blocks[n]),
      .flagged_worst    (latency_flagged_worst[n]),
      .corrected_blocks (latency_corrected_blocks[n]),
      .corrected_worst  (latency_corrected_worst[n]),
      .register_checks  (latency_register_checks[n]),
      .failures         (latency_failures[n])
    );
  end

  // run settings
  string test_name = "workload";
  string case_name = "workload";
  real core_period = 1.0;
  real lane_ppm [LANES];
  real lane_phase [LANES];
  int lane_skew [LANES];
  int lane_offset [LANES];
  real pix_phase [PORTS];
  bit configured = 1'b0;
  bit capture = 1'b0;
  int errors = 0;

  // case data
  logic [287:0] lane_memory [LANE_LINES];
  logic [119:0] pixel_memory0 [ENTRY_SLOTS];
  logic [119:0] pixel_memory1 [ENTRY_SLOTS];
  logic [31:0] expect_memory [EXPECT_WORDS];
  int training_words;
  int idle_words;
  int sb_count;
  logic [31:0] ssb_mask;
  int loop_start;
  int h_active;
  int h_total;
  int h_sync_start;
  int h_sync_width;
  int v_active;
  int v_total;
  int v_sync_start;
  int v_sync_width;
  int rb_start;
  int fsyn_target;
  int entries_per_frame;
  real frame_delay;
  int head_block;

  // register copies
  logic [1:0] polarity [PORTS];
  logic [1:0] wanted_polarity [PORTS];
  int polarity_settle [PORTS];
  logic [31:0] nominal [PORTS];
  logic [31:0] nominal_before [PORTS];
  int nominal_settle [PORTS];
  logic [31:0] gain [PORTS];
  logic [31:0] wanted_gain [PORTS];
  int target [PORTS];

  // timing programmed into each port, and the timing of the frame being shown
  typedef struct {
    int h_active;
    int h_total;
    int h_sync_start;
    int h_sync_width;
    int v_active;
    int v_total;
    int v_sync_start;
    int v_sync_width;
  } timing_t;
  timing_t programmed [PORTS];
  timing_t shown [PORTS];

  logic [11:0] unmapped [9] = '{12'h00C, 12'h0FC, 12'h14C, 12'h24C, 12'h300, 12'h7FC, 12'h824, 12'h8FC, 12'hFFC};
  logic [7:0] lane_unmapped [7] = '{8'h24, 8'h40, 8'h80, 8'h84, 8'h9C, 8'hA0, 8'hFC};

  task automatic fail(input string text);
    errors++;
    if (errors <= PRINT_LIMIT) begin
      $display("%t MISMATCH %s", $realtime, text);
    end
  endtask

  task automatic finish_run();
    for (int n = 0; n < LANES; n++) begin
      errors += latency_failures[n];
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d checks failed", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  function automatic int sb_at(input int position);
    if (position < sb_count) begin
      return position;
    end
    return loop_start + (position - sb_count) % (sb_count - loop_start);
  endfunction

  function automatic bit is_ssb(input int position);
    return ssb_mask[sb_at(position)];
  endfunction

  function automatic logic [11:0] port_reg(input int p, input logic [7:0] offset);
    return 12'h100 + 12'(p) * 12'h100 + {4'h0, offset};
  endfunction

  function automatic logic [11:0] lane_reg(input int n, input logic [7:0] offset);
    return 12'h800 + 12'(n) * 12'h100 + {4'h0, offset};
  endfunction

  function automatic logic [119:0] expected_entry(input int p, input int sb, input int index);
    if (p == 0) begin
      return pixel_memory0[sb * entries_per_frame + index];
    end
    return pixel_memory1[sb * entries_per_frame + index];
  endfunction

  function automatic bit displayable(input int p, input int sb);
    return expect_memory[32 + 32 * sb + 28 + p] != 0;
  endfunction

  function automatic int expected_count(input int field, input int first_position);
    int total = 0;
    for (int q = first_position; q < sb_count; q++) begin
      total += int'(expect_memory[32 + 32 * q + field]);
    end
    return total;
  endfunction

  // clocks

  initial begin
    wait (configured);
    forever begin
      #(core_period / 2.0);
      core_clk = !core_clk;
    end
  end

  initial begin
    wait (configured);
    forever begin
      #5.0;
      scan_clk = !scan_clk;
    end
  end

  // a held PHY clock stops high, runs only the cycles given in rx_steps, and every falling edge it
  // misses costs its lane one word once the hold ends
  bit [LANES-1:0] rx_clock_hold = '0;
  int rx_steps [LANES];
  int rx_missed [LANES];

  for (genvar n = 0; n < LANES; n++) begin : g_rx_clock
    initial begin
      real half_ps;
      longint edge_count;
      longint now_ps;
      longint next_ps;
      bit level;
      wait (configured);
      half_ps = 1500.0 / (1.0 + lane_ppm[n] * 1.0e-6);
      #(lane_phase[n]);
      edge_count = 0;
      level = 1'b0;
      forever begin
        now_ps = longint'(edge_count * half_ps);
        next_ps = longint'((edge_count + 1) * half_ps);
        #((next_ps - now_ps) * 0.001);
        level = !level;
        if (level) begin
          rx_clk[n] = 1'b1;
        end else if (!rx_clock_hold[n]) begin
          rx_clk[n] = 1'b0;
        end else if (rx_steps[n] > 0) begin
          rx_steps[n]--;
          rx_clk[n] = 1'b0;
        end else begin
          rx_missed[n]++;
        end
        edge_count++;
      end
    end
  end

  // holds a lane's clock once it has sent words 0 to freeze_at - 1 of its first super-block
  int freeze_at [LANES];

  for (genvar n = 0; n < LANES; n++) begin : g_freeze
    always @(posedge rx_clk[n]) begin
      if (freeze_at[n] >= 0 && src_position[n] - lane_skew[n] - training_words >= freeze_at[n]) begin
        rx_clock_hold[n] = 1'b1;
        freeze_at[n] = -1;
      end
    end
  end

  realtime scan_rise_time = 0;

  always @(posedge scan_clk) begin
    scan_rise_time = $realtime;
  end

  // 3.367 ns exactly, from integer-picosecond halves
  for (genvar p = 0; p < PORTS; p++) begin : g_pix_clock
    initial begin
      wait (configured);
      #(pix_phase[p]);
      forever begin
        #1.683;
        pix_clk[p] = 1'b1;
        #1.684;
        pix_clk[p] = 1'b0;
      end
    end
  end

  // lane sources

  int src_position [LANES];
  logic [127:0] bit_buffer [LANES];
  int bit_count [LANES];
  int junk_pending [LANES];
  bit drop_pending [LANES];
  realtime garbage_until [LANES];
  int insert_position [LANES];
  int flip_position [LANES];
  logic [35:0] flip_mask [LANES];
  int slip_position [LANES];
  realtime marker_time [LANES][POSITIONS];
  int fed_position [LANES];
  int damage_lane = -1;
  int damage_first;
  int damage_last;
  int extra_symbols [LANES];
  int extra_violations [LANES];

  function automatic logic [35:0] source_word(input int lane, input int position);
    int index;
    int q;
    if (position < lane_skew[lane]) begin
      return lane_memory[position % idle_words][36 * lane +: 36];
    end
    position -= lane_skew[lane];
    if (position < training_words) begin
      index = position;
    end else begin
      q = (position - training_words) / SB_WORDS;
      index = training_words + sb_at(q) * SB_WORDS + (position - training_words) % SB_WORDS;
    end
    return lane_memory[index][36 * lane +: 36];
  endfunction

  // damage that the lane must correct and count exactly: two symbol errors in every code word of a
  // block (words 17 and 200) and ten bad headers (words 5, 37, ... 229)
  function automatic logic [35:0] damage(input int lane, input int position, input logic [35:0] word);
    int q = position / SB_WORDS;
    int slot = position % SB_WORDS;
    int m = (slot - 1) % 255;
    logic [35:0] damaged = word;
    if (lane != damage_lane || q < damage_first || q > damage_last || slot == 0) begin
      return word;
    end
    if (m == 17) begin
      damaged ^= 36'h0_1010_0404;
      extra_symbols[lane] += 4;
    end else if (m == 200) begin
      damaged ^= 36'h8_0802_0200;
      extra_symbols[lane] += 4;
    end else if (m % 32 == 5) begin
      // a control header on a character whose low byte is 8'hFF would make it an LTP character
      case ((m / 32) % 4)
        0: damaged[1:0] = 2'b00;
        1: damaged[19:18] = 2'b11;
        2: damaged[1:0] = word[9:2] == 8'hFF ? 2'b11 : 2'b10;
        default: begin
          damaged[1:0] = word[9:2] == 8'hFF ? 2'b00 : 2'b10;
          damaged[19:18] = word[27:20] == 8'hFF ? 2'b11 : 2'b10;
        end
      endcase
      extra_violations[lane] += (m / 32) % 4 == 3 ? 2 : 1;
    end
    return damaged;
  endfunction

  task automatic feed(input int lane);
    logic [35:0] word;
    int position;
    int q;
    if (rx_missed[lane] > 0 && !rx_clock_hold[lane]) begin
      src_position[lane] += rx_missed[lane];
      rx_missed[lane] = 0;
      // a super-block whose marker was skipped counts as sent
      position = src_position[lane] - lane_skew[lane] - training_words - 1;
      if (position >= 0) begin
        fed_position[lane] = position / SB_WORDS;
      end
    end
    while (bit_count[lane] < 36) begin
      if (junk_pending[lane] > 0) begin
        bit_buffer[lane][bit_count[lane]] = 1'($urandom);
        bit_count[lane]++;
        junk_pending[lane]--;
      end else begin
        if (drop_pending[lane]) begin
          src_position[lane]++;
          drop_pending[lane] = 1'b0;
        end
        if (src_position[lane] == insert_position[lane]) begin
          insert_position[lane] = -1;
          bit_buffer[lane] |= 128'(SR_MARKER) << bit_count[lane];
          bit_count[lane] += 36;
          continue;
        end
        word = source_word(lane, src_position[lane]);
        position = src_position[lane] - lane_skew[lane] - training_words;
        if (position >= 0 && position % SB_WORDS == 0) begin
          q = position / SB_WORDS;
          if (q < POSITIONS) begin
            marker_time[lane][q] = $realtime;
          end
          fed_position[lane] = q;
          if (q == flip_position[lane]) begin
            word ^= flip_mask[lane];
          end
        end
        if (position >= 0) begin
          word = damage(lane, position, word);
        end
        if ($realtime < garbage_until[lane]) begin
          word = {4'($urandom), 32'($urandom)};
        end
        // character A goes out twice, so every later word arrives half a word late
        if (src_position[lane] == slip_position[lane]) begin
          slip_position[lane] = -1;
          bit_buffer[lane] |= 128'(word[17:0]) << bit_count[lane];
          bit_count[lane] += 18;
        end
        bit_buffer[lane] |= 128'(word) << bit_count[lane];
        bit_count[lane] += 36;
        src_position[lane]++;
      end
    end
    rx_data[lane] <= bit_buffer[lane][35:0];
    bit_buffer[lane] = bit_buffer[lane] >> 36;
    bit_count[lane] -= 36;
  endtask

  for (genvar n = 0; n < LANES; n++) begin : g_feed
    always @(negedge rx_clk[n]) begin
      feed(n);
    end
  end

  function automatic realtime port_marker_time(input int p, input int q);
    realtime latest = 0;
    if (q < 0 || q >= POSITIONS) begin
      return 0;
    end
    for (int n = 4 * p; n < 4 * p + 4; n++) begin
      if (marker_time[n][q] == 0) begin
        return 0;
      end
      if (marker_time[n][q] > latest) begin
        latest = marker_time[n][q];
      end
    end
    return latest;
  endfunction

  function automatic int port_fed_position(input int p);
    int lowest = fed_position[4 * p];
    for (int n = 4 * p + 1; n < 4 * p + 4; n++) begin
      if (fed_position[n] < lowest) begin
        lowest = fed_position[n];
      end
    end
    return lowest;
  endfunction

  // waits until every lane of the port has sent the given word of position q
  task automatic wait_word(input int p, input int q, input int word_index);
    int target_position = training_words + q * SB_WORDS + word_index;
    for (int n = 4 * p; n < 4 * p + 4; n++) begin
      while (src_position[n] - lane_skew[n] < target_position) begin
        @(negedge rx_clk[n]);
      end
    end
  endtask

  // AXI4-Lite master: inputs change at the falling edge of cfg_clk_out and outputs are sampled there

  bit axi_busy = 1'b0;
  int axi_transactions = 0;

  task automatic axi_lock();
    while (axi_busy) begin
      @(negedge cfg_clk_out);
    end
    axi_busy = 1'b1;
  endtask

  task automatic axi_write_phase(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe);
    int waited = 0;
    s_axi_awaddr <= address;
    s_axi_wdata <= data;
    s_axi_wstrb <= strobe;
    s_axi_awvalid <= 1'b1;
    s_axi_wvalid <= 1'b1;
    do begin
      @(negedge cfg_clk_out);
      waited++;
    end while (!(s_axi_awready && s_axi_wready) && waited < AXI_TIMEOUT);
    if (waited >= AXI_TIMEOUT) begin
      fail($sformatf("AXI write to 0x%03h not accepted", address));
    end
    @(negedge cfg_clk_out);
    s_axi_awvalid <= 1'b0;
    s_axi_wvalid <= 1'b0;
    axi_transactions++;
    repeat (axi_transactions % 4) @(negedge cfg_clk_out);
    s_axi_bready <= 1'b1;
    waited = 0;
    while (!s_axi_bvalid && waited < AXI_TIMEOUT) begin
      @(negedge cfg_clk_out);
      waited++;
    end
    if (waited >= AXI_TIMEOUT) begin
      fail($sformatf("AXI write to 0x%03h got no response", address));
    end
    if (s_axi_bresp != 2'b00) begin
      fail($sformatf("AXI write to 0x%03h answered %0d", address, s_axi_bresp));
    end
    @(negedge cfg_clk_out);
    s_axi_bready <= 1'b0;
  endtask

  task automatic axi_read_phase(input logic [11:0] address, output logic [31:0] data);
    int waited = 0;
    s_axi_araddr <= address;
    s_axi_arvalid <= 1'b1;
    do begin
      @(negedge cfg_clk_out);
      waited++;
    end while (!s_axi_arready && waited < AXI_TIMEOUT);
    if (waited >= AXI_TIMEOUT) begin
      fail($sformatf("AXI read of 0x%03h not accepted", address));
    end
    @(negedge cfg_clk_out);
    s_axi_arvalid <= 1'b0;
    axi_transactions++;
    repeat (axi_transactions % 3) @(negedge cfg_clk_out);
    s_axi_rready <= 1'b1;
    waited = 0;
    while (!s_axi_rvalid && waited < AXI_TIMEOUT) begin
      @(negedge cfg_clk_out);
      waited++;
    end
    if (waited >= AXI_TIMEOUT) begin
      fail($sformatf("AXI read of 0x%03h got no response", address));
    end
    data = s_axi_rdata;
    if (s_axi_rresp != 2'b00) begin
      fail($sformatf("AXI read of 0x%03h answered %0d", address, s_axi_rresp));
    end
    @(negedge cfg_clk_out);
    s_axi_rready <= 1'b0;
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF);
    axi_lock();
    @(negedge cfg_clk_out);
    axi_write_phase(address, data, strobe);
    axi_busy = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    axi_lock();
    @(negedge cfg_clk_out);
    axi_read_phase(address, data);
    axi_busy = 1'b0;
  endtask

  // write and read presented in the same cycle
  task automatic axi_write_and_read(input logic [11:0] write_address, input logic [31:0] data,
                                    input logic [11:0] read_address, output logic [31:0] read_data);
    logic [31:0] value;
    axi_lock();
    @(negedge cfg_clk_out);
    fork
      axi_write_phase(write_address, data, 4'hF);
      axi_read_phase(read_address, value);
    join
    read_data = value;
    axi_busy = 1'b0;
  endtask

  task automatic check_read(input logic [11:0] address, input logic [31:0] expected, input string name,
                            input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] value;
    axi_read(address, value);
    if ((value & mask) !== (expected & mask)) begin
      fail($sformatf("%s (0x%03h) read 0x%08h, expected 0x%08h", name, address, value, expected));
    end
  endtask

  task automatic check_range(input logic [11:0] address, input int low, input int high, input string name,
                             output int value);
    logic [31:0] data;
    axi_read(address, data);
    value = int'(data);
    if (data > 32'(high) || data < 32'(low)) begin
      fail($sformatf("%s (0x%03h) read %0d, expected %0d to %0d", name, address, data, low, high));
    end
  endtask

  // monitors: status, frequency words, resets and the AXI port

  int expected_link [PORTS];
  int expected_lane [LANES];
  longint core_cycle = 0;
  int core_low_cycles = 0;
  int core_high_cycles = 0;
  int link_high_cycles [PORTS];
  int link_low_cycles [PORTS];
  int link_rises [PORTS];
  realtime link_rise_time [PORTS];
  int lanes_lag_cycles [PORTS];
  int pix_low_core [PORTS];
  int pix_high_core [PORTS];
  int cfg_edges_in_reset = 0;

  logic [31:0] fsyn_previous [PORTS];
  bit fsyn_load_previous [PORTS];
  bit fsyn_change_pending [PORTS];
  bit pi_pending [PORTS];
  longint last_update_cycle [PORTS];
  longint integral [PORTS];
  int fsyn_updates [PORTS];

  task automatic check_pi(input int p, input logic [31:0] word);
    longint difference;
    longint numerator;
    longint error;
    longint fill;
    int kp = int'(gain[p][7:0]);
    int ki = int'(gain[p][15:8]);
    int scale = 1 << gain[p][20:16];
    // with both gains multiples of 2^shift the arithmetic shift is an exact division
    if (kp % scale != 0 || ki % scale != 0) begin
      return;
    end
    kp = kp / scale;
    ki = ki / scale;
    difference = longint'($signed(word - nominal[p]));
    if (kp + ki == 0) begin
      if (difference != 0) begin
        fail($sformatf("fsyn%0d word 0x%08h with zero gains", p, word));
      end
      return;
    end
    numerator = difference - longint'(ki) * integral[p];
    if (numerator % (kp + ki) != 0) begin
      fail($sformatf("fsyn%0d word 0x%08h does not follow the PI law (integral %0d)", p, word, integral[p]));
      return;
    end
    error = numerator / (kp + ki);
    fill = error + target[p];
    if (fill < 0 || fill > RB_ENTRIES) begin
      fail($sformatf("fsyn%0d word 0x%08h implies a fill of %0d", p, word, fill));
    end
    integral[p] += error;
  endtask

  task automatic check_fsyn(input int p);
    logic [31:0] word = fsyn_word[p];
    bit load = fsyn_load[p];
    bit held = link_low_cycles[p] >= 16 || pix_low_core[p] >= 24;
    bit running = link_high_cycles[p] >= 4 && pix_high_core[p] >= 24;

    if (fsyn_change_pending[p] && !load) begin
      fail($sformatf("fsyn%0d_word changed without fsyn%0d_load", p, p));
    end
    fsyn_change_pending[p] = word != fsyn_previous[p] && !load;
    if (load && fsyn_load_previous[p]) begin
      fail($sformatf("fsyn%0d_load high for two cycles", p));
    end

    if (pi_pending[p]) begin
      check_pi(p, word);
      pi_pending[p] = 1'b0;
    end

    if (nominal_settle[p] > 0) begin
      nominal_settle[p]--;
    end
    // a pixel reset too short to count as held still clears the integral
    if (pix_low_core[p] >= 8) begin
      integral[p] = 0;
    end
    if (held) begin
      integral[p] = 0;
      last_update_cycle[p] = -1;
      if (word != nominal[p] && !(nominal_settle[p] > 0 && word == nominal_before[p])) begin
        fail($sformatf("fsyn%0d_word 0x%08h while held, FSYN_NOMINAL 0x%08h", p, word, nominal[p]));
      end
    end
    if (!running && !held) begin
      last_update_cycle[p] = -1;
    end

    if (load && running) begin
      if (last_update_cycle[p] >= 0 && core_cycle - last_update_cycle[p] != FSYN_PERIOD) begin
        fail($sformatf("fsyn%0d update %0d cycles after the previous one", p, core_cycle - last_update_cycle[p]));
      end
      last_update_cycle[p] = core_cycle;
      pi_pending[p] = 1'b1;
      fsyn_updates[p]++;
    end
    if (running && last_update_cycle[p] >= 0 && core_cycle - last_update_cycle[p] > FSYN_PERIOD + 4) begin
      fail($sformatf("fsyn%0d not updated for %0d cycles", p, core_cycle - last_update_cycle[p]));
      last_update_cycle[p] = -1;
    end
    if (running && link_high_cycles[p] > 2 * FSYN_PERIOD + 64 && pix_high_core[p] > 2 * FSYN_PERIOD + 64
        && last_update_cycle[p] < 0) begin
      fail($sformatf("fsyn%0d never updated while running", p));
      last_update_cycle[p] = core_cycle;
    end

    fsyn_previous[p] = word;
    fsyn_load_previous[p] = load;
  endtask

  always @(negedge core_clk) begin
    core_cycle++;
    if (!core_rst_n) begin
      core_low_cycles++;
      core_high_cycles = 0;
    end else begin
      core_high_cycles++;
      core_low_cycles = 0;
    end

    for (int p = 0; p < PORTS; p++) begin
      if (status_link_up[p]) begin
        if (link_high_cycles[p] == 0) begin
          link_rises[p]++;
          link_rise_time[p] = $realtime;
        end
        link_high_cycles[p]++;
        link_low_cycles[p] = 0;
      end else begin
        link_low_cycles[p]++;
        link_high_cycles[p] = 0;
      end
      if (pix_rst_n[p]) begin
        pix_high_core[p]++;
        pix_low_core[p] = 0;
      end else begin
        pix_low_core[p]++;
        pix_high_core[p] = 0;
      end
    end

    if (!core_rst_n && core_low_cycles >= 10) begin
      if (status_link_up != 0 || status_lane_up != 0) begin
        fail("status outputs high during core reset");
      end
      for (int p = 0; p < PORTS; p++) begin
        if (fsyn_word[p] != NOMINAL_RESET || fsyn_load[p]) begin
          fail($sformatf("fsyn%0d not at its reset value during core reset", p));
        end
        fsyn_previous[p] = fsyn_word[p];
        fsyn_load_previous[p] = fsyn_load[p];
        fsyn_change_pending[p] = 1'b0;
        pi_pending[p] = 1'b0;
        integral[p] = 0;
        last_update_cycle[p] = -1;
      end
      if (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid) begin
        fail("AXI ready or response during core reset");
      end
      if (cfg_phase) begin
        fail("cfg_phase high during core reset");
      end
    end else if (core_rst_n && core_high_cycles >= 12 && !capture) begin
      for (int p = 0; p < PORTS; p++) begin
        if (expected_link[p] == LOW && status_link_up[p]) begin
          fail($sformatf("status_link_up[%0d] high, expected low", p));
        end
        if (expected_link[p] == HIGH && !status_link_up[p]) begin
          fail($sformatf("status_link_up[%0d] low, expected high", p));
        end
        if (status_link_up[p] && status_lane_up[4 * p +: 4] != 4'hF) begin
          lanes_lag_cycles[p]++;
          if (lanes_lag_cycles[p] == 17) begin
            fail($sformatf("port %0d running while status_lane_up is %04b", p, status_lane_up[4 * p +: 4]));
          end
        end else begin
          lanes_lag_cycles[p] = 0;
        end
        check_fsyn(p);
      end
      for (int n = 0; n < LANES; n++) begin
        if (expected_lane[n] == LOW && status_lane_up[n]) begin
          fail($sformatf("status_lane_up[%0d] high, expected low", n));
        end
        if (expected_lane[n] == HIGH && !status_lane_up[n]) begin
          fail($sformatf("status_lane_up[%0d] low, expected high", n));
        end
      end
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        fsyn_previous[p] = fsyn_word[p];
        fsyn_load_previous[p] = fsyn_load[p];
      end
    end
  end

  logic cfg_phase_previous = 1'b0;
  logic awvalid_at_edge = 1'b0;
  logic wvalid_at_edge = 1'b0;
  logic arvalid_at_edge = 1'b0;
  logic bready_at_edge = 1'b0;
  logic rready_at_edge = 1'b0;

  // the master's own signals only change at falling edges, so this sampling does not race
  always @(posedge cfg_clk_out) begin
    awvalid_at_edge = s_axi_awvalid;
    wvalid_at_edge = s_axi_wvalid;
    arvalid_at_edge = s_axi_arvalid;
    bready_at_edge = s_axi_bready;
    rready_at_edge = s_axi_rready;
  end

  bit bvalid_previous = 1'b0;
  bit rvalid_previous = 1'b0;
  logic [31:0] rdata_previous = '0;
  int cfg_high_edges = 0;

  always @(negedge cfg_clk_out) begin
    if (!core_rst_n) begin
      cfg_edges_in_reset++;
      cfg_high_edges = 0;
    end else begin
      cfg_high_edges++;
    end
    if (core_rst_n && core_high_cycles >= 16) begin
      if (s_axi_awready != s_axi_wready) begin
        fail("s_axi_awready and s_axi_wready differ");
      end
      if (s_axi_awready && !(awvalid_at_edge && wvalid_at_edge)) begin
        fail("s_axi_awready without a write request");
      end
      if (s_axi_arready && !arvalid_at_edge) begin
        fail("s_axi_arready without a read request");
      end
      if ((s_axi_awready || s_axi_arready) && (s_axi_bvalid || s_axi_rvalid)) begin
        fail("AXI request accepted while a response is pending");
      end
      if (bvalid_previous && !bready_at_edge && !s_axi_bvalid) begin
        fail("s_axi_bvalid dropped before s_axi_bready");
      end
      if (rvalid_previous && !rready_at_edge && (!s_axi_rvalid || s_axi_rdata != rdata_previous)) begin
        fail("s_axi_rvalid or s_axi_rdata changed before s_axi_rready");
      end
      if (cfg_high_edges > 8 && cfg_phase == cfg_phase_previous) begin
        fail("cfg_phase did not toggle");
      end
    end
    bvalid_previous = s_axi_bvalid;
    rvalid_previous = s_axi_rvalid;
    rdata_previous = s_axi_rdata;
    cfg_phase_previous = cfg_phase;
  end

  // video checker

  localparam int IDLE = 0;
  localparam int FRAME = 1;

  int video_state [PORTS];
  int line_index [PORTS];
  int clock_index [PORTS];
  int frame_position [PORTS];
  int expected_underflow [PORTS];
  int last_position [PORTS];
  bit frame_underflow [PORTS];
  bit frame_bad [PORTS];
  bit line_bad [PORTS];
  bit line_in_frame [PORTS];
  bit previous_line_good [PORTS];
  realtime previous_line_start [PORTS];
  realtime frame_start_time [PORTS];
  int tolerant [PORTS];
  int video_reset_cycles [PORTS];
  int video_free_cycles [PORTS];
  int underflows_seen [PORTS];
  int frames_ended [PORTS];
  int frames_good [PORTS];
  int good_lines [PORTS];
  bit good_position [PORTS][POSITIONS];
  int run_lines [PORTS];
  realtime run_start [PORTS];
  realtime run_end [PORTS];
  int best_lines [PORTS];
  real best_rate [PORTS];
  int video_errors [PORTS];

  task automatic video_fail(input int p, input string text);
    video_errors[p]++;
    frame_bad[p] = 1'b1;
    line_bad[p] = 1'b1;
    if (video_errors[p] <= 12) begin
      fail($sformatf("port %0d line %0d clock %0d: %s", p, line_index[p], clock_index[p], text));
    end
  endtask

  task automatic video_mismatch(input int p, input string text);
    frame_bad[p] = 1'b1;
    line_bad[p] = 1'b1;
    if (tolerant[p] < 2) begin
      video_fail(p, text);
    end
  endtask

  function automatic int find_frame(input int p, input logic [119:0] data, input int first);
    int last = port_fed_position(p);
    realtime head_time;
    for (int q = first; q <= last && q < POSITIONS; q++) begin
      head_time = port_marker_time(p, q);
      if (head_time == 0 || $realtime - head_time < frame_delay || $realtime - head_time > frame_delay + 4000.0) begin
        continue;
      end
      if (displayable(p, sb_at(q)) && expected_entry(p, sb_at(q), 0) == data) begin
        return q;
      end
    end
    return -1;
  endfunction

  task automatic end_line_run(input int p);
    real rate;
    if (run_lines[p] > best_lines[p]) begin
      rate = real'(run_lines[p] * h_total * 4) / ((run_end[p] - run_start[p]) / 1000.0);
      best_lines[p] = run_lines[p];
      best_rate[p] = rate;
    end
    run_lines[p] = 0;
  endtask

  task automatic close_line(input int p, input bit good, input realtime end_time);
    if (good) begin
      if (run_lines[p] == 0) begin
        run_start[p] = previous_line_start[p];
      end
      run_lines[p]++;
      run_end[p] = end_time;
      good_lines[p]++;
    end else if (run_lines[p] > 0) begin
      end_line_run(p);
    end
  endtask

  // a frame whose data lost a LINE packet must underflow at that line
  task automatic set_frame_position(input int p, input int q);
    frame_position[p] = q;
    expected_underflow[p] = q >= 0 ? int'(expect_memory[32 + 32 * sb_at(q) + 30 + p]) - 1 : -1;
  endtask

  task automatic start_frame(input int p, input int q);
    shown[p] = programmed[p];
    frame_bad[p] = 1'b0;
    line_bad[p] = 1'b0;
    video_state[p] = FRAME;
    line_index[p] = 0;
    clock_index[p] = 0;
    set_frame_position(p, q);
    frame_underflow[p] = 1'b0;
    frame_bad[p] = frame_bad[p] || q < 0;
    line_bad[p] = line_bad[p] || q < 0;
  endtask

  task automatic check_video(input int p);
    logic [119:0] data = vid_data[p];
    bit de = vid_de[p];
    bit hsync = vid_hsync[p];
    bit vsync = vid_vsync[p];
    bit active;
    bit hsync_on;
    bit vsync_on;
    int q;
    logic [119:0] expected;

    if (!pix_rst_n[p] || !core_rst_n) begin
      video_reset_cycles[p]++;
      video_free_cycles[p] = 0;
    end else begin
      video_free_cycles[p]++;
      video_reset_cycles[p] = 0;
    end
    // in capture mode the pixel side runs on scan_clk
    if (!configured || capture || (video_free_cycles[p] < 8 && video_reset_cycles[p] == 0)) begin
      video_state[p] = IDLE;
      if (run_lines[p] > 0) begin
        end_line_run(p);
      end
      return;
    end
    if (video_reset_cycles[p] > 0) begin
      if (video_reset_cycles[p] >= 8 && (de || data != 0 || hsync || vsync)) begin
        video_fail(p, "video outputs not quiet in reset");
      end
      video_state[p] = IDLE;
      if (run_lines[p] > 0) begin
        end_line_run(p);
      end
      return;
    end

    if (video_state[p] == IDLE) begin
      if (!de) begin
        if (data != 0) begin
          video_fail(p, "data while idle");
        end
        if (polarity_settle[p] > 0) begin
          polarity_settle[p]--;
        end else if (hsync != !polarity[p][0] || vsync != !polarity[p][1]) begin
          video_fail(p, "syncs active while idle");
        end
        return;
      end
      q = find_frame(p, data, last_position[p] + 1);
      if (q < 0) begin
        video_mismatch(p, $sformatf("frame starting with 0x%030h matches no frame sent", data));
      end
      start_frame(p, q);
      previous_line_start[p] = $realtime;
      line_in_frame[p] = 1'b0;
    end

    if (clock_index[p] == 0) begin
      if (line_in_frame[p]) begin
        close_line(p, previous_line_good[p], $realtime);
      end
      previous_line_start[p] = $realtime;
      line_in_frame[p] = 1'b1;
      line_bad[p] = frame_position[p] < 0;
      if (line_index[p] == 0) begin
        frame_start_time[p] = $realtime;
      end
    end

    active = line_index[p] < shown[p].v_active && clock_index[p] < shown[p].h_active;
    hsync_on = clock_index[p] >= shown[p].h_sync_start
               && clock_index[p] < shown[p].h_sync_start + shown[p].h_sync_width;
    vsync_on = line_index[p] >= shown[p].v_sync_start
               && line_index[p] < shown[p].v_sync_start + shown[p].v_sync_width;
    if (hsync != (hsync_on ? polarity[p][0] : !polarity[p][0])) begin
      video_fail(p, "hsync");
    end
    if (vsync != (vsync_on ? polarity[p][1] : !polarity[p][1])) begin
      video_fail(p, "vsync");
    end
    if (!de && data != 0) begin
      video_fail(p, "data while DE is low");
    end

    if (line_index[p] == 0 && clock_index[p] == 0 && frame_position[p] == -2) begin
      // next frame of a continuous run
      if (de) begin
        if (expected_entry(p, sb_at(last_position[p] + 1), 0) == data && displayable(p, sb_at(last_position[p] + 1))) begin
          set_frame_position(p, last_position[p] + 1);
        end else begin
          q = tolerant[p] > 0 ? find_frame(p, data, last_position[p] + 2) : -1;
          if (q < 0) begin
            video_mismatch(p, $sformatf("frame after position %0d is not the next one sent", last_position[p]));
          end
          set_frame_position(p, q);
        end
      end
    end

    if (frame_underflow[p]) begin
      if (de) begin
        video_fail(p, "DE after an underflow");
      end
    end else if (active && de) begin
      if (line_index[p] == expected_underflow[p] && clock_index[p] == 0) begin
        video_fail(p, "no underflow at a line that lost its LINE packet");
      end
      if (frame_position[p] >= 0) begin
        expected = expected_entry(p, sb_at(frame_position[p]), line_index[p] * shown[p].h_active + clock_index[p]);
        if (data != expected) begin
          video_mismatch(p, $sformatf("pixels 0x%030h, expected 0x%030h (position %0d)", data, expected,
                                      frame_position[p]));
        end
      end
    end else if (active && !de) begin
      frame_underflow[p] = 1'b1;
      line_bad[p] = 1'b1;
      underflows_seen[p]++;
      if (line_index[p] != expected_underflow[p] || clock_index[p] != 0) begin
        frame_bad[p] = 1'b1;
        if (tolerant[p] == 0) begin
          video_fail(p, "underflow");
        end
      end
    end else if (!active && de) begin
      video_fail(p, "DE outside the active area");
    end

    previous_line_good[p] = !line_bad[p] && !frame_underflow[p] && frame_position[p] >= 0;
    clock_index[p]++;
    if (clock_index[p] == shown[p].h_total) begin
      clock_index[p] = 0;
      line_index[p]++;
      if (line_index[p] == shown[p].v_total) begin
        line_index[p] = 0;
        frames_ended[p]++;
        if (frame_position[p] >= 0) begin
          last_position[p] = frame_position[p];
          if (!frame_bad[p]) begin
            frames_good[p]++;
            if (frame_position[p] < POSITIONS) begin
              good_position[p][frame_position[p]] = 1'b1;
            end
          end
        end
        if (frame_underflow[p] || frame_position[p] < 0) begin
          close_line(p, previous_line_good[p], $realtime + 3.367);
          line_in_frame[p] = 1'b0;
          video_state[p] = IDLE;
        end else begin
          shown[p] = programmed[p];
          frame_position[p] = -2;
          expected_underflow[p] = -1;
          frame_bad[p] = 1'b0;
        end
        frame_underflow[p] = 1'b0;
      end
    end
  endtask

  for (genvar p = 0; p < PORTS; p++) begin : g_video
    always @(negedge pix_clk[p]) begin
      check_video(p);
    end
  end

  // bring-up and shared steps

  task automatic load_case();
    string directory = {"tests/cases/", case_name, "/"};
    $readmemh({directory, "lanes.hex"}, lane_memory);
    $readmemh({directory, "pixels0.hex"}, pixel_memory0);
    $readmemh({directory, "pixels1.hex"}, pixel_memory1);
    $readmemh({directory, "expect.hex"}, expect_memory);
    training_words = int'(expect_memory[0]);
    sb_count = int'(expect_memory[1]);
    ssb_mask = expect_memory[2];
    loop_start = int'(expect_memory[3]);
    h_active = int'(expect_memory[4]);
    h_total = int'(expect_memory[5]);
    h_sync_start = int'(expect_memory[6][15:0]);
    h_sync_width = int'(expect_memory[6][31:16]);
    v_active = int'(expect_memory[7]);
    v_total = int'(expect_memory[8]);
    v_sync_start = int'(expect_memory[9][15:0]);
    v_sync_width = int'(expect_memory[9][31:16]);
    rb_start = int'(expect_memory[10]);
    fsyn_target = int'(expect_memory[11]);
    idle_words = int'(expect_memory[13]);
    entries_per_frame = h_active * v_active;
    for (int p = 0; p < PORTS; p++) begin
      programmed[p] = '{h_active, h_total, h_sync_start, h_sync_width, v_active, v_total, v_sync_start, v_sync_width};
      shown[p] = programmed[p];
    end
    // a frame can show only once the block holding its first line is complete
    head_block = int'(expect_memory[12]) / 251 + 1;
    frame_delay = 765.0 * head_block - 150.0;
    if (sb_count == 0 || training_words == 0) begin
      fail({"case ", case_name, " could not be read"});
      finish_run();
    end
  endtask

  task automatic program_port(input int p);
    axi_write(port_reg(p, H_ACTIVE), 32'(programmed[p].h_active));
    axi_write(port_reg(p, H_TOTAL), 32'(programmed[p].h_total));
    axi_write(port_reg(p, H_SYNC), {16'(programmed[p].h_sync_width), 16'(programmed[p].h_sync_start)});
    axi_write(port_reg(p, V_ACTIVE), 32'(programmed[p].v_active));
    axi_write(port_reg(p, V_TOTAL), 32'(programmed[p].v_total));
    axi_write(port_reg(p, V_SYNC), {16'(programmed[p].v_sync_width), 16'(programmed[p].v_sync_start)});
    set_polarity(p, wanted_polarity[p]);
    set_nominal(p, 32'h3F80_0000 + 32'(p) * 32'h0100_4000);
    axi_write(port_reg(p, FSYN_GAIN), gain[p]);
    axi_write(port_reg(p, FSYN_TARGET), 32'(target[p]));
    axi_write(port_reg(p, RB_START), 32'(rb_start));
  endtask

  task automatic set_polarity(input int p, input logic [1:0] value);
    polarity_settle[p] = 1000;
    axi_write(port_reg(p, SYNC_POLARITY), {30'd0, value});
    polarity[p] = value;
    polarity_settle[p] = 16;
  endtask

  task automatic set_nominal(input int p, input logic [31:0] value);
    nominal_before[p] = nominal[p];
    nominal[p] = value;
    nominal_settle[p] = 200;
    axi_write(port_reg(p, FSYN_NOMINAL), value);
    nominal_settle[p] = 64;
  endtask

  task automatic reset_register_copies();
    for (int p = 0; p < PORTS; p++) begin
      nominal[p] = NOMINAL_RESET;
      nominal_before[p] = NOMINAL_RESET;
      polarity[p] = 2'b11;
      polarity_settle[p] = 0;
      gain[p] = 32'h0000_0410;
      target[p] = 256;
    end
  endtask

  // lanes that leave rx reset only once their training pattern has begun
  bit [LANES-1:0] late_lanes = '0;

  for (genvar n = 0; n < LANES; n++) begin : g_late_lane
    initial begin
      wait (configured);
      if (late_lanes[n]) begin
        while (src_position[n] - lane_skew[n] < idle_words + 1) begin
          @(negedge rx_clk[n]);
        end
        #0.41;
        rx_rst_n[n] = 1'b1;
      end
    end
  end

  task automatic release_resets(input bit rx, input bit pix);
    #7.3;
    core_rst_n = 1'b1;
    if (rx) begin
      for (int n = 0; n < LANES; n++) begin
        #0.41;
        if (!late_lanes[n]) begin
          rx_rst_n[n] = 1'b1;
        end
      end
    end
    if (pix) begin
      #1.1;
      pix_rst_n = '1;
    end
  endtask

  task automatic bring_up(input logic [1:0] enable);
    release_resets(1'b1, 1'b1);
    for (int p = 0; p < PORTS; p++) begin
      gain[p] = wanted_gain[p];
      target[p] = fsyn_target;
      program_port(p);
    end
    axi_write(REG_CONTROL, {30'd0, enable});
  endtask

  // what the port's link and its four lanes must show
  task automatic expect_port(input int p, input int level);
    expected_link[p] = level;
    for (int n = 4 * p; n < 4 * p + 4; n++) begin
      expected_lane[n] = level;
    end
  endtask

  // waits for the port to start on a position from q to last_q
  task automatic wait_start(input int p, input int q, input int last_q, input string what);
    realtime deadline;
    int rises = link_rises[p];
    expect_port(p, ANY);
    // the port must run within a microsecond of the marker of position last_q
    while (!(status_link_up[p] && link_rises[p] > rises)) begin
      deadline = port_marker_time(p, last_q);
      if (deadline != 0 && $realtime > deadline + 1000.0) begin
        break;
      end
      @(negedge core_clk);
    end
    if (!(status_link_up[p] && link_rises[p] > rises)) begin
      fail($sformatf("port %0d did not start (%s)", p, what));
      return;
    end
    if (link_rise_time[p] < port_marker_time(p, q)) begin
      fail($sformatf("port %0d started before position %0d (%s)", p, q, what));
    end
    repeat (32) @(negedge core_clk);
    expect_port(p, HIGH);
  endtask

  // waits for the port to stop, and for the pixel side to see it: three pix_clk cycles for the running
  // level to cross, one for the output register and a half to the checker's edge
  task automatic wait_stop(input int p, input realtime limit);
    while (status_link_up[p] && $realtime < limit) begin
      @(negedge core_clk);
    end
    if (status_link_up[p]) begin
      fail($sformatf("port %0d did not stop", p));
    end
    repeat (5) @(negedge pix_clk[p]);
  endtask

  // waits until every lane of the port has sent 60 to 80 words past the end of a block, so that the block
  // has left the lanes and the next one is at least 170 words away
  task automatic wait_between_blocks(input int p);
    int slot;
    int word_index;
    do begin
      @(negedge rx_clk[4 * p]);
      slot = src_position[4 * p] - lane_skew[4 * p];
      for (int n = 4 * p + 1; n < 4 * p + 4; n++) begin
        if (src_position[n] - lane_skew[n] < slot) begin
          slot = src_position[n] - lane_skew[n];
        end
      end
      slot = (slot - training_words) % SB_WORDS;
      word_index = (slot + 254) % 255;
    end while (slot < 0 || word_index < 60 || word_index > 80);
  endtask

  // the position whose marker last reached the port before it started
  function automatic int start_position(input int p);
    int found = -1;
    for (int q = 0; q < POSITIONS; q++) begin
      if (port_marker_time(p, q) != 0 && port_marker_time(p, q) < link_rise_time[p]) begin
        found = q;
      end
    end
    return found;
  endfunction

  task automatic wait_frame_good(input int p, input int q, input realtime limit);
    while (!good_position[p][q] && $realtime < limit) begin
      @(negedge pix_clk[p]);
    end
    if (!good_position[p][q]) begin
      fail($sformatf("port %0d never showed the frame of position %0d", p, q));
    end
  endtask

  task automatic wait_good_lines(input int p, input int count, input realtime limit);
    int first = good_lines[p];
    while (good_lines[p] - first < count && $realtime < limit) begin
      @(negedge pix_clk[p]);
    end
    if (good_lines[p] - first < count) begin
      fail($sformatf("port %0d showed %0d good lines, expected %0d", p, good_lines[p] - first, count));
    end
  endtask

  // end-of-run register checks

  task automatic check_lane_registers(input int n, input int offset, input bit exact_ltp, input int first_position,
                                      input int lock_losses_max, input bit exact_errors);
    int value;
    if (offset >= 0) begin
      check_read(lane_reg(n, LANE_STATUS), {18'd0, 6'(offset), 8'h03}, $sformatf("lane %0d LANE_STATUS", n),
                 32'h0000_3F0F);
    end else begin
      check_read(lane_reg(n, LANE_STATUS), 32'h3, $sformatf("lane %0d LANE_STATUS", n), 32'h0000_000F);
    end
    if (exact_ltp) begin
      check_ltp_count(n, "");
      check_read(lane_reg(n, LTP_ERRORS), expect_memory[24 + n], $sformatf("lane %0d LTP_ERRORS", n));
    end else begin
      check_range(lane_reg(n, LTP_COUNT), 0, int'(expect_memory[16 + n]), $sformatf("lane %0d LTP_COUNT", n), value);
      check_range(lane_reg(n, LTP_ERRORS), 0, int'(expect_memory[24 + n]), $sformatf("lane %0d LTP_ERRORS", n), value);
    end
    if (exact_errors) begin
      check_read(lane_reg(n, CODE_VIOLATIONS), 32'(expected_count(16 + n, first_position) + extra_violations[n]),
                 $sformatf("lane %0d CODE_VIOLATIONS", n));
      check_read(lane_reg(n, CORRECTED_SYMBOLS), 32'(expected_count(n, first_position) + extra_symbols[n]),
                 $sformatf("lane %0d CORRECTED_SYMBOLS", n));
      check_read(lane_reg(n, UNCORRECTABLE), 32'(expected_count(8 + n, first_position)),
                 $sformatf("lane %0d UNCORRECTABLE", n));
    end else begin
      check_range(lane_reg(n, CODE_VIOLATIONS), 0, 32'h7FFF_FFFF, $sformatf("lane %0d CODE_VIOLATIONS", n), value);
      check_range(lane_reg(n, CORRECTED_SYMBOLS), 0, 32'h7FFF_FFFF, $sformatf("lane %0d CORRECTED_SYMBOLS", n), value);
      check_range(lane_reg(n, UNCORRECTABLE), 0, 32'h7FFF_FFFF, $sformatf("lane %0d UNCORRECTABLE", n), value);
    end
    if (lock_losses_max >= 0) begin
      check_range(lane_reg(n, LOCK_LOSSES), 0, lock_losses_max, $sformatf("lane %0d LOCK_LOSSES", n), value);
    end
    if (latency_worst[n] > 0) begin
      check_read(lane_reg(n, LATENCY_MAX), 32'(latency_worst[n] - 1),
                 $sformatf("lane %0d LATENCY_MAX against a measured latency of %0d cycles", n, latency_worst[n]));
    end else begin
      check_range(lane_reg(n, LATENCY_MAX), 1, 15, $sformatf("lane %0d LATENCY_MAX", n), value);
    end
    check_read(lane_reg(n, LANE_SCRATCH), 32'h0, $sformatf("lane %0d SCRATCH", n));
  endtask

  // a lane that fixes its pair order from a marker split over two words ignores the next two words,
  // one of which can fall before the switch, so 4 or 6 LTP characters go uncounted
  task automatic check_ltp_count(input int n, input string when);
    logic [31:0] value;
    logic [31:0] full = expect_memory[16 + n];
    axi_read(lane_reg(n, LTP_COUNT), value);
    if (value != full && value != full - 4 && value != full - 6) begin
      fail($sformatf("lane %0d LTP_COUNT%s read %0d, expected %0d, %0d or %0d", n, when, value, full, full - 4,
                     full - 6));
    end
  endtask

  task automatic check_port_registers(input int p, input int restarts_low, input int restarts_high,
                                      input int misses_low, input int misses_high, input int first_position,
                                      input bit exact_errors);
    int value;
    logic [31:0] word;
    logic [31:0] word_before;
    check_read(port_reg(p, PORT_STATUS), 32'h3F, $sformatf("port %0d PORT_STATUS", p), 32'h3F);
    check_range(port_reg(p, RESTARTS), restarts_low, restarts_high, $sformatf("port %0d RESTARTS", p), value);
    check_range(port_reg(p, MARKER_MISSES), misses_low, misses_high, $sformatf("port %0d MARKER_MISSES", p), value);
    check_read(port_reg(p, UNDERFLOWS), 32'(underflows_seen[p]), $sformatf("port %0d UNDERFLOWS", p));
    if (exact_errors) begin
      check_read(port_reg(p, PACKET_ERRORS), 32'(expected_count(26 + p, first_position)),
                 $sformatf("port %0d PACKET_ERRORS", p));
      check_read(port_reg(p, UNCORRECTABLE_WORDS), 32'(expected_count(24 + p, first_position)),
                 $sformatf("port %0d UNCORRECTABLE_WORDS", p));
    end else begin
      check_range(port_reg(p, PACKET_ERRORS), 0, 32'h7FFF_FFFF, $sformatf("port %0d PACKET_ERRORS", p), value);
      check_range(port_reg(p, UNCORRECTABLE_WORDS), 0, 32'h7FFF_FFFF, $sformatf("port %0d UNCORRECTABLE_WORDS", p), value);
    end
    check_range(port_reg(p, RB_FILL), 1, RB_ENTRIES, $sformatf("port %0d RB_FILL", p), value);
    word_before = fsyn_word[p];
    axi_read(port_reg(p, FSYN_WORD), word);
    if (word != fsyn_word[p] && word != word_before) begin
      fail($sformatf("port %0d FSYN_WORD 0x%08h, pin 0x%08h", p, word, fsyn_word[p]));
    end
    if (fsyn_updates[p] == 0) begin
      fail($sformatf("port %0d fsyn never updated", p));
    end
  endtask

  // figures

  task automatic print_latency();
    int worst = 0;
    int blocks = 0;
    int start_blocks = 0;
    int start_worst = 0;
    int flagged_blocks = 0;
    int flagged_worst = 0;
    int corrected_blocks = 0;
    int corrected_worst = 0;
    int register_checks = 0;
    for (int n = 0; n < LANES; n++) begin
      if (latency_blocks[n] == 0) begin
        fail($sformatf("latency lane %0d: no block was measured", n));
      end
      if (latency_start_blocks[n] < 2) begin
        fail($sformatf("latency lane %0d: %0d first blocks after a start, expected 2", n, latency_start_blocks[n]));
      end
      if (latency_flagged_blocks[n] < 4) begin
        fail($sformatf("latency lane %0d: %0d blocks with four errors at the end, expected 4", n,
                       latency_flagged_blocks[n]));
      end
      if (latency_corrected_blocks[n] < 8) begin
        fail($sformatf("latency lane %0d: %0d blocks with corrections, expected 8", n, latency_corrected_blocks[n]));
      end
      if (latency_register_checks[n] == 0) begin
        fail($sformatf("latency lane %0d: LATENCY_MAX never checked", n));
      end
      worst = worst > latency_worst[n] ? worst : latency_worst[n];
      start_worst = start_worst > latency_start_worst[n] ? start_worst : latency_start_worst[n];
      flagged_worst = flagged_worst > latency_flagged_worst[n] ? flagged_worst : latency_flagged_worst[n];
      corrected_worst = corrected_worst > latency_corrected_worst[n] ? corrected_worst : latency_corrected_worst[n];
      blocks += latency_blocks[n];
      start_blocks += latency_start_blocks[n];
      flagged_blocks += latency_flagged_blocks[n];
      corrected_blocks += latency_corrected_blocks[n];
      register_checks += latency_register_checks[n];
    end
    $display("correction latency: %0d blocks (%0d code words) on %0d lanes, at most %0d cycles", blocks, 4 * blocks,
             LANES, worst);
    $display("correction latency: %0d first blocks after a start, at most %0d cycles", start_blocks, start_worst);
    $display("correction latency: %0d blocks with corrections, at most %0d cycles", corrected_blocks,
             corrected_worst);
    $display("correction latency: %0d blocks with four errors at the end, at most %0d cycles", flagged_blocks,
             flagged_worst);
    $display("correction latency: LATENCY_MAX compared with the measurement %0d times", register_checks);
    if (blocks > 0) begin
      $display("FIGURE rs_latency_cycles %0d", worst);
    end
  endtask

  task automatic print_rates();
    int first = -1;
    int best_first = -1;
    int best_count = 0;
    int count;
    real slowest = 1.0e9;
    real rate;
    real port_rate = 1.0e9;
    realtime span;
    for (int q = 1; q < POSITIONS - 1; q++) begin
      if (good_position[0][q] && good_position[0][q - 1] && good_position[1][q] && good_position[1][q - 1]
          && port_marker_time(0, q + 1) != 0 && port_marker_time(1, q + 1) != 0) begin
        if (first < 0) begin
          first = q;
        end
        count = q - first + 1;
        if (count > best_count) begin
          best_count = count;
          best_first = first;
        end
      end else begin
        first = -1;
      end
    end
    if (best_count == 0) begin
      fail("no whole super-block was delivered without loss");
    end else begin
      for (int n = 0; n < LANES; n++) begin
        span = marker_time[n][best_first + best_count] - marker_time[n][best_first];
        rate = real'(best_count) * SB_WORDS * 36.0 / span;
        if (rate < slowest) begin
          slowest = rate;
        end
      end
      $display("super-blocks %0d to %0d delivered without loss", best_first, best_first + best_count - 1);
      $display("FIGURE lane_gbps %0.4f", slowest);
    end
    for (int p = 0; p < PORTS; p++) begin
      if (run_lines[p] > 0) begin
        end_line_run(p);
      end
      if (best_lines[p] < v_total) begin
        fail($sformatf("port %0d showed only %0d whole lines in a row", p, best_lines[p]));
      end else if (best_rate[p] < port_rate) begin
        port_rate = best_rate[p];
      end
      $display("port %0d: %0d lines in a row at %0.3f Mpixel/s", p, best_lines[p], best_rate[p]);
    end
    if (port_rate < 1.0e9) begin
      $display("FIGURE port_mpixel_s %0.3f", port_rate);
    end
  endtask

  // runs

  task automatic run_workload();
    int first [PORTS];
    realtime limit;
    logic [31:0] value;
    flip_position[2] = 2;
    flip_mask[2] = 36'h0_0000_0020;
    flip_position[5] = 3;
    flip_mask[5] = 36'h0_4000_0000;
    bring_up(2'b11);
    fork
      wait_start(0, 1, 1, "first SSB after an SR");
      wait_start(1, 1, 1, "first SSB after an SR");
    join
    for (int p = 0; p < PORTS; p++) begin
      first[p] = start_position(p);
      if (first[p] != 1) begin
        fail($sformatf("port %0d started at position %0d, expected the SSB at 1", p, first[p]));
      end
      check_read(port_reg(p, RESTARTS), 32'h0, $sformatf("port %0d RESTARTS at the start", p));
    end
    limit = $realtime + 30000.0;
    wait_frame_good(0, 6, limit);
    wait_frame_good(1, 6, limit);
    for (int p = 0; p < PORTS; p++) begin
      check_port_registers(p, 0, 0, 1, 1, first[p], 1'b1);
    end
    for (int n = 0; n < LANES; n++) begin
      check_lane_registers(n, lane_offset[n], 1'b1, first[n / 4], 0, 1'b1);
    end
    axi_read(REG_ID, value);
    print_rates();
  endtask

  task automatic run_errors();
    int first [PORTS];
    realtime limit;
    bring_up(2'b11);
    fork
      wait_start(0, 0, 0, "SSB at position 0");
      wait_start(1, 0, 0, "SSB at position 0");
    join
    for (int p = 0; p < PORTS; p++) begin
      first[p] = start_position(p);
      if (first[p] != 0) begin
        fail($sformatf("port %0d started at position %0d, expected 0", p, first[p]));
      end
    end
    limit = $realtime + 30000.0;
    wait_frame_good(0, 5, limit);
    wait_frame_good(1, 5, limit);
    for (int q = 0; q <= 5; q++) begin
      for (int p = 0; p < PORTS; p++) begin
        if (!good_position[p][q]) begin
          fail($sformatf("port %0d frame of position %0d not shown as expected", p, q));
        end
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      check_port_registers(p, 0, 0, 0, 0, first[p], 1'b1);
    end
    for (int n = 0; n < LANES; n++) begin
      check_lane_registers(n, lane_offset[n], 1'b1, first[n / 4], 0, 1'b1);
    end
  endtask

  // core reset in mid-traffic, with an AXI request in the first cfg_clk cycle after release
  task automatic run_reset_core();
    logic [31:0] value;
    realtime limit;
    int edges_before;
    int q;
    bring_up(2'b11);
    fork
      wait_start(0, 0, 0, "first start");
      wait_start(1, 0, 0, "first start");
    join
    limit = $realtime + 12000.0;
    wait_frame_good(0, 1, limit);
    wait_frame_good(1, 1, limit);
    wait_word(0, 2, 700);

    tolerant[0] = 1;
    tolerant[1] = 1;
    expected_link = '{ANY, ANY};
    expected_lane = '{default: ANY};
    edges_before = cfg_edges_in_reset;
    #0.37;
    core_rst_n = 1'b0;
    #250.0;
    if (cfg_edges_in_reset - edges_before < 50) begin
      fail("cfg_clk_out stopped during core reset");
    end
    expected_link = '{LOW, LOW};
    expected_lane = '{default: LOW};
    reset_register_copies();
    underflows_seen = '{0, 0};
    core_rst_n = 1'b1;
    @(negedge cfg_clk_out);
    axi_write_phase(REG_SCRATCH, 32'hC0DE_0001, 4'hF);
    check_read(REG_SCRATCH, 32'hC0DE_0001, "SCRATCH after core reset");
    check_read(REG_CONTROL, 32'h0, "CONTROL after core reset");
    check_read(port_reg(0, H_ACTIVE), 32'd960, "H_ACTIVE after core reset");
    check_read(port_reg(1, FSYN_NOMINAL), NOMINAL_RESET, "FSYN_NOMINAL after core reset");
    check_read(lane_reg(3, LTP_COUNT), 32'h0, "lane 3 LTP_COUNT after core reset");
    check_read(lane_reg(6, LATENCY_MAX), 32'h0, "lane 6 LATENCY_MAX after core reset");
    for (int p = 0; p < PORTS; p++) begin
      target[p] = fsyn_target;
      program_port(p);
    end
    q = port_fed_position(0) + 1;
    axi_write(REG_CONTROL, 32'h3);
    fork
      wait_start(0, q, q + 1, "after core reset");
      wait_start(1, q, q + 1, "after core reset");
    join
    tolerant[0] = 0;
    tolerant[1] = 0;
    limit = $realtime + 12000.0;
    q = port_fed_position(0) + 1;
    wait_frame_good(0, q, limit);
    wait_frame_good(1, q, limit);
    for (int p = 0; p < PORTS; p++) begin
      check_port_registers(p, 0, 0, 0, 0, 0, 1'b0);
    end
    for (int n = 0; n < LANES; n++) begin
      check_lane_registers(n, lane_offset[n], 1'b0, 0, -1, 1'b0);
    end
    run_capture();
  endtask

  // capture mode (test_mode high, scan_en low) puts every clock root on scan_clk, then a core reset
  // must bring the block back
  task automatic run_capture();
    logic [31:0] losses;
    realtime period;
    realtime rise;
    realtime limit;
    int q;

    axi_read(lane_reg(0, LOCK_LOSSES), losses);
    tolerant = '{2, 2};
    expected_link = '{ANY, ANY};
    expected_lane = '{default: ANY};

    // the PHY clocks stop high and the lanes see zeros, which have a bad header at every offset;
    // a lane still clocked by its own rx_clk would keep its lock
    rx_clock_hold = '1;
    while (rx_clk != '1) begin
      @(negedge core_clk);
    end
    rx_data = '{default: '0};
    capture = 1'b1;
    test_mode = 1'b1;

    // the cfg_clk mux follows the divider, so cfg_clk_out is scan_clk itself
    repeat (4) @(posedge cfg_clk_out);
    period = $realtime;
    repeat (3) @(posedge cfg_clk_out);
    period = ($realtime - period) / 3.0;
    rise = $realtime;
    #0.1;
    if (period < 9.99 || period > 10.01 || scan_rise_time != rise) begin
      fail($sformatf("cfg_clk_out in capture mode: period %0.3f ns, rising %0.3f ns after scan_clk", period,
                     rise - scan_rise_time));
    end

    repeat (60) @(posedge scan_clk);
    for (int n = 0; n < LANES; n += 5) begin
      check_read(lane_reg(n, LANE_STATUS), 32'h8, $sformatf("lane %0d LANE_STATUS in capture mode", n), 32'h9);
    end
    check_read(lane_reg(0, LOCK_LOSSES), losses + 32'd1, "lane 0 LOCK_LOSSES in capture mode");
    if (status_lane_up != 0 || status_link_up != 0) begin
      fail($sformatf("status_lane_up %08b and status_link_up %02b in capture mode", status_lane_up, status_link_up));
    end

    test_mode = 1'b0;
    rx_clock_hold = '0;
    repeat (20) @(negedge core_clk);
    #0.37;
    core_rst_n = 1'b0;
    capture = 1'b0;
    expected_link = '{LOW, LOW};
    expected_lane = '{default: LOW};
    #100.0;
    reset_register_copies();
    underflows_seen = '{0, 0};
    core_rst_n = 1'b1;
    for (int p = 0; p < PORTS; p++) begin
      target[p] = fsyn_target;
      program_port(p);
    end
    q = port_fed_position(0) + 1;
    axi_write(REG_CONTROL, 32'h3);
    fork
      wait_start(0, q, q + 1, "after capture mode");
      wait_start(1, q, q + 1, "after capture mode");
    join
    tolerant = '{0, 0};
    limit = $realtime + 12000.0;
    q = port_fed_position(0) + 1;
    wait_frame_good(0, q, limit);
    wait_frame_good(1, q, limit);
    check_read(lane_reg(0, LOCK_LOSSES), 32'h0, "lane 0 LOCK_LOSSES after capture mode and core reset");
  endtask

  // rx reset of lane 2, then pixel reset of port 1, each alone in mid-traffic
  task automatic run_reset_rx_pix();
    realtime limit;
    int q;
    int underflows_before;
    bit waits = $test$plusargs("frame_start_wait");
    if (waits) begin
      rb_start = 256;
    end
    bring_up(2'b11);
    fork
      wait_start(0, 0, 0, "first start");
      wait_start(1, 0, 0, "first start");
    join
    limit = $realtime + 12000.0;
    wait_frame_good(0, 1, limit);
    wait_frame_good(1, 1, limit);

    wait_word(0, 2, 600);
    tolerant[0] = 1;
    expected_link[0] = ANY;
    for (int n = 0; n < 4; n++) begin
      expected_lane[n] = ANY;
    end
    #0.13;
    rx_rst_n[2] = 1'b0;
    #60.0;
    expected_link[0] = LOW;
    expected_lane[2] = LOW;
    #240.0;
    rx_rst_n[2] = 1'b1;
    q = port_fed_position(0);
    wait_start(0, q + 1, q + 2, "after rx reset of lane 2");
    limit = $realtime + 12000.0;
    q = start_position(0);
    wait_frame_good(0, q, limit);
    tolerant[0] = 0;

    q = port_fed_position(1);
    wait_word(1, q, 500);
    underflows_before = underflows_seen[1];
    #0.71;
    pix_rst_n[1] = 1'b0;
    #200.0;
    pix_rst_n[1] = 1'b1;
    limit = $realtime + 12000.0;
    wait_frame_good(1, q + 1, limit);
    wait_frame_good(0, q + 1, limit);
    if (underflows_seen[1] != underflows_before) begin
      fail("port 1 underflowed after its pixel reset");
    end

    check_port_registers(0, 1, 2, 0, 0, 0, 1'b1);
    check_port_registers(1, 0, 0, 0, 0, 0, 1'b1);
    for (int n = 0; n < LANES; n++) begin
      check_lane_registers(n, lane_offset[n], 1'b1, 0, n == 2 ? 1 : 0, 1'b1);
    end

    if (waits) begin
      frame_start_waits();
    end
  endtask

  task automatic run_registers();
    logic [31:0] value;
    logic [31:0] scratch;
    realtime limit;
    int count;
    int first;

    // core out of reset alone, with an access in the first cycle after release
    #7.3;
    core_rst_n = 1'b1;
    @(negedge cfg_clk_out);
    axi_read_phase(REG_ID, value);
    if (value != ID_VALUE) begin
      fail($sformatf("ID read 0x%08h in the first cycle after reset", value));
    end

    check_read(REG_CONTROL, 32'h0, "CONTROL reset value");
    check_read(REG_SCRATCH, 32'h0, "SCRATCH reset value");
    for (int p = 0; p < PORTS; p++) begin
      check_read(port_reg(p, PORT_STATUS), 32'h0, $sformatf("port %0d PORT_STATUS reset value", p));
      check_read(port_reg(p, H_ACTIVE), 32'd960, $sformatf("port %0d H_ACTIVE reset value", p));
      check_read(port_reg(p, H_TOTAL), 32'd1100, $sformatf("port %0d H_TOTAL reset value", p));
      check_read(port_reg(p, H_SYNC), 32'h0016_03F2, $sformatf("port %0d H_SYNC reset value", p));
      check_read(port_reg(p, V_ACTIVE), 32'd2160, $sformatf("port %0d V_ACTIVE reset value", p));
      check_read(port_reg(p, V_TOTAL), 32'd2250, $sformatf("port %0d V_TOTAL reset value", p));
      check_read(port_reg(p, V_SYNC), 32'h000A_0878, $sformatf("port %0d V_SYNC reset value", p));
      check_read(port_reg(p, SYNC_POLARITY), 32'h3, $sformatf("port %0d SYNC_POLARITY reset value", p));
      check_read(port_reg(p, FSYN_NOMINAL), NOMINAL_RESET, $sformatf("port %0d FSYN_NOMINAL reset value", p));
      check_read(port_reg(p, FSYN_GAIN), 32'h410, $sformatf("port %0d FSYN_GAIN reset value", p));
      check_read(port_reg(p, FSYN_TARGET), 32'd256, $sformatf("port %0d FSYN_TARGET reset value", p));
      check_read(port_reg(p, RB_START), 32'd256, $sformatf("port %0d RB_START reset value", p));
      for (logic [7:0] offset = RESTARTS; offset <= RB_FILL; offset += 4) begin
        check_read(port_reg(p, offset), 32'h0, $sformatf("port %0d register 0x%02h reset value", p, offset));
      end
      check_read(port_reg(p, FSYN_WORD), NOMINAL_RESET, $sformatf("port %0d FSYN_WORD reset value", p));
    end
    for (int n = 0; n < LANES; n++) begin
      check_read(lane_reg(n, LANE_STATUS), 32'h8, $sformatf("lane %0d LANE_STATUS in rx reset", n), 32'hF);
      for (logic [7:0] offset = LTP_COUNT; offset <= LATENCY_MAX; offset += 4) begin
        check_read(lane_reg(n, offset), 32'h0, $sformatf("lane %0d register 0x%02h reset value", n, offset));
      end
    end

    // byte strobes
    axi_write(REG_SCRATCH, 32'hA5A5_5A5A);
    check_read(REG_SCRATCH, 32'hA5A5_5A5A, "SCRATCH");
    axi_write(REG_SCRATCH, 32'h1234_5678, 4'b0101);
    check_read(REG_SCRATCH, 32'hA534_5A78, "SCRATCH after strobes 0101");
    axi_write(REG_SCRATCH, 32'h0BAD_F00D, 4'b0000);
    check_read(REG_SCRATCH, 32'hA534_5A78, "SCRATCH after strobes 0000");
    axi_write(REG_SCRATCH, 32'hEE00_00DD, 4'b1001);
    check_read(REG_SCRATCH, 32'hEE34_5ADD, "SCRATCH after strobes 1001");
    axi_write(REG_SCRATCH | 12'h3, 32'h0000_FF00, 4'b0010);
    check_read(REG_SCRATCH | 12'h2, 32'hEE34_FFDD, "SCRATCH through address bits 1:0");
    check_read(REG_ID | 12'h1, ID_VALUE, "ID through address bits 1:0");
    axi_write(port_reg(1, H_TOTAL), 32'h0000_0ABC, 4'b0001);
    check_read(port_reg(1, H_TOTAL), 32'd1100 & 32'hFF00 | 32'hBC, "H_TOTAL after strobe 0001");

    // field widths
    axi_write(port_reg(0, H_ACTIVE), 32'hFFFF_FFFF);
    check_read(port_reg(0, H_ACTIVE), 32'h0000_FFFF, "H_ACTIVE width");
    axi_write(port_reg(0, H_SYNC), 32'hFFFF_FFFF);
    check_read(port_reg(0, H_SYNC), 32'hFFFF_FFFF, "H_SYNC width");
    axi_write(port_reg(1, V_TOTAL), 32'hFFFF_FFFF);
    check_read(port_reg(1, V_TOTAL), 32'h0000_FFFF, "V_TOTAL width");
    set_polarity(1, 2'b10);
    axi_write(port_reg(1, SYNC_POLARITY), 32'hFFFF_FFFE);
    check_read(port_reg(1, SYNC_POLARITY), 32'h2, "SYNC_POLARITY width");
    axi_write(port_reg(0, FSYN_GAIN), 32'hFFFF_FFFF);
    check_read(port_reg(0, FSYN_GAIN), 32'h001F_FFFF, "FSYN_GAIN width");
    axi_write(port_reg(1, RB_START), 32'hFFFF_FFFF);
    check_read(port_reg(1, RB_START), 32'h0000_FFFF, "RB_START width");
    axi_write(port_reg(0, FSYN_TARGET), 32'h7654_3210);
    check_read(port_reg(0, FSYN_TARGET), 32'h0000_3210, "FSYN_TARGET width");
    axi_write(REG_CONTROL, 32'hFFFF_FFFC);
    check_read(REG_CONTROL, 32'h0, "CONTROL width");

    // frequency word follows FSYN_NOMINAL while held
    set_nominal(1, 32'h5A5A_0001);
    repeat (80) @(negedge core_clk);
    if (fsyn_word[1] != 32'h5A5A_0001) begin
      fail("fsyn1_word did not follow FSYN_NOMINAL");
    end
    check_read(port_reg(1, FSYN_WORD), 32'h5A5A_0001, "FSYN_WORD after FSYN_NOMINAL");

    // read-only and unmapped addresses
    axi_write(REG_ID, 32'h0);
    check_read(REG_ID, ID_VALUE, "ID after a write");
    axi_write(port_reg(0, PORT_STATUS), 32'hFFFF_FFFF);
    check_read(port_reg(0, PORT_STATUS), 32'h0, "PORT_STATUS after a write");
    axi_write(port_reg(1, FSYN_WORD), 32'h0);
    check_read(port_reg(1, FSYN_WORD), 32'h5A5A_0001, "FSYN_WORD after a write");
    axi_write(lane_reg(4, LANE_STATUS), 32'hFFFF_FFFF);
    check_read(lane_reg(4, LANE_STATUS), 32'h8, "LANE_STATUS after a write", 32'hF);
    foreach (unmapped[i]) begin
      axi_write(unmapped[i], 32'hFFFF_FFFF);
      check_read(unmapped[i], 32'h0, $sformatf("unmapped 0x%03h", unmapped[i]));
    end

    // unmapped lane offsets, together setting every bit of reg_addr[7:2]
    for (int n = 0; n < LANES; n += 6) begin
      axi_write(lane_reg(n, LANE_SCRATCH), 32'h5CA7_C400 + 32'(n));
      foreach (lane_unmapped[i]) begin
        axi_write(lane_reg(n, lane_unmapped[i]), 32'hFFFF_FFFF);
        check_read(lane_reg(n, lane_unmapped[i]), 32'h0, $sformatf("lane %0d unmapped offset 0x%02h", n,
                                                                    lane_unmapped[i]));
      end
      check_read(lane_reg(n, LANE_SCRATCH), 32'h5CA7_C400 + 32'(n),
                 $sformatf("lane %0d SCRATCH after writes to unmapped offsets", n));
      check_read(lane_reg(n, LANE_STATUS), 32'h8, $sformatf("lane %0d LANE_STATUS after writes to unmapped offsets", n));
    end

    // lane scratch registers, written whole whatever the strobes
    for (int n = 0; n < LANES; n++) begin
      axi_write(lane_reg(n, LANE_SCRATCH), 32'h1111_1111 * 32'(n + 1), n == 3 ? 4'b0001 : 4'hF);
    end
    for (int n = 0; n < LANES; n++) begin
      check_read(lane_reg(n, LANE_SCRATCH), 32'h1111_1111 * 32'(n + 1), $sformatf("lane %0d SCRATCH", n));
    end

    // write and read in the same cycle, to the same address
    axi_write_and_read(REG_SCRATCH, 32'h600D_CAFE, REG_SCRATCH, value);
    if (value != 32'h600D_CAFE) begin
      fail($sformatf("same-cycle read of SCRATCH returned 0x%08h", value));
    end
    axi_write_and_read(lane_reg(5, LANE_SCRATCH), 32'h0F0F_5555, lane_reg(5, LANE_SCRATCH), value);
    if (value != 32'h0F0F_5555) begin
      fail($sformatf("same-cycle read of lane 5 SCRATCH returned 0x%08h", value));
    end
    axi_write_and_read(port_reg(1, H_SYNC), 32'h0003_0007, port_reg(1, H_SYNC), value);
    if (value != 32'h0003_0007) begin
      fail($sformatf("same-cycle read of port 1 H_SYNC returned 0x%08h", value));
    end
    axi_write_and_read(port_reg(0, RESTARTS), 32'h0, port_reg(0, RESTARTS), value);
    if (value != 32'h0) begin
      fail($sformatf("same-cycle read of RESTARTS returned 0x%08h", value));
    end
    for (int n = 0; n < LANES; n++) begin
      axi_write(lane_reg(n, LANE_SCRATCH), 32'h0);
    end

    // traffic, where a lane runs from its own SSB whether its port is enabled or not
    expected_lane = '{default: ANY};
    for (int n = 0; n < LANES; n++) begin
      #0.41;
      rx_rst_n[n] = 1'b1;
    end
    pix_rst_n = '1;
    for (int p = 0; p < PORTS; p++) begin
      gain[p] = 32'h0000_0410;
      target[p] = fsyn_target;
      program_port(p);
    end
    axi_write(REG_CONTROL, 32'h3);
    first = port_fed_position(0);
    fork
      wait_start(0, first + 1, first + 2, "first start");
      wait_start(1, first + 1, first + 2, "first start");
    join
    limit = $realtime + 10000.0;
    first = start_position(0);
    wait_frame_good(0, first, limit);
    wait_frame_good(1, first, limit);

    // read-clear counters
    for (int n = 0; n < LANES; n++) begin
      axi_read(lane_reg(n, LTP_COUNT), value);
      check_ltp_count(n, "");
      check_read(lane_reg(n, LTP_COUNT), value, $sformatf("lane %0d LTP_COUNT read again", n));
      axi_write(lane_reg(n, LTP_COUNT), 32'h0, 4'b0000);
      check_read(lane_reg(n, LTP_COUNT), 32'h0, $sformatf("lane %0d LTP_COUNT after a clear", n));
      check_read(lane_reg(n, LANE_STATUS), {18'd0, 6'(lane_offset[n]), 8'h03}, $sformatf("lane %0d LANE_STATUS", n),
                 32'h0000_3F0F);
      check_range(lane_reg(n, LATENCY_MAX), 1, 15, $sformatf("lane %0d LATENCY_MAX", n), count);
      wait_between_blocks(n / 4);
      axi_write(lane_reg(n, LATENCY_MAX), 32'hFFFF_FFFF);
      check_read(lane_reg(n, LATENCY_MAX), 32'h0, $sformatf("lane %0d LATENCY_MAX after a clear between blocks", n));
    end
    for (int p = 0; p < PORTS; p++) begin
      check_read(port_reg(p, PORT_STATUS), 32'h3F, $sformatf("port %0d PORT_STATUS running", p));
      check_range(port_reg(p, RB_FILL), 1, RB_ENTRIES, $sformatf("port %0d RB_FILL", p), count);
    end

    // a disable is not counted as a restart
    limit = $realtime + 10000.0;
    wait_frame_good(1, first + 1, limit);
    tolerant[1] = 1;
    expected_link[1] = ANY;
    for (int n = 4; n < 8; n++) begin
      expected_lane[n] = ANY;
    end
    axi_write(REG_CONTROL, 32'h1);
    repeat (40) @(negedge core_clk);
    expected_link[1] = LOW;
    check_read(port_reg(1, PORT_STATUS), 32'h0, "port 1 PORT_STATUS disabled", 32'h1);
    for (int n = 4; n < 8; n++) begin
      axi_write(lane_reg(n, LATENCY_MAX), 32'h0);
      check_read(lane_reg(n, LATENCY_MAX), 32'h0, $sformatf("lane %0d LATENCY_MAX cleared with no traffic", n));
    end
    repeat (300) @(negedge core_clk);
    axi_write(REG_CONTROL, 32'h3);
    count = port_fed_position(1) + 1;
    wait_start(1, count, count + 1, "after a disable");
    limit = $realtime + 12000.0;
    wait_frame_good(1, start_position(1), limit);
    tolerant[1] = 0;
    check_read(port_reg(1, RESTARTS), 32'h0, "port 1 RESTARTS after a disable");
    check_read(port_reg(1, UNDERFLOWS), 32'(underflows_seen[1]), "port 1 UNDERFLOWS");
    axi_write(port_reg(1, UNDERFLOWS), 32'h0);
    check_read(port_reg(1, UNDERFLOWS), 32'h0, "port 1 UNDERFLOWS after a clear");
    underflows_seen[1] = 0;

    // a start threshold above the buffer's size: the buffer fills and drops writes
    tolerant[0] = 2;
    expected_link[0] = ANY;
    for (int n = 0; n < 4; n++) begin
      expected_lane[n] = ANY;
    end
    axi_write(REG_CONTROL, 32'h2);
    axi_write(port_reg(0, RB_START), 32'd1000);
    axi_write(REG_CONTROL, 32'h3);
    first = port_fed_position(0) + 1;
    wait_start(0, first, first + 1, "with RB_START 1000");
    wait_word(0, first + 1, 400);
    check_range(port_reg(0, RB_FILL), 400, RB_ENTRIES, "port 0 RB_FILL with RB_START 1000", count);
    check_range(port_reg(0, PACKET_ERRORS), 1, 32'h7FFF_FFFF, "port 0 PACKET_ERRORS from a full buffer", count);
    expected_link[0] = ANY;
    for (int n = 0; n < 4; n++) begin
      expected_lane[n] = ANY;
    end
    axi_write(REG_CONTROL, 32'h2);
    axi_write(port_reg(0, RB_START), 32'(rb_start));
    axi_write(port_reg(0, PACKET_ERRORS), 32'h0);
    check_read(port_reg(0, PACKET_ERRORS), 32'h0, "port 0 PACKET_ERRORS after a clear");
    tolerant[0] = 1;
    axi_write(REG_CONTROL, 32'h3);
    first = port_fed_position(0) + 1;
    wait_start(0, first, first + 1, "after RB_START is restored");
    limit = $realtime + 12000.0;
    wait_frame_good(0, start_position(0), limit);
    tolerant[0] = 0;
    check_read(port_reg(0, PACKET_ERRORS), 32'h0, "port 0 PACKET_ERRORS with RB_START restored");
    check_read(port_reg(0, UNDERFLOWS), 32'(underflows_seen[0]), "port 0 UNDERFLOWS");
    check_read(port_reg(0, RESTARTS), 32'h0, "port 0 RESTARTS after disables");
  endtask

  // bit offset sweep: every trial moves each lane's offset by 7 bits in mid-traffic. An extra SR word
  // just before the next SSB settles the pair order, so that the restart that follows the relock
  // flushes before that SSB arrives and each trial takes one super-block.
  task automatic run_offsets(input int first_trial, input int trials);
    realtime limit;
    int q;
    int change_q;
    bring_up(2'b11);
    for (int p = 0; p < PORTS; p++) begin
      tolerant[p] = 1;
    end
    for (int trial = 0; trial < trials; trial++) begin
      if (trial == 0) begin
        change_q = 0;
        fork
          wait_start(0, 0, 1, "first offset");
          wait_start(1, 0, 1, "first offset");
        join
      end else begin
        change_q = port_fed_position(0);
        wait_word(0, change_q, 620);
        for (int p = 0; p < PORTS; p++) begin
          expected_link[p] = ANY;
        end
        expected_lane = '{default: ANY};
        for (int n = 0; n < LANES; n++) begin
          junk_pending[n] += 7;
          lane_offset[n] = (lane_offset[n] + 7) % 36;
          insert_position[n] = lane_skew[n] + training_words + change_q * SB_WORDS + 1000;
        end
        fork
          wait_start(0, change_q + 1, change_q + 2, $sformatf("offset trial %0d", first_trial + trial));
          wait_start(1, change_q + 1, change_q + 2, $sformatf("offset trial %0d", first_trial + trial));
        join
      end
      for (int n = 0; n < LANES; n++) begin
        check_read(lane_reg(n, LANE_STATUS), {18'd0, 6'(lane_offset[n]), 8'h03},
                   $sformatf("lane %0d LANE_STATUS at offset trial %0d", n, first_trial + trial), 32'h0000_3F0F);
      end
      limit = $realtime + 4000.0;
      fork
        wait_good_lines(0, 8, limit);
        wait_good_lines(1, 8, limit);
      join
      $display("%t offset trial %0d: ports started at positions %0d and %0d", $realtime, first_trial + trial,
               start_position(0), start_position(1));
    end
    for (int n = 0; n < LANES; n++) begin
      check_read(lane_reg(n, LOCK_LOSSES), 32'(trials - 1), $sformatf("lane %0d LOCK_LOSSES", n));
      check_ltp_count(n, "");
      check_read(lane_reg(n, LTP_ERRORS), expect_memory[24 + n], $sformatf("lane %0d LTP_ERRORS", n));
    end
    for (int p = 0; p < PORTS; p++) begin
      check_read(port_reg(p, UNDERFLOWS), 32'(underflows_seen[p]), $sformatf("port %0d UNDERFLOWS", p));
    end
  endtask

  // phases, +-300 ppm and skew: eight super-blocks in lockstep
  task automatic run_skew();
    int first [PORTS];
    realtime limit;
    bring_up(2'b11);
    fork
      wait_start(0, 1, 1, "first SSB");
      wait_start(1, 1, 1, "first SSB");
    join
    for (int p = 0; p < PORTS; p++) begin
      first[p] = start_position(p);
    end
    limit = $realtime + 40000.0;
    wait_frame_good(0, first[0] + 8, limit);
    wait_frame_good(1, first[1] + 8, limit);
    for (int p = 0; p < PORTS; p++) begin
      for (int q = first[p]; q <= first[p] + 8; q++) begin
        if (!good_position[p][q]) begin
          fail($sformatf("port %0d lost the frame of position %0d", p, q));
        end
      end
      check_port_registers(p, 0, 0, 0, 0, first[p], 1'b1);
    end
    for (int n = 0; n < LANES; n++) begin
      check_lane_registers(n, lane_offset[n], 1'b1, first[n / 4], 0, 1'b1);
    end
  endtask

  // Corrected code words back to back in all four interleaves, four errors in the last symbols of
  // every code word, and the first block after a restart. Lanes 1 and 6 each miss two marker slots in
  // a row, which restarts both ports, and the lane copies restart with them.
  task automatic run_latency();
    realtime limit;
    int q;
    bring_up(2'b11);
    fork
      wait_start(0, 0, 0, "SSB at position 0");
      wait_start(1, 0, 0, "SSB at position 0");
    join
    limit = $realtime + 30000.0;
    wait_frame_good(0, 4, limit);
    wait_frame_good(1, 4, limit);
    for (int p = 0; p < PORTS; p++) begin
      for (int position = 0; position <= 4; position++) begin
        if (!good_position[p][position]) begin
          fail($sformatf("port %0d frame of position %0d not shown as expected", p, position));
        end
      end
    end

    q = port_fed_position(0) < port_fed_position(1) ? port_fed_position(0) : port_fed_position(1);
    flip_position[1] = q + 1;
    flip_position[6] = q + 1;
    flip_mask[1] = 36'h0_0010_0000;
    flip_mask[6] = 36'h0_0000_4000;
    wait_word(0, q + 1, 10);
    wait_word(1, q + 1, 10);
    flip_position[1] = q + 2;
    flip_position[6] = q + 2;
    tolerant = '{2, 2};
    expected_link = '{ANY, ANY};
    expected_lane = '{default: ANY};
    limit = $realtime + 8000.0;
    wait_stop(0, limit);
    wait_stop(1, limit);
    tolerant = '{1, 1};
    fork
      wait_start(0, q + 3, q + 4, "after lane 1 missed two markers");
      wait_start(1, q + 3, q + 4, "after lane 6 missed two markers");
    join
    limit = $realtime + 12000.0;
    wait_frame_good(0, start_position(0), limit);
    wait_frame_good(1, start_position(1), limit);
    tolerant = '{0, 0};

    for (int p = 0; p < PORTS; p++) begin
      check_port_registers(p, 1, 1, 2, 2, 0, 1'b0);
    end
    for (int n = 0; n < LANES; n++) begin
      check_lane_registers(n, lane_offset[n], 1'b1, 0, 0, 1'b0);
    end
    print_latency();
  endtask

  // An unread lane keeps its SSB at the head, so its 64 entries take words 0 to 63 of that super-block
  // and word 64 overflows. Each unread lane stops its clock after word 63 and must show no overflow. Its
  // clock then runs one cycle at a time until the overflow shows, which must take the same number of
  // cycles on every lane.
  task automatic check_capacity();
    int unread [6] = '{0, 1, 3, 4, 6, 7};
    int first_steps = -1;
    int steps;
    logic [31:0] value;
    foreach (unread[i]) begin
      freeze_at[unread[i]] = 64;
    end
    foreach (unread[i]) begin
      while (!rx_clock_hold[unread[i]]) begin
        @(negedge core_clk);
      end
    end
    repeat (40) @(negedge core_clk);
    foreach (unread[i]) begin
      check_read(lane_reg(unread[i], LANE_STATUS), 32'h3,
                 $sformatf("lane %0d LANE_STATUS with words 0 to 63 written", unread[i]), 32'hF);
    end
    foreach (unread[i]) begin
      value = '0;
      for (steps = 1; steps <= 16 && !value[2]; steps++) begin
        rx_steps[unread[i]] = 1;
        while (rx_steps[unread[i]] > 0 || !rx_clk[unread[i]]) begin
          @(negedge core_clk);
        end
        repeat (12) @(negedge core_clk);
        axi_read(lane_reg(unread[i], LANE_STATUS), value);
      end
      steps--;
      if (!value[2]) begin
        fail($sformatf("lane %0d shows no overflow 16 cycles after word 64", unread[i]));
      end else if (first_steps < 0) begin
        first_steps = steps;
        $display("%t overflow shows %0d rx_clk cycles after word 64", $realtime, steps);
      end else if (steps != first_steps) begin
        fail($sformatf("lane %0d shows its overflow %0d cycles after word 64, lane 0 after %0d", unread[i], steps,
                       first_steps));
      end
      rx_clock_hold[unread[i]] = 1'b0;
    end
  endtask

  // lanes 2 and 5 noisy until after the first super-block, a dropped rx word on lane 1, and two
  // rejected marker slots on port 1
  task automatic run_faults();
    realtime limit;
    int q;
    garbage_until[2] = 4200.0;
    garbage_until[5] = 4200.0;
    bring_up(2'b11);
    fork
      wait_start(0, 1, 3, "lane 2 locking late");
      wait_start(1, 1, 3, "lane 5 locking late");
      begin
        check_capacity();

        // the other lanes run from their SSB but are not read while a lane of their port is down
        wait_word(1, 0, 600);
        for (int n = 0; n < LANES; n++) begin
          if (n == 2 || n == 5) begin
            check_read(lane_reg(n, LANE_STATUS), 32'h8, $sformatf("lane %0d LANE_STATUS while noisy", n), 32'hF);
          end else begin
            check_read(lane_reg(n, LANE_STATUS), 32'h7, $sformatf("lane %0d LANE_STATUS while unread", n), 32'hF);
          end
        end
        check_read(port_reg(0, PORT_STATUS), 32'h16, "port 0 PORT_STATUS while lane 2 is down", 32'h3F);
        check_read(port_reg(1, PORT_STATUS), 32'h1A, "port 1 PORT_STATUS while lane 5 is down", 32'h3F);
      end
    join
    limit = $realtime + 12000.0;
    q = start_position(1);
    wait_frame_good(1, q, limit);
    wait_frame_good(0, q, limit);

    q = port_fed_position(0);
    wait_word(0, q, 400);
    tolerant[0] = 2;
    expected_link[0] = ANY;
    for (int n = 0; n < 4; n++) begin
      expected_lane[n] = ANY;
    end
    drop_pending[1] = 1'b1;
    // lane 1 is a word out of step until the restart, and nothing from before it may show after it
    wait_stop(0, $realtime + 12000.0);
    tolerant[0] = 1;
    wait_start(0, q + 1, q + 4, "after a dropped word on lane 1");
    limit = $realtime + 12000.0;
    q = start_position(0);
    wait_frame_good(0, q, limit);
    wait_frame_good(1, q, limit);
    tolerant[0] = 0;

    // two consecutive rejected SSB slots on port 1, each with two lanes missing
    q = port_fed_position(1);
    wait_word(1, q, 900);
    flip_position[6] = q + 1;
    flip_position[7] = q + 1;
    flip_position[4] = q + 2;
    flip_position[5] = q + 2;
    for (int n = 4; n < 8; n++) begin
      flip_mask[n] = 36'h0_0010_0000;
    end
    // the first slot still shows SSB on lanes 4 and 5, so its super-block must descramble whole, and only
    // the restart at the second may break a frame
    tolerant[1] = 1;
    wait_word(1, q + 2, 0);
    expected_link[1] = ANY;
    for (int n = 4; n < 8; n++) begin
      expected_lane[n] = ANY;
    end
    wait_stop(1, $realtime + 4000.0);
    tolerant[1] = 1;
    wait_start(1, q + 3, q + 3, "after two rejected slots");
    limit = $realtime + 12000.0;
    q = start_position(1);
    wait_frame_good(1, q, limit);
    tolerant[1] = 0;

    check_port_registers(0, 1, 1, 2, 2, 0, 1'b0);
    check_port_registers(1, 1, 1, 2, 2, 0, 1'b0);
    for (int n = 0; n < LANES; n++) begin
      if (n == 2 || n == 5) begin
        check_read(lane_reg(n, LTP_COUNT), 32'h0, $sformatf("lane %0d LTP_COUNT after noise", n));
        check_read(lane_reg(n, LOCK_LOSSES), 32'h0, $sformatf("lane %0d LOCK_LOSSES after noise", n));
      end else begin
        check_lane_registers(n, lane_offset[n], 1'b1, 0, 0, n >= 4);
      end
    end
  endtask

  // Both ports' enables, written together. The value is taken once the bus is won, so that a write for
  // one port never restores a stale bit of the other.
  logic [1:0] port_enable = '0;

  task automatic write_control();
    axi_lock();
    @(negedge cfg_clk_out);
    axi_write_phase(REG_CONTROL, {30'd0, port_enable}, 4'hF);
    axi_busy = 1'b0;
  endtask

  // Takes the bus 1 to 24 pixel clocks before the given clock of the port's frame. A write planned
  // there then starts on time even when the other port's run has an access queued.
  task automatic lock_before(input int p, input int line, input int clock, output bit locked);
    realtime limit = $realtime + 8000.0;
    int distance;
    locked = 1'b0;
    do begin
      @(negedge pix_clk[p]);
      distance = (line - line_index[p]) * shown[p].h_total + clock - clock_index[p];
    end while (!(video_state[p] == FRAME && distance > 0 && distance <= 24) && $realtime < limit);
    if ($realtime >= limit) begin
      fail($sformatf("port %0d showed no line %0d clock %0d within 8 us", p, line, clock));
      return;
    end
    axi_lock();
    locked = 1'b1;
  endtask

  // disables the port and enables it again at line 10 of a frame, so that frame underflows once
  task automatic break_frame(input int p, input int frames);
    int q;
    while (!(video_state[p] == FRAME && line_index[p] == 10)) begin
      @(negedge pix_clk[p]);
    end
    tolerant[p] = 1;
    expect_port(p, ANY);
    q = port_fed_position(p);
    port_enable[p] = 1'b0;
    write_control();
    port_enable[p] = 1'b1;
    write_control();
    wait_start(p, q + 1, q + 2, "after a disable in mid-frame");
    q = start_position(p);
    wait_frame_good(p, q, $realtime + 12000.0);
    tolerant[p] = 0;
    for (int i = 1; i < frames; i++) begin
      wait_frame_good(p, q + i, $realtime + 6000.0);
    end
  endtask

  task automatic pixel_reset_count(input int p, input realtime low_time, input int underflows);
    int q;
    int found;
    if (underflows_seen[p] != underflows) begin
      fail($sformatf("port %0d showed %0d underflows before its pixel reset, expected %0d", p, underflows_seen[p],
                     underflows));
    end
    check_read(port_reg(p, UNDERFLOWS), 32'(underflows_seen[p]),
               $sformatf("port %0d UNDERFLOWS before a pixel reset", p));
    q = port_fed_position(p);
    #0.71;
    pix_rst_n[p] = 1'b0;
    #(low_time);
    pix_rst_n[p] = 1'b1;
    #200.0;
    check_read(port_reg(p, UNDERFLOWS), 32'(underflows_seen[p]),
               $sformatf("port %0d UNDERFLOWS 200 ns after a %0.0f ns pixel reset, from a count of %0d", p, low_time,
                         underflows));
    wait_frame_after(p, q, $realtime + 8000.0, found);
    if (found < 0) begin
      fail($sformatf("port %0d showed no frame after its pixel reset", p));
    end
  endtask

  // a pixel reset must not add to UNDERFLOWS, whatever the count of underflows since the last one
  task automatic underflow_reset(input int p);
    break_frame(p, 2);
    pixel_reset_count(p, 15.0, 1);

    axi_write(port_reg(p, UNDERFLOWS), 32'h0);
    underflows_seen[p] = 0;
    break_frame(p, 1);
    pixel_reset_count(p, 300.0, 1);

    axi_write(port_reg(p, UNDERFLOWS), 32'h0);
    underflows_seen[p] = 0;
    break_frame(p, 1);
    break_frame(p, 1);
    pixel_reset_count(p, 15.0, 2);
  endtask

  // waits for a good frame of any position after q
  task automatic wait_frame_after(input int p, input int q, input realtime limit, output int found);
    found = -1;
    while (found < 0 && $realtime < limit) begin
      @(negedge pix_clk[p]);
      for (int position = q + 1; position < POSITIONS; position++) begin
        if (good_position[p][position]) begin
          found = position;
        end
      end
    end
  endtask

  // The port runs a longer timing, is disabled in mid-frame and gets a shorter one while the stopped
  // frame is beyond the new total. It is enabled again once that frame has ended in the old timing.
  task automatic change_timing(input int p, input int stop_line, input int write_line, input int write_clock,
                               input timing_t next);
    int q;
    int found;
    bit locked;
    realtime limit;
    q = start_position(p);
    wait_frame_good(p, q, $realtime + 12000.0);
    if (!good_position[p][q]) begin
      return;
    end
    lock_before(p, stop_line, write_clock, locked);
    if (!locked) begin
      return;
    end
    while (!(video_state[p] == FRAME && line_index[p] == stop_line && clock_index[p] == write_clock)) begin
      @(negedge pix_clk[p]);
    end
    tolerant[p] = 1;
    expect_port(p, ANY);
    port_enable[p] = 1'b0;
    @(negedge cfg_clk_out);
    axi_write_phase(REG_CONTROL, {30'd0, port_enable}, 4'hF);
    axi_busy = 1'b0;

    lock_before(p, write_line, write_clock, locked);
    if (!locked) begin
      return;
    end
    while (!(line_index[p] >= write_line && clock_index[p] == write_clock)) begin
      @(negedge pix_clk[p]);
    end
    @(negedge cfg_clk_out);
    axi_write_phase(port_reg(p, H_TOTAL), 32'(next.h_total), 4'hF);
    @(negedge cfg_clk_out);
    axi_write_phase(port_reg(p, V_TOTAL), 32'(next.v_total), 4'hF);
    @(negedge cfg_clk_out);
    axi_write_phase(port_reg(p, H_SYNC), {16'(next.h_sync_width), 16'(next.h_sync_start)}, 4'hF);
    @(negedge cfg_clk_out);
    axi_write_phase(port_reg(p, V_SYNC), {16'(next.v_sync_width), 16'(next.v_sync_start)}, 4'hF);
    axi_busy = 1'b0;
    programmed[p] = next;
    while (video_state[p] == FRAME) begin
      @(negedge pix_clk[p]);
    end

    // the next SSB (3.1 us), RB_START entries (0.6 us), one frame of the new timing (3.1 us) and margin
    q = port_fed_position(p);
    port_enable[p] = 1'b1;
    write_control();
    limit = $realtime + 8000.0;
    wait_frame_after(p, q, limit, found);
    if (found < 0) begin
      fail($sformatf("port %0d showed no frame of the new timing within 8 us of the enable", p));
      return;
    end
    expect_port(p, HIGH);
    tolerant[p] = 0;
    wait_frame_good(p, found + 1, $realtime + 4000.0);
  endtask

  // stops the port, waits for its last frame to end and leaves it stopped for new settings
  task automatic stop_port(input int p);
    tolerant[p] = 1;
    expect_port(p, ANY);
    port_enable[p] = 1'b0;
    write_control();
    wait_stop(p, $realtime + 4000.0);
    while (video_state[p] == FRAME) begin
      @(negedge pix_clk[p]);
    end
  endtask

  function automatic int update_cycles(input logic [31:0] value);
    return 39 + 7 * ($countones(value[7:0]) + $countones(value[15:8])) + int'(value[20:16]);
  endfunction

  function automatic logic [31:0] pi_word(input logic [31:0] value, input longint error, input longint sum);
    longint product = longint'(value[7:0]) * error + longint'(value[15:8]) * sum;
    return nominal[0] + 32'(product >>> value[20:16]);
  endfunction

  // waits for the next fsyn0_load, and returns once the monitor has counted its cycle
  task automatic wait_fsyn_load(output longint cycle, output logic [31:0] word);
    do begin
      @(negedge core_clk);
    end while (!fsyn_load[0]);
    word = fsyn_word[0];
    @(posedge core_clk);
    cycle = core_cycle;
  endtask

  // FSYN_GAIN written while an update of port 0 is in progress: the update uses the values of its
  // sample cycle. Port 0 restarts with FSYN_TARGET 512 and RB_START 500, and its lanes then stop for good.
  task automatic fsyn_gain_write();
    localparam logic [31:0] OLD_GAIN = 32'h0014_F16F;
    localparam logic [31:0] NEW_GAIN = 32'h000E_DA2D;
    int q;
    int fill;
    int value;
    longint error;
    longint sum;
    longint cycle;
    longint sample;
    logic [31:0] word;
    logic [31:0] expected;

    // a target of 512 against a still fill of about 200 entries builds a large integral in a few updates
    stop_port(0);
    target[0] = RB_ENTRIES;
    axi_write(port_reg(0, FSYN_TARGET), 32'(RB_ENTRIES));
    axi_write(port_reg(0, RB_START), 32'd500);
    q = port_fed_position(0);
    port_enable[0] = 1'b1;
    write_control();
    wait_start(0, q + 1, q + 2, "with RB_START 500");
    tolerant[0] = 0;

    // port 0's lanes stop after the first block, so its fill stays below RB_START and nothing is read
    q = start_position(0);
    for (int n = 0; n < 4; n++) begin
      freeze_at[n] = q * SB_WORDS + 300;
    end
    for (int n = 0; n < 4; n++) begin
      while (!rx_clock_hold[n]) begin
        @(negedge core_clk);
      end
    end
    repeat (200) @(negedge core_clk);
    axi_read(port_reg(0, RB_FILL), word);
    fill = int'(word);
    repeat (10) wait_fsyn_load(cycle, word);
    check_range(port_reg(0, RB_FILL), fill, fill, "port 0 RB_FILL with its lanes stopped", value);
    if (fill == 0 || fill >= 500) begin
      fail($sformatf("port 0 RB_FILL %0d with its lanes stopped, expected 1 to 499", fill));
    end
    error = longint'(fill) - RB_ENTRIES;

    // with the reset gains the monitor follows the integral exactly
    wait_fsyn_load(cycle, word);
    @(negedge core_clk);
    @(posedge core_clk);
    sum = integral[0];
    expected = pi_word(gain[0], error, sum);
    if (word != expected) begin
      fail($sformatf("fsyn0_word 0x%08h with a still fill of %0d, expected 0x%08h (integral %0d)", word, fill,
                     expected, sum));
    end
    // The monitor expects updates 1,024 cycles apart, so its reference moves with the update's length,
    // which the gains set.
    sample = cycle - update_cycles(gain[0]) + FSYN_PERIOD;
    last_update_cycle[0] += update_cycles(OLD_GAIN) - update_cycles(gain[0]);
    gain[0] = OLD_GAIN;
    axi_write(port_reg(0, FSYN_GAIN), OLD_GAIN);

    // The bus is held from 40 cycles before the sample, so that an access of port 1 cannot delay the
    // write, which reaches the register seven core cycles after it starts.
    while (core_cycle < sample - 40) begin
      @(negedge core_clk);
    end
    axi_lock();
    while (core_cycle < sample + 24) begin
      @(negedge core_clk);
    end
    fork
      begin
        @(negedge cfg_clk_out);
        axi_write_phase(port_reg(0, FSYN_GAIN), NEW_GAIN, 4'hF);
        axi_busy = 1'b0;
      end
      begin
        wait_fsyn_load(cycle, word);
        last_update_cycle[0] = sample + update_cycles(NEW_GAIN);
      end
    join
    gain[0] = NEW_GAIN;
    sum += error;
    expected = pi_word(OLD_GAIN, error, sum);
    if (word != expected) begin
      fail($sformatf("fsyn0_word 0x%08h from a sample 31 cycles before a FSYN_GAIN write, expected 0x%08h %s", word,
                     expected, $sformatf("with the old gains (error %0d, integral %0d)", error, sum)));
    end

    wait_fsyn_load(cycle, word);
    sum += error;
    expected = pi_word(NEW_GAIN, error, sum);
    if (word != expected) begin
      fail($sformatf("fsyn0_word 0x%08h from the next update, expected 0x%08h %s", word, expected,
                     $sformatf("with the new gains (error %0d, integral %0d)", error, sum)));
    end
  endtask

  // The port leaves a pixel reset with 57 lines a frame, is disabled at line 1 of its first frame and is
  // enabled 180 ns later with 35 lines. The new data's first frame start then reaches the pixel FIFO
  // about 2 us before the stopped frame ends, and the 704 entries of its frame do not fit the buffer.
  // Frames of the new data whose marker slot comes before the stopped frame ends may be lost. The
  // generator then waits for a frame start as after reset, so the first frame whose slot comes later
  // and the two after it must be shown whole, with no underflow and no dropped write. Pixels shown
  // with DE high must match throughout.
  task automatic late_frame_start(input int p);
    timing_t standard = programmed[p];
    timing_t tall = programmed[p];
    realtime limit;
    realtime disable_time;
    realtime end_time;
    int q;
    int ends;
    int required;
    logic [31:0] packet_errors;
    tall.v_total = 57;

    axi_write(port_reg(p, UNDERFLOWS), 32'h0);
    underflows_seen[p] = 0;
    tolerant[p] = 1;
    #0.71;
    pix_rst_n[p] = 1'b0;
    axi_write(port_reg(p, V_TOTAL), 32'(tall.v_total));
    programmed[p] = tall;
    repeat (4) @(negedge pix_clk[p]);
    pix_rst_n[p] = 1'b1;

    limit = $realtime + 8000.0;
    while (!(video_state[p] == FRAME && line_index[p] == 1 && clock_index[p] == 4) && $realtime < limit) begin
      @(negedge pix_clk[p]);
    end
    if (video_state[p] != FRAME || shown[p].v_total != tall.v_total) begin
      fail($sformatf("port %0d showed no frame of %0d lines within 8 us of its pixel reset", p, tall.v_total));
      return;
    end

    // disable, new timing, enable
    ends = frames_ended[p];
    disable_time = $realtime;
    expect_port(p, ANY);
    q = port_fed_position(p);
    port_enable[p] = 1'b0;
    write_control();
    axi_write(port_reg(p, V_TOTAL), 32'(standard.v_total));
    programmed[p] = standard;
    if ($realtime < disable_time + 180.0) begin
      #(disable_time + 180.0 - $realtime);
    end
    port_enable[p] = 1'b1;
    write_control();
    wait_start(p, q + 1, q + 2, "180 ns after a disable at line 1");

    limit = $realtime + 8000.0;
    while (frames_ended[p] == ends && $realtime < limit) begin
      @(negedge pix_clk[p]);
    end
    end_time = $realtime;
    required = start_position(p);
    while (port_marker_time(p, required) != 0 && port_marker_time(p, required) < end_time) begin
      required++;
    end

    while (!good_position[p][required] && $realtime < end_time + 12000.0) begin
      @(negedge pix_clk[p]);
    end
    if (!good_position[p][required]) begin
      fail($sformatf("port %0d did not show the frame of position %0d whole, %s (ended at %0.0f ns)", p, required,
                     "the first to follow its stopped frame", end_time));
    end
    tolerant[p] = 0;
    check_read(port_reg(p, UNDERFLOWS), 32'(underflows_seen[p]),
               $sformatf("port %0d UNDERFLOWS after the frame of position %0d", p, required));
    axi_read(port_reg(p, PACKET_ERRORS), packet_errors);
    for (int i = 1; i <= 2; i++) begin
      wait_frame_good(p, required + i, $realtime + 4000.0);
    end
    check_read(port_reg(p, UNDERFLOWS), 32'(underflows_seen[p]),
               $sformatf("port %0d UNDERFLOWS two frames after the frame of position %0d", p, required));
    check_read(port_reg(p, PACKET_ERRORS), packet_errors,
               $sformatf("port %0d PACKET_ERRORS two frames after the frame of position %0d", p, required));
  endtask

  // Port 0 starts on 36 clocks a line and 35 lines a frame, is stopped and given 26 clocks and 40 lines,
  // then is stopped again and given the case's 26 and 35, and ends with the FSYN_GAIN write. Port 1
  // meanwhile breaks frames, takes pixel resets and is then stopped in a frame that outlasts a
  // super-block by about 2 us.
  task automatic run_video_registers();
    timing_t standard = '{h_active, h_total, h_sync_start, h_sync_width, v_active, v_total, v_sync_start, v_sync_width};
    timing_t longer = standard;
    programmed[0].h_total = 36;
    programmed[0].h_sync_start = 30;
    longer.v_total = 40;
    longer.v_sync_start = 36;
    longer.v_sync_width = 2;
    port_enable = 2'b11;
    bring_up(port_enable);
    fork
      wait_start(0, 0, 0, "first start");
      wait_start(1, 0, 0, "first start");
    join
    fork
      begin
        change_timing(0, 1, 2, 28, longer);
        change_timing(0, 10, 36, 0, standard);
        fsyn_gain_write();
      end
      begin
        underflow_reset(1);
        late_frame_start(1);
      end
    join
  endtask

  // frame starts that wait at the pixel FIFO's head in a stopped frame

  localparam real PIX_PERIOD = 3.367;
  localparam real SB_PERIOD = 3.0 * SB_WORDS;

  // RB_FILL shortly before the stopped frame ends
  task automatic read_fill_before(input int p, input realtime end_time, output int fill);
    logic [31:0] value;
    fill = -1;
    if (end_time - 80.0 < $realtime + 20.0) begin
      return;
    end
    #(end_time - 80.0 - $realtime);
    axi_read(port_reg(p, RB_FILL), value);
    fill = int'(value);
  endtask

  // The port leaves a pixel reset with a V_TOTAL that ends its first frame the given time after the new
  // data's first frame start reaches the head, is disabled at line 1 of that frame and is enabled 180 ns
  // later with the case's timing. The frame starts of both reach the head equally long after their
  // markers, so the wait is the stopped frame's length less a super-block. The frame that waited may be
  // lost, and the next one must be shown whole.
  task automatic stop_and_wait(input int p, input realtime wait_time);
    timing_t standard = programmed[p];
    timing_t stopped = programmed[p];
    realtime line_time = standard.h_total * PIX_PERIOD;
    realtime limit;
    realtime disable_time;
    realtime end_time;
    logic [31:0] packet_errors;
    logic [31:0] value;
    int q;
    int fill;

    // the reset ends long before the next frame start leaves the lanes
    stopped.v_total = int'((wait_time + SB_PERIOD) / line_time);
    q = port_fed_position(p) + 1;
    wait_word(p, q, 0);
    #0.71;
    pix_rst_n[p] = 1'b0;
    if (stopped.v_total != standard.v_total) begin
      axi_write(port_reg(p, V_TOTAL), 32'(stopped.v_total));
    end
    programmed[p] = stopped;
    repeat (4) @(negedge pix_clk[p]);
    pix_rst_n[p] = 1'b1;
    axi_read(port_reg(p, PACKET_ERRORS), packet_errors);

    limit = $realtime + 6000.0;
    while (!(video_state[p] == FRAME && line_index[p] == 1 && clock_index[p] >= 4) && $realtime < limit) begin
      @(negedge pix_clk[p]);
    end
    if (video_state[p] != FRAME || frame_position[p] != q || shown[p].v_total != stopped.v_total) begin
      fail($sformatf("port %0d showed no frame of position %0d with %0d lines after its pixel reset", p, q,
                     stopped.v_total));
      return;
    end
    end_time = frame_start_time[p] + stopped.v_total * line_time;

    disable_time = $realtime;
    expect_port(p, ANY);
    port_enable[p] = 1'b0;
    write_control();
    if (stopped.v_total != standard.v_total) begin
      axi_write(port_reg(p, V_TOTAL), 32'(standard.v_total));
    end
    programmed[p] = standard;
    if ($realtime < disable_time + 180.0) begin
      #(disable_time + 180.0 - $realtime);
    end
    port_enable[p] = 1'b1;
    write_control();
    wait_start(p, q + 1, q + 1, "180 ns after a stop at line 1");

    read_fill_before(p, end_time, fill);
    wait_frame_good(p, q + 2, $realtime + 12000.0);
    axi_read(port_reg(p, PACKET_ERRORS), value);
    if (value > packet_errors + 1) begin
      fail($sformatf("port %0d PACKET_ERRORS grew from %0d to %0d with a wait of %0.0f ns", p, packet_errors,
                     value, wait_time));
    end
    $display("%t port %0d: stopped frame of %0d lines, wait %0.0f ns, RB_FILL %0d shortly before its end, %s",
             $realtime, p, stopped.v_total, wait_time, fill,
             $sformatf("position %0d %s, PACKET_ERRORS +%0d", q + 1, good_position[p][q + 1] ? "shown" : "lost",
                       value - packet_errors));
  endtask

  task automatic wait_sweep(input int p, input realtime step);
    wait_frame_good(p, start_position(p), $realtime + 8000.0);
    tolerant[p] = 1;
    for (int i = p; i < 12; i += 2) begin
      stop_and_wait(p, i * step);
    end
  endtask

  // Twelve waits from 0 to 1.5 times the time that 512 - RB_START entries take at the source's mean rate
  // (1,671 ns), alternating between the ports. They follow the reset_rx_pix run, whose restarts of port 0
  // the final counts include.
  task automatic frame_start_waits();
    realtime step;
    step = 1.5 * (RB_ENTRIES - rb_start) * SB_PERIOD / entries_per_frame / 11.0;
    fork
      wait_sweep(0, step);
      wait_sweep(1, step);
    join
    check_port_registers(0, 1, 2, 0, 0, 0, 1'b0);
    check_port_registers(1, 0, 0, 0, 0, 0, 1'b0);
  endtask

  // lane 7 repeats one character in mid-traffic and keeps valid headers at the wrong half of the word
  task automatic half_word_slip();
    realtime limit;
    int q;
    int found;
    int restarts;
    limit = $realtime + 12000.0;
    wait_frame_good(1, 1, limit);
    check_read(port_reg(1, RESTARTS), 32'h0, "port 1 RESTARTS before the slip");

    // the slip falls in the super-block before an SSB
    q = port_fed_position(1) + 1;
    if (!is_ssb(q + 1)) begin
      q++;
    end
    slip_position[7] = lane_skew[7] + training_words + q * SB_WORDS + 500;
    wait_word(1, q, 400);
    tolerant[1] = 2;
    expected_link[1] = ANY;
    for (int n = 4; n < 8; n++) begin
      expected_lane[n] = ANY;
    end
    while (slip_position[7] >= 0) begin
      @(negedge rx_clk[7]);
    end

    wait_frame_after(1, q, $realtime + 20000.0, found);
    if (found < 0) begin
      fail("port 1 showed no good frame within 20 us of the half-word slip on lane 7");
    end
    check_read(lane_reg(7, LANE_STATUS), 32'h3, "lane 7 LANE_STATUS after the slip", 32'hF);
    check_read(port_reg(1, PORT_STATUS), 32'h3F, "port 1 PORT_STATUS after the slip", 32'h3F);
    check_range(port_reg(1, RESTARTS), 0, 3, "port 1 RESTARTS after the slip", restarts);
    if (found < 0) begin
      return;
    end

    // the port must stay up from here on
    tolerant[1] = 0;
    expected_link[1] = HIGH;
    for (int n = 4; n < 8; n++) begin
      expected_lane[n] = HIGH;
    end
    limit = $realtime + 7000.0;
    wait_frame_good(1, found + 2, limit);
    check_read(port_reg(1, RESTARTS), 32'(restarts), "port 1 RESTARTS two frames after it ran again");
    check_read(lane_reg(7, LANE_STATUS), 32'h3, "lane 7 LANE_STATUS two frames after it ran again", 32'hF);
  endtask

  // Lanes 0 and 2 each get one bit wrong in the SSB slot of position 3, which is rejected. Super-block 3
  // carries the tail of frame 2 and the head of frame 3, and frame 4 follows an SR. Port 1 runs clean
  // through frame 5, its counters are read, and lane 7 then slips by half a word.
  task automatic run_link_damage();
    int first [PORTS];
    realtime limit;
    flip_position[0] = 3;
    flip_mask[0] = 36'h0_0000_0020;
    flip_position[2] = 3;
    flip_mask[2] = 36'h0_4000_0000;
    bring_up(2'b11);
    fork
      wait_start(0, 1, 1, "first SSB after an SR");
      wait_start(1, 1, 1, "first SSB after an SR");
    join
    for (int p = 0; p < PORTS; p++) begin
      first[p] = start_position(p);
    end
    limit = $realtime + 25000.0;
    fork
      begin
        wait_frame_good(0, 5, limit);
        for (int q = 1; q <= 5; q++) begin
          if (!good_position[0][q]) begin
            fail($sformatf("port 0 frame of position %0d not shown as sent", q));
          end
        end
        check_port_registers(0, 0, 0, 1, 1, first[0], 1'b1);
        for (int n = 0; n < 4; n++) begin
          check_lane_registers(n, lane_offset[n], 1'b1, first[0], 0, 1'b1);
        end
      end
      begin
        wait_frame_good(1, 5, limit);
        check_port_registers(1, 0, 0, 0, 0, first[1], 1'b1);
        for (int n = 4; n < 8; n++) begin
          check_lane_registers(n, lane_offset[n], 1'b1, first[1], 0, 1'b1);
        end
        half_word_slip();
      end
    join
    check_read(port_reg(0, RESTARTS), 32'h0, "port 0 RESTARTS");
  endtask

  // settings of each run

  task automatic set_defaults();
    for (int n = 0; n < LANES; n++) begin
      src_position[n] = 0;
      bit_buffer[n] = '0;
      bit_count[n] = 0;
      junk_pending[n] = 0;
      drop_pending[n] = 1'b0;
      insert_position[n] = -1;
      for (int q = 0; q < POSITIONS; q++) begin
        marker_time[n][q] = 0;
      end
      lane_ppm[n] = 0.0;
      lane_phase[n] = 0.29 * n;
      lane_skew[n] = n % 4;
      lane_offset[n] = 0;
      flip_position[n] = -1;
      flip_mask[n] = '0;
      slip_position[n] = -1;
      garbage_until[n] = 0;
      fed_position[n] = -1;
      rx_missed[n] = 0;
      rx_steps[n] = 0;
      freeze_at[n] = -1;
      extra_symbols[n] = 0;
      extra_violations[n] = 0;
      expected_lane[n] = LOW;
    end
    for (int p = 0; p < PORTS; p++) begin
      pix_phase[p] = 0.77 * p + 0.1;
      expected_link[p] = LOW;
      last_position[p] = -1;
      last_update_cycle[p] = -1;
      wanted_polarity[p] = 2'b11;
      wanted_gain[p] = 32'h0000_0410;
      link_high_cycles[p] = 0;
      link_low_cycles[p] = 0;
      link_rises[p] = 0;
      link_rise_time[p] = 0;
      lanes_lag_cycles[p] = 0;
      pix_low_core[p] = 0;
      pix_high_core[p] = 0;
      fsyn_previous[p] = NOMINAL_RESET;
      fsyn_load_previous[p] = 1'b0;
      fsyn_change_pending[p] = 1'b0;
      pi_pending[p] = 1'b0;
      integral[p] = 0;
      fsyn_updates[p] = 0;
      nominal_settle[p] = 0;
      video_state[p] = IDLE;
      line_index[p] = 0;
      clock_index[p] = 0;
      frame_position[p] = -1;
      expected_underflow[p] = -1;
      frame_underflow[p] = 1'b0;
      frame_bad[p] = 1'b0;
      line_bad[p] = 1'b0;
      line_in_frame[p] = 1'b0;
      previous_line_good[p] = 1'b0;
      previous_line_start[p] = 0;
      frame_start_time[p] = 0;
      tolerant[p] = 0;
      video_reset_cycles[p] = 0;
      video_free_cycles[p] = 0;
      underflows_seen[p] = 0;
      frames_ended[p] = 0;
      frames_good[p] = 0;
      good_lines[p] = 0;
      run_lines[p] = 0;
      run_start[p] = 0;
      run_end[p] = 0;
      best_lines[p] = 0;
      best_rate[p] = 0.0;
      video_errors[p] = 0;
      for (int q = 0; q < POSITIONS; q++) begin
        good_position[p][q] = 1'b0;
      end
    end
    reset_register_copies();
  endtask

  initial begin
    real period;
    if ($value$plusargs("test=%s", test_name)) begin
    end
    if ($value$plusargs("period_ns=%f", period)) begin
      core_period = period;
    end
    // delays the lane copies' east-edge probe, to see the latency checks fail
    if ($value$plusargs("latency_delay=%d", latency_delay)) begin
    end
    $timeformat(-9, 3, " ns", 12);
    set_defaults();
    case (test_name)
      "workload": begin
        case_name = "workload";
        for (int n = 0; n < LANES; n++) begin
          lane_ppm[n] = 266.0;
          lane_phase[n] = 0.37 * n;
          lane_skew[n] = 3 * (n % 4);
        end
        wanted_polarity[1] = 2'b10;
      end
      "errors": begin
        case_name = "errors";
        wanted_polarity[0] = 2'b01;
        wanted_gain = '{32'h0000_0103, 32'h0000_2001};
      end
      "reset_core", "reset_rx_pix", "faults": begin
        case_name = "sweep";
      end
      "registers": begin
        case_name = "sweep";
        // the training must come after the register checks that need the lanes down
        for (int n = 0; n < LANES; n++) begin
          lane_skew[n] = 2000 + n % 4;
        end
      end
      "offsets_low", "offsets_high": begin
        case_name = "sweep";
        for (int n = 0; n < LANES; n++) begin
          lane_offset[n] = (5 * n + (test_name == "offsets_high" ? 18 : 0)) % 36;
          lane_phase[n] = 0.41 * n;
        end
        wanted_polarity[0] = 2'b00;
        // lanes 3 and 7 (offsets 15 and 35) hunt through 15 and 17 offsets inside the LTP run, where
        // no other offset may lock
        if (test_name == "offsets_low") begin
          late_lanes = 8'h88;
        end
      end
      "skew": begin
        case_name = "workload";
        lane_ppm = '{300.0, -300.0, 120.0, -200.0, -300.0, -300.0, -300.0, -300.0};
        lane_skew = '{0, 36, 12, 25, 0, 3, 6, 9};
        lane_phase = '{0.0, 1.1, 2.3, 0.6, 0.0, 0.75, 1.5, 2.25};
        wanted_gain = '{32'h0003_1028, 32'h0002_0C08};
        // 288 corrected symbols and 360 code violations on lane 0, so that its counters pass 255
        damage_lane = 0;
        damage_first = 1;
        damage_last = 9;
      end
      "video_registers": begin
        case_name = "sweep";
      end
      "link_damage": begin
        case_name = "workload";
      end
      "latency": begin
        case_name = "latency";
        for (int n = 0; n < LANES; n++) begin
          lane_ppm[n] = 266.0;
          lane_phase[n] = 0.43 * n;
          lane_skew[n] = 3 * (n % 4);
        end
      end
      default: begin
        fail({"unknown test ", test_name});
        finish_run();
      end
    endcase
    for (int n = 0; n < LANES; n++) begin
      junk_pending[n] = lane_offset[n];
    end
    load_case();
    configured = 1'b1;
    $display("test %s: case %s, core period %0.3f ns", test_name, case_name, core_period);

    case (test_name)
      "workload": run_workload();
      "errors": run_errors();
      "reset_core": run_reset_core();
      "reset_rx_pix": run_reset_rx_pix();
      "registers": run_registers();
      "offsets_low": run_offsets(0, 18);
      "offsets_high": run_offsets(18, 18);
      "skew": run_skew();
      "faults": run_faults();
      "latency": run_latency();
      "video_registers": run_video_registers();
      "link_damage": run_link_damage();
      default: ;
    endcase

    for (int p = 0; p < PORTS; p++) begin
      string shown;
      shown = "";
      for (int q = 0; q < POSITIONS; q++) begin
        if (good_position[p][q]) begin
          shown = {shown, $sformatf(" %0d", q)};
        end
      end
      $display("port %0d: %0d good frames (positions%s), %0d underflows, %0d fsyn updates", p, frames_good[p],
               shown, underflows_seen[p], fsyn_updates[p]);
    end
    finish_run();
  end

  initial begin
    wait (configured);
    if (test_name != "latency") begin
      #300.0;
      latency_on = 1'b0;
    end
  end

  // watchdog
  initial begin
    real limit_us = 200.0;
    wait (configured);
    if (test_name == "offsets_low" || test_name == "offsets_high") begin
      limit_us = 400.0;
    end
    #(limit_us * 1000.0);
    fail($sformatf("watchdog: run %s still going after %0.0f us", test_name, limit_us));
    finish_run();
  end

endmodule
