module fsyn_steer (
  input  logic        clk,
  input  logic        rst,
  input  logic        hold,
  input  logic [9:0]  fill,
  input  logic [15:0] target,
  input  logic [31:0] nominal,
  input  logic [7:0]  gain_p,
  input  logic [7:0]  gain_i,
  input  logic [4:0]  shift,
  output logic [31:0] fsyn_word,
  output logic        fsyn_load
);

  localparam logic [31:0] RESET_WORD = 32'h4000_0000;
  localparam int DIGITS = 6;

  typedef enum logic [3:0] {
    IDLE,
    ERROR,
    SATURATE,
    PROPORTIONAL,
    INTEGRAL,
    SHIFT,
    LOAD
  } state_t;

  // Sums are formed eight bits a cycle, least significant digit first, with the carry kept between
  // cycles, because a 41-bit add does not fit one core cycle. A pass of six digits rotates the
  // 48-bit registers back into place.
  state_t             state_q;
  logic [9:0]         period_q;
  logic [47:0]        sum_q;
  logic [47:0]        addend_q;
  logic               carry_q;
  logic [2:0]         digit_q;
  logic               adding_q;
  logic [8:0]         digit_sum;
  logic               pass_done;
  logic signed [16:0] error_q;
  logic signed [31:0] integral_q;
  logic [7:0]         multiplier_q;
  logic               added_q;
  logic [2:0]         bit_q;
  logic [4:0]         shift_q;
  logic [7:0]         gain_i_q;
  logic [31:0]        nominal_q;

  assign digit_sum = {1'b0, sum_q[7:0]} + {1'b0, addend_q[7:0]} + {8'd0, carry_q};
  assign pass_done = adding_q && digit_q == 3'(DIGITS - 1);

  // update period of 1,024 cycles
  always_ff @(posedge clk) begin
    if (rst) begin
      period_q <= 10'd0;
    end else begin
      period_q <= period_q + 10'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || hold) begin
      state_q <= IDLE;
      sum_q <= 48'd0;
      addend_q <= 48'd0;
      carry_q <= 1'b0;
      digit_q <= 3'd0;
      adding_q <= 1'b0;
      error_q <= 17'sd0;
      integral_q <= 32'sd0;
      multiplier_q <= 8'd0;
      added_q <= 1'b0;
      bit_q <= 3'd0;
      shift_q <= 5'd0;
      gain_i_q <= 8'd0;
      nominal_q <= 32'd0;
    end else if (adding_q) begin
      sum_q <= {digit_sum[7:0], sum_q[47:8]};
      addend_q <= {addend_q[7:0], addend_q[47:8]};
      carry_q <= digit_sum[8];
      digit_q <= digit_q + 3'd1;
      if (pass_done) begin
        adding_q <= 1'b0;
        digit_q <= 3'd0;
      end
    end else begin
      case (state_q)
        IDLE: begin
          // every operand of the update is taken here, so a register write during an update
          // applies from the next one
          if (period_q == 10'h3FF) begin
            // fill minus target, as fill plus the complement of target plus one
            sum_q <= {38'd0, fill};
            addend_q <= ~{32'd0, target};
            carry_q <= 1'b1;
            adding_q <= 1'b1;
            multiplier_q <= gain_p;
            gain_i_q <= gain_i;
            shift_q <= shift;
            nominal_q <= nominal;
            state_q <= ERROR;
          end
        end
        ERROR: begin
          error_q <= sum_q[16:0];
          sum_q <= 48'(integral_q);
          addend_q <= 48'($signed(sum_q[16:0]));
          carry_q <= 1'b0;
          adding_q <= 1'b1;
          state_q <= SATURATE;
        end
        SATURATE: begin
          // the sum fits in 34 bits, so bits 32 and 31 differ exactly when it is out of range
          if (sum_q[32:31] == 2'b01) begin
            integral_q <= 32'sh7FFF_FFFF;
          end else if (sum_q[32:31] == 2'b10) begin
            integral_q <= -32'sh8000_0000;
          end else begin
            integral_q <= sum_q[31:0];
          end
          sum_q <= 48'd0;
          addend_q <= 48'(error_q);
          added_q <= 1'b0;
          bit_q <= 3'd0;
          state_q <= PROPORTIONAL;
        end
        PROPORTIONAL,
        INTEGRAL: begin
          // add the operand for a set multiplier bit, then double it
          if (multiplier_q[0] && !added_q) begin
            carry_q <= 1'b0;
            adding_q <= 1'b1;
            added_q <= 1'b1;
          end else begin
            added_q <= 1'b0;
            addend_q <= addend_q << 1;
            multiplier_q <= multiplier_q >> 1;
            bit_q <= bit_q + 3'd1;
            if (bit_q == 3'd7) begin
              if (state_q == PROPORTIONAL) begin
                addend_q <= 48'(integral_q);
                multiplier_q <= gain_i_q;
                state_q <= INTEGRAL;
              end else begin
                state_q <= SHIFT;
              end
            end
          end
        end
        SHIFT: begin
          if (shift_q == 5'd0) begin
            addend_q <= {16'd0, nominal_q};
            carry_q <= 1'b0;
            adding_q <= 1'b1;
            state_q <= LOAD;
          end else begin
            sum_q <= {sum_q[47], sum_q[47:1]};
            shift_q <= shift_q - 5'd1;
          end
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // frequency word
  always_ff @(posedge clk) begin
    if (rst) begin
      fsyn_word <= RESET_WORD;
      fsyn_load <= 1'b0;
    end else if (hold) begin
      fsyn_word <= nominal;
      fsyn_load <= fsyn_word != nominal;
    end else if (state_q == LOAD && !adding_q) begin
      fsyn_word <= sum_q[31:0];
      fsyn_load <= 1'b1;
    end else begin
      fsyn_load <= 1'b0;
    end
  end

endmodule
