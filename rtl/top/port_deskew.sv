module port_deskew (
  input  logic             clk,
  input  logic             rst,
  input  logic             enable,
  input  logic [3:0]       lane_credit,
  input  logic [3:0]       lane_valid,
  input  logic [3:0]       lane_marker,
  input  logic [3:0][31:0] lane_data,
  input  logic [3:0][1:0]  lane_ctrl,
  input  logic [3:0]       lane_down,
  input  logic [3:0]       lane_overflow,
  output logic             lane_read,
  output logic             lane_restart,
  output logic             lane_ssb,
  output logic             running,
  output logic             restart_event,
  output logic             miss_event
);

  localparam logic [31:0] SR_WORD = 32'h1EE1_1EE1;
  localparam logic [31:0] SSB_WORD = 32'h2DD2_2DD2;

  typedef enum logic [1:0] {
    HOLD,
    RESTART,
    WAIT,
    RUN
  } state_t;

  state_t          state_q;
  logic [2:0]      quiet_q;
  logic [3:0][6:0] credits_q;
  logic [3:0]      credit_nonzero;
  logic            active;
  logic            read_issue;
  logic            read_q;

  logic [3:0]      is_sr_q;
  logic [3:0]      is_ssb_q;
  logic            slot_q;
  logic            skew_q;

  logic            vote_sr;
  logic            vote_ssb;
  logic            accepted;
  logic            any_sr;
  logic            any_ssb;
  logic            slot_ssb;
  logic            undecided;
  logic [3:0]      lane_hit;
  logic [3:0]      lane_miss;
  logic [3:0]      miss_prev_q;
  logic            reject_prev_q;
  logic            slot_fault;
  logic            fault;

  function automatic logic at_least_three(input logic [3:0] bits);
    return (bits[0] && bits[1] && bits[2]) || (bits[0] && bits[1] && bits[3]) ||
           (bits[0] && bits[2] && bits[3]) || (bits[1] && bits[2] && bits[3]);
  endfunction

  assign active = state_q == WAIT || state_q == RUN;

  // credit counts
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      credit_nonzero[lane] = credits_q[lane] != 7'd0;
    end
  end

  assign read_issue = active && (&credit_nonzero) && !read_q;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (rst || !active) begin
        credits_q[lane] <= 7'd0;
      end else if (lane_credit[lane] && !read_issue) begin
        credits_q[lane] <= credits_q[lane] + 7'd1;
      end else if (!lane_credit[lane] && read_issue) begin
        credits_q[lane] <= credits_q[lane] - 7'd1;
      end
    end
  end

  // a read never leaves with a restart, which clears the counts anyway
  always_ff @(posedge clk) begin
    if (rst) begin
      read_q <= 1'b0;
    end else begin
      read_q <= read_issue && !fault;
    end
  end

  assign lane_read = read_q;

  // the checks arm once a reset has been seen; the pattern keeps a random or all-ones
  // power-up state in gate-level and randomized simulation from arming them early
  localparam logic [31:0] CHECKS_ARMED = 32'h5A3C_96E1;

  logic [31:0] checks_armed_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      checks_armed_q <= CHECKS_ARMED;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && checks_armed_q == CHECKS_ARMED) begin
      if (read_issue) begin
        assert (&credit_nonzero);
      end
      assert (!(read_issue && read_q));
      for (int lane = 0; lane < 4; lane++) begin
        assert (credits_q[lane] <= 7'd64);
      end
    end
  end

  // marker decode
  always_ff @(posedge clk) begin
    if (rst) begin
      is_sr_q <= 4'd0;
      is_ssb_q <= 4'd0;
      slot_q <= 1'b0;
      skew_q <= 1'b0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        is_sr_q[lane] <= lane_ctrl[lane] == 2'b11 && lane_data[lane] == SR_WORD;
        is_ssb_q[lane] <= lane_ctrl[lane] == 2'b11 && lane_data[lane] == SSB_WORD;
      end
      slot_q <= &(lane_valid & lane_marker);
      skew_q <= (lane_valid != 4'd0 && lane_valid != 4'hF) ||
                ((lane_valid & lane_marker) != 4'd0 && (lane_valid & lane_marker) != 4'hF);
    end
  end

  // marker vote
  assign vote_sr = at_least_three(is_sr_q);
  assign vote_ssb = at_least_three(is_ssb_q);
  assign accepted = vote_sr || vote_ssb;

  // slot kind
  // a rejected slot takes its kind from the lanes whose word decodes, because bit errors
  // cannot turn SR into SSB (16 bits apart), and restarts the port if it shows neither or both
  assign any_sr = |is_sr_q;
  assign any_ssb = |is_ssb_q;
  assign slot_ssb = vote_ssb || (any_ssb && !any_sr);
  assign undecided = any_sr == any_ssb;

  always_comb begin
    if (vote_sr) begin
      lane_hit = is_sr_q;
    end else if (vote_ssb) begin
      lane_hit = is_ssb_q;
    end else begin
      lane_hit = is_sr_q | is_ssb_q;
    end
  end

  assign lane_miss = ~lane_hit;

  always_comb begin
    if (state_q == WAIT) begin
      slot_fault = slot_q && !vote_ssb;
    end else begin
      slot_fault = slot_q && ((!accepted && (reject_prev_q || undecided)) ||
                              (lane_miss & miss_prev_q) != 4'd0);
    end
  end

  assign fault = !enable || (lane_down != 4'd0) || (lane_overflow != 4'd0) || skew_q || slot_fault;

  always_ff @(posedge clk) begin
    if (rst || !active) begin
      miss_prev_q <= 4'd0;
      reject_prev_q <= 1'b0;
    end else if (slot_q) begin
      miss_prev_q <= lane_miss;
      reject_prev_q <= !accepted;
    end
  end

  // port state
  always_ff @(posedge clk) begin
    if (rst) begin
      state_q <= HOLD;
      quiet_q <= 3'd0;
      lane_restart <= 1'b0;
      lane_ssb <= 1'b0;
      restart_event <= 1'b0;
      miss_event <= 1'b0;
    end else begin
      lane_restart <= 1'b0;
      lane_ssb <= 1'b0;
      restart_event <= 1'b0;
      miss_event <= active && slot_q && !(accepted && lane_miss == 4'd0);
      case (state_q)
        HOLD: begin
          if (enable && lane_down == 4'd0) begin
            state_q <= RESTART;
            quiet_q <= 3'd0;
            lane_restart <= 1'b1;
          end
        end
        RESTART: begin
          // credits sent before the lanes saw the restart are still in flight for these cycles
          quiet_q <= quiet_q + 3'd1;
          if (quiet_q == 3'd7) begin
            if (enable && lane_down == 4'd0) begin
              state_q <= WAIT;
            end else begin
              state_q <= HOLD;
            end
          end
        end
        default: begin
          if (fault) begin
            state_q <= RESTART;
            quiet_q <= 3'd0;
            lane_restart <= 1'b1;
            restart_event <= enable;
          end else if (slot_q && slot_ssb) begin
            state_q <= RUN;
            lane_ssb <= 1'b1;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
    end else begin
      running <= state_q == RUN && !fault;
    end
  end

endmodule
