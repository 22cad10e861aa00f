`timescale 1ns / 1ps

module latency_lane #(
  parameter int LANE = 0
) (
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        rx_clk,
  input  logic        rx_rst_n,
  input  logic [35:0] rx_data,
  input  logic        scan_clk,
  input  logic        restart,
  input  int          probe_delay,
  output int          worst,
  output int          blocks,
  output int          start_blocks,
  output int          start_worst,
  output int          flagged_blocks,
  output int          flagged_worst,
  output int          corrected_blocks,
  output int          corrected_worst,
  output int          register_checks,
  output int          failures
);

  localparam int SB_WORDS = 1021;
  localparam int BLOCK_WORDS = 255;
  localparam int DATA_WORDS = 251;
  localparam int BOUND = 16;
  // lane_read is taken by the lane's input register and the read is issued one cycle later
  localparam int READ_STAGES = 2;
  localparam int RESTART_QUIET = 8;
  localparam int SSB_ANSWER = 3;
  localparam int PRINT_LIMIT = 10;
  localparam logic [31:0] SSB_PAYLOAD = 32'h2DD2_2DD2;
  localparam logic [7:0] CORRECTED_SYMBOLS = 8'h10;
  localparam logic [7:0] LATENCY_MAX = 8'h20;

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

  frl_lane u_lane (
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

  initial begin
    worst = 0;
    blocks = 0;
    start_blocks = 0;
    start_worst = 0;
    flagged_blocks = 0;
    flagged_worst = 0;
    corrected_blocks = 0;
    corrected_worst = 0;
    register_checks = 0;
    failures = 0;
  end

  function automatic void fail(input string text);
    failures++;
    if (failures <= PRINT_LIMIT) begin
      $display("%t MISMATCH latency lane %0d: %s", $realtime, LANE, text);
    end
  endfunction

  function automatic int larger(input int a, input int b);
    return a > b ? a : b;
  endfunction

  // cycle count, moved by the port process at the rising edge
  longint cycle = 0;

  // block ends: the cycle lane_read asked for word 254, and where that word stands
  typedef struct {
    longint read_cycle;
    int     superblock;
    int     block;
  } block_end_t;

  block_end_t block_ends [$];
  bit         awaiting_marker = 1'b1;
  int         out_position = 0;

  // latencies since LATENCY_MAX was last cleared
  int  window_worst = 0;
  int  window_blocks = 0;
  int  window_latencies [$];
  bit  register_pending = 1'b0;

  // port: start when the lane is up, credits, reads at most every second cycle, SSB answers
  typedef enum {
    HOLD,
    QUIET,
    READING
  } port_state_t;

  port_state_t port_state = HOLD;
  int  credits = 0;
  int  quiet = 0;
  int  reads = 0;
  int  ssb_wait = 0;
  bit  restart_seen = 1'b0;
  bit  restart_request = 1'b0;

  function automatic void forget();
    block_ends.delete();
    awaiting_marker = 1'b1;
  endfunction

  always @(posedge core_clk) begin
    int position;
    cycle++;
    lane_read <= 1'b0;
    lane_restart <= 1'b0;
    lane_ssb <= 1'b0;
    if (restart && !restart_seen) begin
      restart_request = 1'b1;
    end
    restart_seen = restart;

    if (core_rst) begin
      port_state = HOLD;
      credits = 0;
      ssb_wait = 0;
      restart_request = 1'b0;
      forget();
    end else begin
      case (port_state)
        HOLD: begin
          if (lane_status[0] && !lane_status[3]) begin
            lane_restart <= 1'b1;
            port_state = QUIET;
            quiet = RESTART_QUIET;
            credits = 0;
            reads = 0;
            restart_request = 1'b0;
            forget();
          end
        end
        QUIET: begin
          quiet--;
          if (quiet == 0) begin
            port_state = READING;
          end
        end
        default: begin
          if (restart_request || lane_status[3] || lane_status[2]) begin
            port_state = HOLD;
          end else begin
            if (lane_credit) begin
              credits++;
            end
            if (credits > 0 && !lane_read) begin
              position = reads % SB_WORDS;
              lane_read <= 1'b1;
              credits--;
              if (position != 0 && position % BLOCK_WORDS == 0) begin
                block_ends.push_back('{cycle, reads / SB_WORDS, position / BLOCK_WORDS - 1});
              end
              reads++;
            end
          end
        end
      endcase
    end

    if (ssb_wait != 0) begin
      ssb_wait--;
      if (ssb_wait == 0) begin
        lane_ssb <= 1'b1;
      end
    end
  end

  // east edge, sampled at the falling edge and delayed by probe_delay cycles for the bad-input check
  typedef struct {
    bit          valid;
    logic [31:0] data;
    logic [1:0]  ctrl;
    bit          marker;
    bit          uncorrectable;
  } edge_word_t;

  edge_word_t edge_line [$];

  always @(negedge core_clk) begin
    edge_word_t now;
    edge_line.push_back('{lane_valid === 1'b1, lane_data, lane_ctrl, lane_marker === 1'b1,
                          lane_uncorrectable === 1'b1});
    if (edge_line.size() <= probe_delay) begin
      now = '{1'b0, '0, '0, 1'b0, 1'b0};
    end else begin
      now = edge_line.pop_front();
    end

    // words from before a restart may still leave while the port starts again
    if (core_rst || port_state != READING) begin
      now.valid = 1'b0;
    end

    if (now.valid && now.marker) begin
      if (!awaiting_marker && out_position != 4 * DATA_WORDS) begin
        fail($sformatf("marker slot after %0d data words", out_position));
      end
      if (now.ctrl == 2'b11 && now.data == SSB_PAYLOAD) begin
        ssb_wait = SSB_ANSWER;
      end
      if (!awaiting_marker) begin
        register_pending = 1'b1;
      end
      awaiting_marker = 1'b0;
      out_position = 0;
    end else if (now.valid && !awaiting_marker) begin
      if (out_position >= 4 * DATA_WORDS) begin
        fail($sformatf("data word %0d of a super-block", out_position));
      end else if (out_position % DATA_WORDS == 0) begin
        measure(out_position / DATA_WORDS, now.uncorrectable);
      end
      out_position++;
    end
  end

  function automatic void measure(input int block, input bit flagged);
    block_end_t last;
    int latency;
    if (block_ends.size() == 0) begin
      fail($sformatf("block %0d left before its word 254 was read", block));
      return;
    end
    last = block_ends.pop_front();
    if (last.block != block) begin
      fail($sformatf("block %0d left where block %0d of super-block %0d ended", block, last.block,
                     last.superblock));
      return;
    end
    latency = int'(cycle - last.read_cycle) - READ_STAGES;
    if (latency > BOUND) begin
      fail($sformatf("super-block %0d block %0d: correction latency %0d cycles, above the bound of %0d",
                     last.superblock, block, latency, BOUND));
    end
    blocks++;
    worst = larger(worst, latency);
    if (last.superblock == 0 && block == 0) begin
      start_blocks++;
      start_worst = larger(start_worst, latency);
    end
    if (flagged) begin
      flagged_blocks++;
      flagged_worst = larger(flagged_worst, latency);
    end
    window_blocks++;
    window_worst = larger(window_worst, latency);
    window_latencies.push_back(latency);
  endfunction

  // After each marker slot LATENCY_MAX must equal the largest latency measured since it was last
  // cleared, less one, and CORRECTED_SYMBOLS tells which blocks had corrections. Both are then
  // cleared. No block starts to leave within some hundred cycles of a marker slot.
  task automatic access_register(input bit write, input logic [7:0] address, output logic [31:0] value);
    int wait_cycles = 0;
    @(posedge core_clk);
    reg_req <= 1'b1;
    reg_write <= write;
    reg_addr <= address;
    @(posedge core_clk);
    reg_req <= 1'b0;
    while (!reg_ack && wait_cycles < 10) begin
      @(posedge core_clk);
      wait_cycles++;
    end
    value = reg_rdata;
    if (!reg_ack) begin
      fail($sformatf("no reg_ack for register %h", address));
    end
  endtask

  initial begin
    logic [31:0] value;
    int measured;
    int expected;
    int latencies [$];
    forever begin
      @(posedge core_clk);
      if (register_pending) begin
        measured = window_blocks;
        expected = window_worst - 1;
        latencies = window_latencies;
        register_pending = 1'b0;
        window_blocks = 0;
        window_worst = 0;
        window_latencies.delete();

        access_register(1'b0, LATENCY_MAX, value);
        if (measured > 0) begin
          register_checks++;
          if (value != 32'(expected)) begin
            fail($sformatf("LATENCY_MAX read %0d, expected %0d from a measured latency of %0d cycles", value,
                           expected, expected + 1));
          end
        end

        access_register(1'b0, CORRECTED_SYMBOLS, value);
        if (value != 0) begin
          corrected_blocks += latencies.size();
          foreach (latencies[i]) begin
            corrected_worst = larger(corrected_worst, latencies[i]);
          end
        end

        access_register(1'b1, LATENCY_MAX, value);
        access_register(1'b1, CORRECTED_SYMBOLS, value);
      end
    end
  end

endmodule
