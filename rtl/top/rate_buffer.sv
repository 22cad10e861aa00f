module rate_buffer (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         flush,
  input  logic         realign,
  input  logic [15:0]  start_fill,
  input  logic         entry_valid,
  input  logic [121:0] entry,
  input  logic [3:0]   fifo_count,
  output logic         fifo_write,
  output logic [121:0] fifo_entry,
  output logic [9:0]   fill,
  output logic         overflow
);

  localparam int FIFO_DEPTH = 8;

  typedef enum logic [1:0] {
    SEEK,
    FILL,
    PASS
  } state_t;

  state_t       state_q;
  logic [8:0]   write_ptr_q;
  logic [8:0]   read_ptr_q;
  logic         full;
  logic         start_reached_q;
  logic         write_now;
  logic         read_now;
  logic [3:0]   in_flight;
  logic         fifo_room;
  logic         below_depth_q;
  logic         below_last_q;
  logic [9:0]   fill_up;
  logic [9:0]   fill_down;
  logic         restart;

  logic [1:0]   bank_ce_q;
  logic [1:0]   bank_we_q;
  logic [7:0]   bank_addr_q [2];
  logic [127:0] write_data_q;
  logic [127:0] bank_rdata [2];
  logic         write_data_clk;

  logic         read_s1_q;
  logic         read_s2_q;
  logic         read_bank_s1_q;
  logic         read_bank_s2_q;
  logic         fifo_entry_clk;

  // fill counts every entry written and not yet read, so full is its top bit
  assign full = fill[9];

  always_comb begin
    write_now = 1'b0;
    if (!flush && entry_valid && !full) begin
      write_now = state_q != SEEK || entry[121];
    end
  end

  assign overflow = !flush && entry_valid && full;

  // a realignment drops the contents and seeks the next frame start as after a flush
  assign restart = flush || realign;

  assign fill_up = fill + 10'd1;
  assign fill_down = fill - 10'd1;

  // The fifo occupancy is registered. Only a read issued since then can have raised it.
  assign in_flight = {3'd0, read_s1_q} + {3'd0, read_s2_q} + {3'd0, fifo_write};

  always_ff @(posedge clk) begin
    if (rst || restart) begin
      below_depth_q <= 1'b0;
      below_last_q <= 1'b0;
    end else begin
      below_depth_q <= fifo_count + in_flight < 4'(FIFO_DEPTH);
      below_last_q <= fifo_count + in_flight < 4'(FIFO_DEPTH - 1);
    end
  end

  assign fifo_room = read_s1_q ? below_last_q : below_depth_q;

  // a write has the bank first, and a read of the same bank waits a cycle
  assign read_now = !flush && state_q == PASS && fill != 10'd0 && fifo_room &&
                    !(write_now && write_ptr_q[0] == read_ptr_q[0]);

  always_ff @(posedge clk) begin
    if (rst || restart) begin
      state_q <= SEEK;
      write_ptr_q <= 9'd0;
      read_ptr_q <= 9'd0;
      fill <= 10'd0;
      start_reached_q <= 1'b0;
    end else begin
      start_reached_q <= {6'd0, fill} >= start_fill;
      if (write_now) begin
        write_ptr_q <= write_ptr_q + 9'd1;
      end
      if (read_now) begin
        read_ptr_q <= read_ptr_q + 9'd1;
      end
      if (write_now && !read_now) begin
        fill <= fill_up;
      end else if (!write_now && read_now) begin
        fill <= fill_down;
      end
      case (state_q)
        SEEK: begin
          if (write_now) begin
            state_q <= FILL;
          end
        end
        FILL: begin
          // the frame-start entry stays at the head until enough follows it
          if (start_reached_q || full) begin
            state_q <= PASS;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // bank inputs
  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      if (rst || restart) begin
        bank_ce_q[bank] <= 1'b0;
        bank_we_q[bank] <= 1'b0;
      end else begin
        bank_ce_q[bank] <= (write_now && write_ptr_q[0] == bank[0]) || (read_now && read_ptr_q[0] == bank[0]);
        bank_we_q[bank] <= write_now && write_ptr_q[0] == bank[0];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      if (write_now && write_ptr_q[0] == bank[0]) begin
        bank_addr_q[bank] <= write_ptr_q[8:1];
      end else begin
        bank_addr_q[bank] <= read_ptr_q[8:1];
      end
    end
  end

  clock_gate u_write_data_gate (
    .clk     (clk),
    .enable  (write_now),
    .scan_en (scan_en),
    .gclk    (write_data_clk)
  );

  always_ff @(posedge write_data_clk) begin
    write_data_q <= {6'd0, entry};
  end

  sram_sp_256x128 u_bank0 (
    .clk   (clk),
    .ce    (bank_ce_q[0]),
    .we    (bank_we_q[0]),
    .addr  (bank_addr_q[0]),
    .wdata (write_data_q),
    .rdata (bank_rdata[0])
  );

  sram_sp_256x128 u_bank1 (
    .clk   (clk),
    .ce    (bank_ce_q[1]),
    .we    (bank_we_q[1]),
    .addr  (bank_addr_q[1]),
    .wdata (write_data_q),
    .rdata (bank_rdata[1])
  );

  // read data to the pixel fifo
  always_ff @(posedge clk) begin
    if (rst || restart) begin
      read_s1_q <= 1'b0;
      read_s2_q <= 1'b0;
      fifo_write <= 1'b0;
    end else begin
      read_s1_q <= read_now;
      read_s2_q <= read_s1_q;
      fifo_write <= read_s2_q;
    end
  end

  always_ff @(posedge clk) begin
    read_bank_s1_q <= read_ptr_q[0];
    read_bank_s2_q <= read_bank_s1_q;
  end

  clock_gate u_fifo_entry_gate (
    .clk     (clk),
    .enable  (read_s2_q),
    .scan_en (scan_en),
    .gclk    (fifo_entry_clk)
  );

  always_ff @(posedge fifo_entry_clk) begin
    if (read_bank_s2_q) begin
      fifo_entry <= bank_rdata[1][121:0];
    end else begin
      fifo_entry <= bank_rdata[0][121:0];
    end
  end

endmodule
