`timescale 1ns / 1ps

module frl_lane_pins_tb;

  localparam int SB_WORDS = 1021;
  localparam int DATA_WORDS = 1004;
  localparam int RING = 32;
  localparam int HELD_SUPERBLOCKS = 17;
  localparam logic [17:0] SR_CHAR = {8'h1E, 8'hE1, 2'b10};
  localparam logic [17:0] SSB_CHAR = {8'h2D, 8'hD2, 2'b10};
  localparam logic [31:0] SSB_PAYLOAD = 32'h2DD2_2DD2;

  localparam logic [7:0] LANE_STATUS = 8'h00;
  localparam logic [7:0] CODE_VIOLATIONS = 8'h0C;
  localparam logic [7:0] CORRECTED_SYMBOLS = 8'h10;
  localparam logic [7:0] UNCORRECTABLE = 8'h14;
  localparam logic [7:0] LOCK_LOSSES = 8'h18;

  real core_period = 1.0;
  string test_name = "hold";

  logic        rx_clk = 1'b0;
  logic        rx_rst_n = 1'b0;
  logic [35:0] rx_data = '0;
  logic        core_clk = 1'b0;
  logic        core_rst = 1'b1;
  logic        scan_clk = 1'b0;
  logic [31:0] lane_data;
  logic        lane_valid;
  logic [1:0]  lane_ctrl;
  logic        lane_marker;
  logic        lane_uncorrectable;
  logic        lane_credit;
  logic        lane_read = 1'b0;
  logic        lane_restart = 1'b0;
  logic        lane_ssb = 1'b0;
  logic [3:0]  lane_status;
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic [3:0]  scan_out;

  frl_lane dut (
    .rx_clk             (rx_clk),
    .rx_rst_n           (rx_rst_n),
    .rx_data            (rx_data),
    .core_clk           (core_clk),
    .core_rst           (core_rst),
    .lane_data          (lane_data),
    .lane_valid         (lane_valid),
    .lane_ctrl          (lane_ctrl),
    .lane_marker        (lane_marker),
    .lane_uncorrectable (lane_uncorrectable),
    .lane_credit        (lane_credit),
    .lane_read          (lane_read),
    .lane_restart       (lane_restart),
    .lane_ssb           (lane_ssb),
    .lane_status        (lane_status),
    .reg_req            (reg_req),
    .reg_write          (reg_write),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_ack            (reg_ack),
    .reg_rdata          (reg_rdata),
    .scan_clk           (scan_clk),
    .test_mode          (1'b0),
    .scan_en            (1'b0),
    .scan_in            (4'd0),
    .scan_out           (scan_out)
  );

  // clocks
  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period)) begin
      core_period = period;
    end
    forever begin
      #(core_period / 2.0);
      core_clk = !core_clk;
    end
  end

  always #1.5 rx_clk = !rx_clk;
  always #5.0 scan_clk = !scan_clk;

  int errors = 0;

  task automatic fail(input string text);
    errors++;
    if (errors <= 20) begin
      $display("%t MISMATCH %s", $realtime, text);
    end
  endtask

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d checks failed", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // GF(2^8) arithmetic, the generator with roots alpha^0 to alpha^3, and the damage pattern
  logic [7:0] generator [4];
  logic [7:0] damage [4];

  function automatic logic [7:0] gf_mul(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] product = 8'd0;
    logic [7:0] x = a;
    for (int i = 0; i < 8; i++) begin
      if (b[i]) begin
        product ^= x;
      end
      x = x[7] ? ((x << 1) ^ 8'h1D) : (x << 1);
    end
    return product;
  endfunction

  function automatic void root_product(input int first, output logic [7:0] poly [5]);
    logic [7:0] root = 8'd1;
    poly = '{8'd1, 8'd0, 8'd0, 8'd0, 8'd0};
    for (int j = 0; j < first; j++) begin
      root = gf_mul(root, 8'd2);
    end
    for (int j = first; j < 4; j++) begin
      for (int k = 4; k >= 1; k--) begin
        poly[k] = poly[k - 1] ^ gf_mul(poly[k], root);
      end
      poly[0] = gf_mul(poly[0], root);
      root = gf_mul(root, 8'd2);
    end
  endfunction

  // (x + alpha)(x + alpha^2)(x + alpha^3) added to the parity symbols gives the syndromes
  // (S0, 0, 0, 0), which the decoder must call uncorrectable, and leaves the data symbols intact
  initial begin
    logic [7:0] poly [5];
    root_product(0, poly);
    for (int k = 0; k < 4; k++) begin
      generator[k] = poly[k];
    end
    root_product(1, poly);
    for (int k = 0; k < 4; k++) begin
      damage[k] = poly[k];
    end
  end

  // transmitter
  logic [17:0] char_queue [$];
  bit          bit_queue [$];
  int          tx_offset = 0;
  int          tx_chars = 0;
  bit          tx_started = 1'b0;
  int          tx_superblock = 0;
  logic [15:0] tx_lfsr;
  bit          damage_all = 1'b0;
  logic [31:0] expected [RING][DATA_WORDS];

  function automatic logic [15:0] scramble(input logic [15:0] payload);
    logic [15:0] result;
    for (int j = 0; j < 16; j++) begin
      result[j] = payload[j] ^ tx_lfsr[15];
      tx_lfsr = {tx_lfsr[14:0], tx_lfsr[15] ^ tx_lfsr[4] ^ tx_lfsr[3] ^ tx_lfsr[2]};
    end
    return result;
  endfunction

  function automatic void push_random(input int count);
    for (int i = 0; i < count; i++) begin
      char_queue.push_back({16'($urandom), 2'b01});
    end
  endfunction

  function automatic void push_superblock();
    int slot = tx_superblock % RING;
    tx_lfsr = 16'hFFFF;
    char_queue.push_back(SSB_CHAR);
    char_queue.push_back(SSB_CHAR);
    for (int block = 0; block < 4; block++) begin
      logic [7:0] parity [4][4];
      for (int cw = 0; cw < 4; cw++) begin
        for (int p = 0; p < 4; p++) begin
          parity[cw][p] = 8'd0;
        end
      end
      for (int m = 0; m < 251; m++) begin
        logic [31:0] plain;
        logic [15:0] sent_a;
        logic [15:0] sent_b;
        logic [7:0]  symbols [4];
        plain = (block == 0 && m == 0) ? {16'hA5A5 ^ 16'(tx_superblock), 16'(tx_superblock)} : $urandom;
        expected[slot][block * 251 + m] = plain;
        sent_a = scramble(plain[15:0]);
        sent_b = scramble(plain[31:16]);
        char_queue.push_back({sent_a, 2'b01});
        char_queue.push_back({sent_b, 2'b01});
        symbols = '{sent_a[7:0], sent_a[15:8], sent_b[7:0], sent_b[15:8]};
        for (int cw = 0; cw < 4; cw++) begin
          logic [7:0] feedback = symbols[cw] ^ parity[cw][3];
          parity[cw][3] = parity[cw][2] ^ gf_mul(feedback, generator[3]);
          parity[cw][2] = parity[cw][1] ^ gf_mul(feedback, generator[2]);
          parity[cw][1] = parity[cw][0] ^ gf_mul(feedback, generator[1]);
          parity[cw][0] = gf_mul(feedback, generator[0]);
        end
      end
      if (damage_all) begin
        for (int cw = 0; cw < 4; cw++) begin
          for (int p = 0; p < 4; p++) begin
            parity[cw][p] ^= damage[p];
          end
        end
      end
      for (int p = 3; p >= 0; p--) begin
        char_queue.push_back({parity[1][p], parity[0][p], 2'b01});
        char_queue.push_back({parity[3][p], parity[2][p], 2'b01});
      end
    end
    tx_superblock++;
  endfunction

  // random data to lock on and one SR pair to fix the pair order, then super-blocks
  always @(negedge rx_clk) begin
    logic [35:0] word;
    if (!tx_started) begin
      tx_started = 1'b1;
      for (int i = 0; i < tx_offset; i++) begin
        bit_queue.push_back(1'($urandom));
      end
      push_random(400);
      char_queue.push_back(SR_CHAR);
      char_queue.push_back(SR_CHAR);
      push_random(40);
    end
    while (bit_queue.size() < 36) begin
      logic [17:0] character;
      if (char_queue.size() == 0) begin
        push_superblock();
      end
      character = char_queue.pop_front();
      tx_chars++;
      for (int i = 0; i < 18; i++) begin
        bit_queue.push_back(character[i]);
      end
    end
    for (int i = 0; i < 36; i++) begin
      word[i] = bit_queue.pop_front();
    end
    rx_data <= word;
  end

  // port: credits, reads at most every second cycle, an SSB answer three cycles after each SSB slot
  int credits = 0;
  int credit_ignore = 0;
  int reads = 0;
  int read_limit = -1;
  bit restart_request = 1'b0;
  int ssb_delay = 0;

  always @(posedge core_clk) begin
    lane_restart <= 1'b0;
    lane_read <= 1'b0;
    lane_ssb <= 1'b0;
    if (core_rst) begin
      credits = 0;
      reads = 0;
    end else if (restart_request) begin
      restart_request = 1'b0;
      lane_restart <= 1'b1;
      credits = 0;
      credit_ignore = 8;
      reads = 0;
    end else begin
      if (credit_ignore != 0) begin
        credit_ignore--;
      end else if (lane_credit) begin
        credits++;
      end
      if (credits > 0 && !lane_read && (read_limit < 0 || reads < read_limit)) begin
        lane_read <= 1'b1;
        credits--;
        reads++;
      end
    end
    if (ssb_delay != 0) begin
      ssb_delay--;
      if (ssb_delay == 0) begin
        lane_ssb <= 1'b1;
      end
    end
    if (!core_rst && lane_valid && lane_marker && lane_data == SSB_PAYLOAD) begin
      ssb_delay = 3;
    end
  end

  // output checker: the first data word of a super-block names it
  bit checking = 1'b0;
  bit last_marker = 1'b0;
  bit synced = 1'b0;
  bit seen_marker = 1'b0;
  int grace = 0;
  int rx_superblock = 0;
  int position = 0;
  int superblocks_verified = 0;

  task automatic checker_restart(input int cycles);
    synced = 1'b0;
    seen_marker = 1'b0;
    checking = 1'b1;
    grace = cycles;
  endtask

  task automatic check_data(input int index);
    logic [31:0] wanted = expected[rx_superblock % RING][index];
    if (lane_marker || lane_ctrl != 2'b00 || lane_data != wanted) begin
      fail($sformatf("super-block %0d word %0d is %h ctrl %b marker %b, expected %h", rx_superblock, index,
                     lane_data, lane_ctrl, lane_marker, wanted));
    end
    if (lane_uncorrectable != damage_all) begin
      fail($sformatf("super-block %0d word %0d uncorrectable flag %b", rx_superblock, index, lane_uncorrectable));
    end
  endtask

  always @(posedge core_clk) begin
    if (grace != 0) begin
      grace--;
    end else if (lane_valid && checking) begin
      if (!seen_marker) begin
        if (!lane_marker || lane_data != SSB_PAYLOAD || lane_ctrl != 2'b11) begin
          fail($sformatf("first word %h ctrl %b is not the SSB slot", lane_data, lane_ctrl));
        end
        seen_marker = 1'b1;
      end else if (!synced) begin
        if (lane_data[31:16] != (16'hA5A5 ^ lane_data[15:0])) begin
          fail($sformatf("first data word %h does not name a super-block", lane_data));
        end
        rx_superblock = int'(lane_data[15:0]);
        synced = 1'b1;
        check_data(0);
        position = 2;
      end else if (position == 0) begin
        if (!lane_marker || lane_data != SSB_PAYLOAD || lane_ctrl != 2'b11) begin
          fail($sformatf("super-block %0d slot is %h ctrl %b marker %b", rx_superblock, lane_data, lane_ctrl,
                         lane_marker));
        end
        position = 1;
        if (last_marker) begin
          checking = 1'b0;
        end
      end else begin
        check_data(position - 1);
        position++;
        if (position == DATA_WORDS + 1) begin
          position = 0;
          rx_superblock++;
          superblocks_verified++;
        end
      end
    end
  end

  // register bus
  task automatic reg_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] result);
    int cycles = 0;
    @(posedge core_clk);
    reg_req <= 1'b1;
    reg_write <= write;
    reg_addr <= address;
    reg_wdata <= data;
    @(posedge core_clk);
    reg_req <= 1'b0;
    while (!reg_ack && cycles < 10) begin
      @(posedge core_clk);
      cycles++;
    end
    result = reg_rdata;
    if (!reg_ack) begin
      fail($sformatf("no reg_ack for register %h", address));
    end
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] mask, input logic [31:0] value);
    logic [31:0] got;
    reg_access(1'b0, address, 32'd0, got);
    if ((got & mask) != value) begin
      fail($sformatf("register %h reads %h, expected %h under mask %h", address, got, value, mask));
    end
  endtask

  task automatic wait_superblocks(input int count, input int limit_us);
    int target = superblocks_verified + count;
    int limit = limit_us * 1000;
    while (superblocks_verified < target && limit > 0) begin
      @(posedge core_clk);
      limit--;
    end
    if (superblocks_verified < target) begin
      fail($sformatf("%0d of %0d super-blocks verified", count - (target - superblocks_verified), count));
      finish_run();
    end
  endtask

  task automatic wait_status(input int bit_index, input logic level, input int limit_cycles);
    int limit = limit_cycles;
    while (lane_status[bit_index] != level && limit > 0) begin
      @(posedge core_clk);
      limit--;
    end
    if (lane_status[bit_index] != level) begin
      fail($sformatf("lane_status[%0d] not %b within %0d cycles", bit_index, level, limit_cycles));
      finish_run();
    end
  endtask

  task automatic start_lane();
    repeat (4) @(posedge rx_clk);
    rx_rst_n = 1'b1;
    repeat (20) @(posedge core_clk);
    core_rst <= 1'b0;
    checking = 1'b1;
  endtask

  // overflow with reads stopped at a marker slot, then reads resumed without a restart: the slot must
  // still be the first word out, since the words after the 64th are dropped and never overwrite it.
  // Every code word is uncorrectable, so UNCORRECTABLE passes 255 on the way.
  task automatic run_hold();
    damage_all = 1'b1;
    tx_offset = 11;
    read_limit = SB_WORDS * HELD_SUPERBLOCKS;
    start_lane();

    while (reads < read_limit) begin
      @(posedge core_clk);
    end
    repeat (40) @(posedge core_clk);
    expect_register(UNCORRECTABLE, 32'hFFFF_FFFF, 16 * HELD_SUPERBLOCKS);
    expect_register(CORRECTED_SYMBOLS, 32'hFFFF_FFFF, 32'd0);
    expect_register(CODE_VIOLATIONS, 32'hFFFF_FFFF, 32'd0);

    wait_status(2, 1'b1, 1000);
    repeat (30) @(posedge rx_clk);
    for (int limit = 0; (!synced || position != 0) && limit < 1000; limit++) begin
      @(posedge core_clk);
    end
    if (!synced || position != 0) begin
      fail($sformatf("reads stopped at word %0d of a super-block", position));
    end
    last_marker = 1'b1;
    read_limit = -1;
    for (int limit = 0; checking && limit < 2000; limit++) begin
      @(posedge core_clk);
    end
    if (checking) begin
      fail("held marker slot never left");
    end

    restart_request = 1'b1;
    last_marker = 1'b0;
    checker_restart(12);
    wait_superblocks(2, 12);
    expect_register(LANE_STATUS, 32'h0000_3F0F, {18'd0, 6'd11, 8'h03});
  endtask

  // LANE_STATUS[13:8] holds still while the lane is down, at 0 before the first lock. A negative
  // held value takes the first read as the one to hold.
  task automatic check_hunt_offset(input int held, input int reads_wanted);
    logic [31:0] value;
    int down_reads = 0;
    for (int attempt = 0; attempt < 400 && down_reads < reads_wanted; attempt++) begin
      reg_access(1'b0, LANE_STATUS, 32'd0, value);
      if (value[0] == 1'b0) begin
        if (held < 0) begin
          held = int'(value[13:8]);
        end
        down_reads++;
        if (int'(value[13:8]) != held) begin
          fail($sformatf("LANE_STATUS %h while the lane is down, offset field was %0d", value, held));
        end
      end
    end
    if (down_reads < reads_wanted) begin
      fail($sformatf("only %0d LANE_STATUS reads while the lane was down", down_reads));
    end
  endtask

  task automatic run_hunt();
    tx_offset = 23;
    start_lane();
    check_hunt_offset(0, 40);
    wait_superblocks(1, 20);
    expect_register(LANE_STATUS, 32'h0000_3F0F, {18'd0, 6'd23, 8'h03});

    // 60 words of zeros break the lock
    @(negedge rx_clk);
    for (int i = 0; i < 120; i++) begin
      char_queue.push_front(18'd0);
    end
    checking = 1'b0;
    wait_status(3, 1'b1, 1000);
    repeat (4) @(posedge core_clk);
    checker_restart(0);
    check_hunt_offset(-1, 30);

    wait_superblocks(1, 20);
    expect_register(LANE_STATUS, 32'h0000_3F0F, {18'd0, 6'd23, 8'h03});
    expect_register(LOCK_LOSSES, 32'hFFFF_FFFF, 32'd1);
  endtask

  function automatic void push_pairs(ref logic [17:0] block [$], input int count, input bit bad_a, input bit bad_b);
    for (int i = 0; i < count; i++) begin
      block.push_back({16'($urandom), bad_a ? 2'b00 : 2'b01});
      block.push_back({16'($urandom), bad_b ? 2'b00 : 2'b01});
    end
  endfunction

  // A split SR pair drops the lock at a known word, so the relock 32 words later starts the check
  // window at a known word too. The first window after it then holds exactly 16 bad headers, the
  // last two of them in its last two words, and the next window none.
  task automatic run_window();
    logic [17:0] block [$];
    tx_offset = 25;
    start_lane();
    wait_superblocks(1, 20);
    expect_register(LOCK_LOSSES, 32'hFFFF_FFFF, 32'd0);

    // split SR pair
    block.push_back({16'($urandom), 2'b01});
    block.push_back(SR_CHAR);
    block.push_back(SR_CHAR);
    block.push_back({16'($urandom), 2'b01});

    // relock, then the two windows
    push_pairs(block, 32, 1'b0, 1'b0);
    push_pairs(block, 7, 1'b1, 1'b1);
    push_pairs(block, 23, 1'b0, 1'b0);
    push_pairs(block, 2, 1'b1, 1'b0);
    push_pairs(block, 32, 1'b0, 1'b0);

    // At an offset of 18 or more the transmitter has sent an odd number of characters. A filler
    // character then goes at each end of the block to start it on a character A and to keep the
    // pair order of the stream after it.
    @(negedge rx_clk);
    if (tx_chars % 2 == 1) begin
      block.push_front({16'($urandom), 2'b01});
      block.push_back({16'($urandom), 2'b01});
    end
    for (int i = block.size() - 1; i >= 0; i--) begin
      char_queue.push_front(block[i]);
    end
    checking = 1'b0;
    wait_status(3, 1'b1, 1000);
    repeat (4) @(posedge core_clk);
    checker_restart(0);

    wait_superblocks(1, 20);
    // one loss at the split pair, one at the end of the window
    expect_register(LANE_STATUS, 32'h0000_3F0F, {18'd0, 6'd25, 8'h03});
    expect_register(LOCK_LOSSES, 32'hFFFF_FFFF, 32'd2);
  endtask

  initial begin
    $timeformat(-9, 3, " ns", 12);
    if ($value$plusargs("test=%s", test_name)) begin
    end
    $display("test %s, core period %0.3f ns", test_name, core_period);
    case (test_name)
      "hold": run_hold();
      "hunt": run_hunt();
      "window": run_window();
      default: fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

  initial begin
    #200_000;
    fail("watchdog: run still going after 200 us");
    finish_run();
  end

endmodule
