module lane_align (
  input  logic        clk,
  input  logic        rst,
  input  logic [35:0] capture,
  output logic        word_valid,
  output logic [35:0] word,
  output logic        lane_up,
  output logic [5:0]  offset,
  output logic        lock_lost
);

  localparam logic [17:0] SR_CHAR = {8'h1E, 8'hE1, 2'b10};
  localparam logic [17:0] SSB_CHAR = {8'h2D, 8'hD2, 2'b10};

  logic [35:0] previous_q;
  logic [71:0] window;
  logic [35:0] shifted;
  logic [35:0] aligned_q;

  logic [35:0] check_word_q;
  logic        good_a_q;
  logic        good_b_q;
  logic [1:0]  code_a_q;
  logic [1:0]  code_b_q;
  logic        pair_marker_q;

  logic [5:0]  offset_q;
  logic        locked_q;
  logic        ordered_q;
  logic [4:0]  good_words_q;
  logic [1:0]  ignore_q;
  logic [4:0]  window_words_q;
  logic [3:0]  window_bad_q;
  logic [1:0]  previous_code_b_q;

  logic [1:0]  bad_headers;
  logic [4:0]  window_bad_sum;
  logic        unlock;
  logic        straddle;
  logic [5:0]  offset_next;
  logic [5:0]  offset_flip;

  // two-word window, earlier word in the low half
  always_ff @(posedge clk) begin
    previous_q <= capture;
  end

  assign window = {capture, previous_q};
  assign shifted = 36'(window >> offset_q);

  always_ff @(posedge clk) begin
    aligned_q <= shifted;
  end

  // header and marker flags
  always_ff @(posedge clk) begin
    check_word_q <= aligned_q;
    good_a_q <= aligned_q[0] ^ aligned_q[1];
    good_b_q <= aligned_q[18] ^ aligned_q[19];
    code_a_q[0] <= aligned_q[17:0] == SR_CHAR;
    code_a_q[1] <= aligned_q[17:0] == SSB_CHAR;
    code_b_q[0] <= aligned_q[35:18] == SR_CHAR;
    code_b_q[1] <= aligned_q[35:18] == SSB_CHAR;
    pair_marker_q <= aligned_q == {SR_CHAR, SR_CHAR} || aligned_q == {SSB_CHAR, SSB_CHAR};
  end

  // lock and pair order
  assign bad_headers = {1'b0, !good_a_q} + {1'b0, !good_b_q};
  assign window_bad_sum = {1'b0, window_bad_q} + {3'b000, bad_headers};
  assign straddle = (previous_code_b_q & code_a_q) != 2'b00;

  // a split marker once the order is fixed is an 18-bit slip, which leaves every header good
  assign unlock = locked_q && (window_bad_sum >= 5'd16 || (ordered_q && straddle));

  assign offset_next = (offset_q == 6'd35) ? 6'd0 : offset_q + 6'd1;
  assign offset_flip = (offset_q >= 6'd18) ? offset_q - 6'd18 : offset_q + 6'd18;

  always_ff @(posedge clk) begin
    if (rst) begin
      offset_q <= 6'd0;
      locked_q <= 1'b0;
      ordered_q <= 1'b0;
      good_words_q <= 5'd0;
      ignore_q <= 2'd0;
      window_words_q <= 5'd0;
      window_bad_q <= 4'd0;
      previous_code_b_q <= 2'b00;
      lock_lost <= 1'b0;
    end else begin
      previous_code_b_q <= code_b_q;
      lock_lost <= 1'b0;
      if (!locked_q) begin
        if (ignore_q != 2'd0) begin
          ignore_q <= ignore_q - 2'd1;
        end else if (good_a_q && good_b_q) begin
          if (good_words_q == 5'd31) begin
            locked_q <= 1'b1;
            window_words_q <= 5'd0;
            window_bad_q <= 4'd0;
          end
          good_words_q <= good_words_q + 5'd1;
        end else begin
          // the two words already in the pipeline still carry the old offset
          offset_q <= offset_next;
          good_words_q <= 5'd0;
          ignore_q <= 2'd2;
        end
      end else if (unlock) begin
        locked_q <= 1'b0;
        ordered_q <= 1'b0;
        good_words_q <= 5'd0;
        ignore_q <= 2'd0;
        lock_lost <= 1'b1;
      end else begin
        window_words_q <= window_words_q + 5'd1;
        if (window_words_q == 5'd31) begin
          window_bad_q <= 4'd0;
        end else begin
          window_bad_q <= window_bad_sum[3:0];
        end
        if (ignore_q != 2'd0) begin
          ignore_q <= ignore_q - 2'd1;
        end
        if (!ordered_q && pair_marker_q) begin
          ordered_q <= 1'b1;
        end else if (!ordered_q && straddle) begin
          // marker split over two words: move by one character
          ordered_q <= 1'b1;
          offset_q <= offset_flip;
          ignore_q <= 2'd2;
        end
      end
    end
  end

  // aligned word out
  always_ff @(posedge clk) begin
    if (rst) begin
      word_valid <= 1'b0;
      lane_up <= 1'b0;
    end else begin
      word_valid <= locked_q && !unlock && ignore_q == 2'd0 && (ordered_q || pair_marker_q);
      lane_up <= locked_q && ordered_q;
    end
  end

  always_ff @(posedge clk) begin
    word <= check_word_q;
  end

  assign offset = offset_q;

endmodule
