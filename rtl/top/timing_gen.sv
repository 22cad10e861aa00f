module timing_gen (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic [15:0]  h_active,
  input  logic [15:0]  h_total,
  input  logic [15:0]  h_sync_start,
  input  logic [15:0]  h_sync_width,
  input  logic [15:0]  v_active,
  input  logic [15:0]  v_total,
  input  logic [15:0]  v_sync_start,
  input  logic [15:0]  v_sync_width,
  input  logic [1:0]   sync_polarity,
  input  logic         timing_ready,
  input  logic         fill_late,
  input  logic         running,
  input  logic         head_valid,
  input  logic [121:0] head,
  output logic         pop,
  output logic [119:0] vid_data,
  output logic         vid_de,
  output logic         vid_hsync,
  output logic         vid_vsync,
  output logic         underflow,
  output logic         frame_active,
  output logic         start_held,
  output logic         start_late
);

  typedef enum logic [1:0] {
    IDLE,
    ACTIVE,
    BLANK
  } state_t;

  state_t      state_q;
  logic [15:0] h_q;
  logic [15:0] v_q;
  logic [16:0] h_sync_end;
  logic [16:0] v_sync_end;
  logic        counting;
  logic        line_end;
  logic        frame_end;
  logic        active_clock;
  logic        head_missing;
  logic        drain_q;
  logic        draining;
  logic        stopped_q;
  logic        resync_q;
  logic        holding;
  logic        late;
  logic        frame_ready;
  logic        show;
  logic        h_window;
  logic        v_window;
  logic        data_clk;
  logic        timing_load;
  logic [15:0] h_active_q;
  logic [15:0] h_total_q;
  logic [15:0] h_sync_start_q;
  logic [15:0] h_sync_width_q;
  logic [15:0] v_active_q;
  logic [15:0] v_total_q;
  logic [15:0] v_sync_start_q;
  logic [15:0] v_sync_width_q;
  logic [1:0]  sync_polarity_q;

  assign counting = state_q != IDLE;
  assign line_end = h_q + 16'd1 == h_total_q;
  assign frame_end = line_end && v_q + 16'd1 == v_total_q;
  assign active_clock = state_q == ACTIVE && h_q < h_active_q && v_q < v_active_q;

  // Each frame runs on its own copy of the timing, taken at its start. The inputs come from the core
  // side and change only while timing_ready is low, so the copy is taken only while it is high.
  assign timing_load = timing_ready && (state_q == IDLE || frame_end);

  always_ff @(posedge clk) begin
    if (timing_load) begin
      h_active_q <= h_active;
      h_total_q <= h_total;
      h_sync_start_q <= h_sync_start;
      h_sync_width_q <= h_sync_width;
      v_active_q <= v_active;
      v_total_q <= v_total;
      v_sync_start_q <= v_sync_start;
      v_sync_width_q <= v_sync_width;
    end
  end

  // sync outputs stay low until the first copy
  always_ff @(posedge clk) begin
    if (rst) begin
      sync_polarity_q <= 2'b11;
    end else if (timing_load) begin
      sync_polarity_q <= sync_polarity;
    end
  end

  // keep draining after the port runs again until the fifo is empty, because a quick restart can end
  // before every stale entry has been popped
  always_ff @(posedge clk) begin
    if (rst) begin
      drain_q <= 1'b0;
    end else if (!running) begin
      drain_q <= 1'b1;
    end else if (!head_valid) begin
      drain_q <= 1'b0;
    end
  end

  assign draining = !running || drain_q;

  // the first entry of a line must carry line start, and of line 0 frame start too
  always_comb begin
    head_missing = !head_valid || draining || stopped_q;
    if (h_q == 16'd0 && !head[120]) begin
      head_missing = 1'b1;
    end
    if (h_q == 16'd0 && v_q == 16'd0 && !head[121]) begin
      head_missing = 1'b1;
    end
  end

  assign show = active_clock && !head_missing;
  assign frame_ready = timing_ready && !draining && head_valid && head[121] && !late;

  // a stop breaks the frame even if the port runs again before the next active clock, because the entries
  // that follow are new data, and the frame underflows at that clock
  always_ff @(posedge clk) begin
    if (rst) begin
      stopped_q <= 1'b0;
    end else if (state_q != ACTIVE) begin
      stopped_q <= 1'b0;
    end else if (draining) begin
      stopped_q <= 1'b1;
    end
  end

  // drop everything while stopped, and keep only a frame start outside a shown frame
  always_comb begin
    if (draining) begin
      pop = head_valid;
    end else if (state_q != ACTIVE || stopped_q) begin
      pop = head_valid && !head[121];
    end else begin
      pop = show;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state_q <= IDLE;
      h_q <= 16'd0;
      v_q <= 16'd0;
      underflow <= 1'b0;
    end else begin
      underflow <= active_clock && head_missing;
      if (state_q == IDLE) begin
        h_q <= 16'd0;
        v_q <= 16'd0;
        if (frame_ready) begin
          state_q <= ACTIVE;
        end
      end else begin
        if (line_end) begin
          h_q <= 16'd0;
        end else begin
          h_q <= h_q + 16'd1;
        end
        if (frame_end) begin
          v_q <= 16'd0;
        end else if (line_end) begin
          v_q <= v_q + 16'd1;
        end
        if (active_clock && head_missing) begin
          state_q <= BLANK;
        end else if (state_q == BLANK && frame_end) begin
          if (frame_ready) begin
            state_q <= ACTIVE;
          end else begin
            state_q <= IDLE;
          end
        end
      end
    end
  end

  // sync windows
  assign h_sync_end = {1'b0, h_sync_start_q} + {1'b0, h_sync_width_q};
  assign v_sync_end = {1'b0, v_sync_start_q} + {1'b0, v_sync_width_q};
  assign h_window = counting && h_q >= h_sync_start_q && {1'b0, h_q} < h_sync_end;
  assign v_window = counting && v_q >= v_sync_start_q && {1'b0, v_q} < v_sync_end;

  // A stop, or a frame whose line 0, clock 0 finds no frame start, leaves the frames out of step with
  // the source. A frame start that then waits for the end of the blank frame starts every later frame
  // late by its wait, and the rate buffer keeps the lag until it overflows in a shown frame.
  always_ff @(posedge clk) begin
    if (rst || state_q == IDLE) begin
      resync_q <= 1'b0;
    end else if (draining || (active_clock && head_missing && h_q == 16'd0 && v_q == 16'd0)) begin
      resync_q <= 1'b1;
    end
  end

  // frame start kept at the head outside a shown frame
  assign holding = head_valid && head[121] && !draining && (state_q == BLANK || stopped_q);

  // Such a frame start is not shown once the fill has passed its margin, and the port realigns. The
  // same holds at a start from idle.
  assign late = fill_late && head_valid && head[121] && !draining &&
                (state_q == IDLE || (holding && resync_q));

  always_ff @(posedge clk) begin
    if (rst) begin
      start_held <= 1'b0;
      start_late <= 1'b0;
    end else begin
      start_held <= holding;
      start_late <= late;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      vid_de <= 1'b0;
      vid_hsync <= 1'b0;
      vid_vsync <= 1'b0;
      frame_active <= 1'b0;
    end else begin
      vid_de <= show;
      vid_hsync <= h_window == sync_polarity_q[0];
      vid_vsync <= v_window == sync_polarity_q[1];
      frame_active <= state_q == ACTIVE;
    end
  end

  clock_gate u_data_gate (
    .clk     (clk),
    .enable  (show || vid_de || rst),
    .scan_en (scan_en),
    .gclk    (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (rst || !show) begin
      vid_data <= 120'd0;
    end else begin
      vid_data <= head[119:0];
    end
  end

endmodule
