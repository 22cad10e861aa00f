module port_deskew_tb;

  localparam int SLOT_WORDS = 12;
  localparam int LATENCY = 4;
  localparam int SSB_DELAY = 2;
  localparam logic [31:0] SR_WORD = 32'h1EE1_1EE1;
  localparam logic [31:0] SSB_WORD = 32'h2DD2_2DD2;

  logic             clk = 1'b0;
  logic             rst = 1'b1;
  logic             enable = 1'b0;
  logic [3:0]       lane_credit;
  logic [3:0]       lane_valid;
  logic [3:0]       lane_marker;
  logic [3:0][31:0] lane_data;
  logic [3:0][1:0]  lane_ctrl;
  logic [3:0]       lane_down;
  logic [3:0]       lane_overflow;
  logic             lane_read;
  logic             lane_restart;
  logic             lane_ssb;
  logic             running;
  logic             restart_event;
  logic             miss_event;

  port_deskew dut (
    .clk           (clk),
    .rst           (rst),
    .enable        (enable),
    .lane_credit   (lane_credit),
    .lane_valid    (lane_valid),
    .lane_marker   (lane_marker),
    .lane_data     (lane_data),
    .lane_ctrl     (lane_ctrl),
    .lane_down     (lane_down),
    .lane_overflow (lane_overflow),
    .lane_read     (lane_read),
    .lane_restart  (lane_restart),
    .lane_ssb      (lane_ssb),
    .running       (running),
    .restart_event (restart_event),
    .miss_event    (miss_event)
  );

  always #0.5 clk = !clk;

  // lane models, with super-blocks SLOT_WORDS long and one word every three cycles
  int          cycle = 0;
  int          start_cycle [4];
  int          arrival_wait [4];
  int          arrival_period = 3;
  int          next_index [4];
  int          queue [4][$];
  bit          running_lane [4];
  int          credited [4];
  int          quiet [4];
  bit          overflow_flag [4];
  bit          down_flag [4];
  bit          corrupt [4][int];
  bit          forged [4][int];
  int          deskew_index;
  int          slot_pipe [SSB_DELAY];
  int          rejected_ssb_pulses = 0;
  logic [3:0]  read_pipe [2];
  logic [3:0]  restart_pipe [2];
  logic [3:0]  credit_pipe;
  int          out_index [4][LATENCY];
  bit          out_valid [4][LATENCY];
  int          errors = 0;
  int          size_before;
  int          credited_after;
  int          restarts = 0;
  int          misses = 0;
  int          ssb_pulses = 0;
  int          reads = 0;
  bit          read_last = 1'b0;

  function automatic bit is_slot(int index);
    return index % SLOT_WORDS == 0;
  endfunction

  function automatic bit is_ssb_slot(int index);
    return is_slot(index) && (index / SLOT_WORDS) % 3 == 0;
  endfunction

  function automatic int damaged_lanes(int slot_number);
    int count = 0;
    for (int lane = 0; lane < 4; lane++) begin
      if (corrupt[lane].exists(slot_number) || forged[lane].exists(slot_number)) begin
        count++;
      end
    end
    return count;
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    read_pipe[0] <= {4{lane_read}};
    read_pipe[1] <= read_pipe[0];
    restart_pipe[0] <= {4{lane_restart}};
    restart_pipe[1] <= restart_pipe[0];
    for (int lane = 0; lane < 4; lane++) begin
      // output pipeline
      for (int stage = LATENCY - 1; stage > 0; stage--) begin
        out_valid[lane][stage] <= out_valid[lane][stage - 1];
        out_index[lane][stage] <= out_index[lane][stage - 1];
      end
      out_valid[lane][0] <= 1'b0;
      credit_pipe[lane] <= 1'b0;

      // arrivals
      if (cycle >= start_cycle[lane]) begin
        if (arrival_wait[lane] == 0) begin
          if (queue[lane].size() >= 64) begin
            overflow_flag[lane] <= 1'b1;
          end else begin
            queue[lane].push_back(next_index[lane]);
          end
          next_index[lane] <= next_index[lane] + 1;
          arrival_wait[lane] <= arrival_period - 1;
        end else begin
          arrival_wait[lane] <= arrival_wait[lane] - 1;
        end
      end

      if (restart_pipe[1][lane]) begin
        queue[lane].delete();
        running_lane[lane] <= 1'b0;
        credited[lane] <= 0;
        quiet[lane] <= 8;
        overflow_flag[lane] <= 1'b0;
        for (int stage = 0; stage < LATENCY; stage++) begin
          out_valid[lane][stage] <= 1'b0;
        end
      end else begin
        if (quiet[lane] > 0) begin
          quiet[lane] <= quiet[lane] - 1;
        end
        if (!running_lane[lane]) begin
          if (queue[lane].size() > 0) begin
            if (is_ssb_slot(queue[lane][0])) begin
              running_lane[lane] <= 1'b1;
            end else begin
              void'(queue[lane].pop_front());
            end
          end
          if (read_pipe[1][lane]) begin
            $display("ERROR: lane %0d read before it started", lane);
            errors++;
          end
        end else begin
          size_before = queue[lane].size();
          credited_after = credited[lane];
          if (read_pipe[1][lane]) begin
            if (size_before == 0 || credited[lane] == 0) begin
              $display("ERROR: lane %0d read without a readable word at cycle %0d", lane, cycle);
              errors++;
            end else begin
              out_valid[lane][0] <= 1'b1;
              out_index[lane][0] <= queue[lane].pop_front();
              size_before--;
              credited_after--;
            end
          end
          if (credited_after < size_before && quiet[lane] == 0) begin
            credit_pipe[lane] <= 1'b1;
            credited_after++;
          end
          credited[lane] <= credited_after;
        end
      end
    end
  end

  // words as seen at the deskew, one register after the lane outputs
  always @(posedge clk) begin
    lane_credit <= credit_pipe;
    deskew_index <= out_index[0][LATENCY - 1];
    for (int lane = 0; lane < 4; lane++) begin
      lane_valid[lane] <= out_valid[lane][LATENCY - 1];
      lane_marker[lane] <= out_valid[lane][LATENCY - 1] && is_slot(out_index[lane][LATENCY - 1]);
      lane_overflow[lane] <= overflow_flag[lane];
      lane_down[lane] <= down_flag[lane];
      if (is_slot(out_index[lane][LATENCY - 1])) begin
        lane_ctrl[lane] <= 2'b11;
        if (corrupt[lane].exists(out_index[lane][LATENCY - 1] / SLOT_WORDS)) begin
          lane_data[lane] <= 32'h0BAD_0BAD;
        end else if (forged[lane].exists(out_index[lane][LATENCY - 1] / SLOT_WORDS)) begin
          lane_data[lane] <= is_ssb_slot(out_index[lane][LATENCY - 1]) ? SR_WORD : SSB_WORD;
        end else if (is_ssb_slot(out_index[lane][LATENCY - 1])) begin
          lane_data[lane] <= SSB_WORD;
        end else begin
          lane_data[lane] <= SR_WORD;
        end
      end else begin
        lane_ctrl[lane] <= 2'b00;
        lane_data[lane] <= 32'(out_index[lane][LATENCY - 1]);
      end
    end
  end

  // event counts and protocol checks
  always @(posedge clk) begin
    if (!rst) begin
      restarts <= restarts + (restart_event ? 1 : 0);
      misses <= misses + (miss_event ? 1 : 0);
      ssb_pulses <= ssb_pulses + (lane_ssb ? 1 : 0);
      reads <= reads + (lane_read ? 1 : 0);
      read_last <= lane_read;
      if (lane_read && read_last) begin
        $display("ERROR: lane_read on two consecutive cycles");
        errors++;
      end
      if (lane_read && lane_restart) begin
        $display("ERROR: lane_read together with lane_restart");
        errors++;
      end
    end
  end

  // every SSB slot that the deskew takes in WAIT or RUN gives lane_ssb, or a restart, a fixed
  // time after it arrives, whether or not the vote accepts it, and no other slot gives lane_ssb
  always @(posedge clk) begin
    slot_pipe[0] <= (!rst && &(lane_valid & lane_marker)) ? deskew_index / SLOT_WORDS : -1;
    slot_pipe[1] <= (dut.state_q == dut.WAIT || dut.state_q == dut.RUN) ? slot_pipe[0] : -1;
    if (!rst) begin
      if (slot_pipe[1] >= 0 && is_ssb_slot(slot_pipe[1] * SLOT_WORDS)) begin
        if (!lane_ssb && !lane_restart) begin
          $display("ERROR: SSB slot %0d gave neither lane_ssb nor a restart", slot_pipe[1]);
          errors++;
        end
        if (lane_ssb && damaged_lanes(slot_pipe[1]) >= 2) begin
          rejected_ssb_pulses <= rejected_ssb_pulses + 1;
        end
      end else if (lane_ssb) begin
        $display("ERROR: lane_ssb at cycle %0d without an SSB slot %0d cycles before", cycle, SSB_DELAY);
        errors++;
      end
    end
  end

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic expect_equal(string what, int seen, int wanted);
    if (seen != wanted) begin
      $display("ERROR: %s is %0d, expected %0d", what, seen, wanted);
      errors++;
    end
  endtask

  // slot number of the next marker slot that the lanes have not yet read
  function automatic int upcoming_slot();
    return next_index[0] / SLOT_WORDS + 2;
  endfunction

  function automatic int upcoming_ssb_slot();
    int number = upcoming_slot();
    while (number % 3 != 0) begin
      number++;
    end
    return number;
  endfunction

  function automatic int upcoming_sr_slot();
    int number = upcoming_slot();
    while (number % 3 == 0) begin
      number++;
    end
    return number;
  endfunction

  int slot;
  int restarts_before;
  int misses_before;
  int ssb_before;
  int rejected_before;
  int reads_before;

  initial begin
    for (int lane = 0; lane < 4; lane++) begin
      start_cycle[lane] = 20 + 7 * lane;
      next_index[lane] = 1;
      arrival_wait[lane] = 0;
      down_flag[lane] = 1'b1;
      quiet[lane] = 0;
      for (int stage = 0; stage < LATENCY; stage++) begin
        out_valid[lane][stage] = 1'b0;
        out_index[lane][stage] = 1;
      end
    end
    read_pipe[0] = 4'd0;
    read_pipe[1] = 4'd0;
    restart_pipe[0] = 4'd0;
    restart_pipe[1] = 4'd0;
    credit_pipe = 4'd0;
    lane_credit = 4'd0;
    lane_valid = 4'd0;
    lane_marker = 4'd0;
    lane_data = '0;
    lane_ctrl = '0;
    lane_down = 4'hF;
    lane_overflow = 4'd0;

    wait_cycles(5);
    rst = 1'b0;

    // port held while disabled or down
    wait_cycles(30);
    expect_equal("restart pulses while disabled", restarts, 0);
    if (running) begin
      $display("ERROR: running while disabled");
      errors++;
    end
    enable = 1'b1;
    wait_cycles(20);
    if (dut.state_q != dut.HOLD) begin
      $display("ERROR: left HOLD while lanes are down");
      errors++;
    end
    for (int lane = 0; lane < 4; lane++) begin
      down_flag[lane] = 1'b0;
    end

    // start on the first SSB and run
    wait_cycles(700);
    if (!running) begin
      $display("ERROR: port did not start");
      errors++;
    end
    expect_equal("restarts after start", restarts, 0);
    expect_equal("misses after start", misses, 0);
    if (ssb_pulses < 2) begin
      $display("ERROR: only %0d lane_ssb pulses", ssb_pulses);
      errors++;
    end

    // a burst of arrivals leaves every lane with a backlog, so reads go at their full rate
    reads_before = reads;
    arrival_period = 1;
    wait_cycles(60);
    arrival_period = 3;
    wait_cycles(SLOT_WORDS * 3 * 4);
    expect_equal("restarts after a burst", restarts, 0);
    if (reads - reads_before < 70) begin
      $display("ERROR: only %0d reads over the burst", reads - reads_before);
      errors++;
    end

    // one lane misses one slot, counted without a restart
    slot = upcoming_slot();
    corrupt[2][slot] = 1'b1;
    wait_cycles(SLOT_WORDS * 3 * 4);
    expect_equal("restarts after a single miss", restarts, 0);
    expect_equal("misses after a single miss", misses, 1);
    if (!running) begin
      $display("ERROR: single miss stopped the port");
      errors++;
    end

    // one lane misses two consecutive slots
    slot = upcoming_slot();
    corrupt[1][slot] = 1'b1;
    corrupt[1][slot + 1] = 1'b1;
    wait_cycles(SLOT_WORDS * 3 * 4);
    expect_equal("restarts after a double miss", restarts, 1);

    // recovery
    wait_cycles(SLOT_WORDS * 3 * 8);
    if (!running) begin
      $display("ERROR: port did not recover after a restart");
      errors++;
    end

    // a rejected slot alone, counted without a restart
    restarts_before = restarts;
    misses_before = misses;
    slot = upcoming_slot();
    corrupt[0][slot] = 1'b1;
    corrupt[1][slot] = 1'b1;
    wait_cycles(SLOT_WORDS * 3 * 4);
    expect_equal("restarts after one rejected slot", restarts - restarts_before, 0);
    expect_equal("misses after one rejected slot", misses - misses_before, 1);

    // two rejected slots in a row, each lane missing once
    slot = upcoming_slot();
    corrupt[0][slot] = 1'b1;
    corrupt[1][slot] = 1'b1;
    corrupt[2][slot + 1] = 1'b1;
    corrupt[3][slot + 1] = 1'b1;
    wait_cycles(SLOT_WORDS * 3 * 4);
    expect_equal("restarts after two rejected slots", restarts - restarts_before, 1);
    wait_cycles(SLOT_WORDS * 3 * 8);

    // a rejected SSB slot still gives lane_ssb, and counts as a rejected slot
    restarts_before = restarts;
    misses_before = misses;
    rejected_before = rejected_ssb_pulses;
    slot = upcoming_ssb_slot();
    corrupt[0][slot] = 1'b1;
    corrupt[2][slot] = 1'b1;
    wait_cycles(SLOT_WORDS * 3 * 6);
    expect_equal("lane_ssb pulses for a rejected SSB slot", rejected_ssb_pulses - rejected_before, 1);
    expect_equal("restarts after a rejected SSB slot", restarts - restarts_before, 0);
    expect_equal("misses after a rejected SSB slot", misses - misses_before, 1);
    if (!running) begin
      $display("ERROR: rejected SSB slot stopped the port");
      errors++;
    end

    // a rejected SR slot with two lanes showing neither marker word is still an SR slot, so it must
    // not restart the port, and the slot check above flags any lane_ssb from it
    restarts_before = restarts;
    misses_before = misses;
    slot = upcoming_sr_slot();
    corrupt[1][slot] = 1'b1;
    corrupt[3][slot] = 1'b1;
    wait_cycles(SLOT_WORDS * 3 * 4);
    expect_equal("restarts after a rejected SR slot", restarts - restarts_before, 0);
    expect_equal("misses after a rejected SR slot", misses - misses_before, 1);
    if (!running) begin
      $display("ERROR: rejected SR slot stopped the port");
      errors++;
    end

    // a slot that shows no marker word on any lane restarts at once
    restarts_before = restarts;
    slot = upcoming_sr_slot();
    for (int lane = 0; lane < 4; lane++) begin
      corrupt[lane][slot] = 1'b1;
    end
    wait_cycles(SLOT_WORDS * 3 * 4);
    expect_equal("restarts after a slot of neither kind", restarts - restarts_before, 1);
    wait_cycles(SLOT_WORDS * 3 * 8);
    if (!running) begin
      $display("ERROR: port did not recover after a slot of neither kind");
      errors++;
    end

    // a slot that shows both marker words restarts at once
    restarts_before = restarts;
    slot = upcoming_ssb_slot();
    forged[0][slot] = 1'b1;
    forged[1][slot] = 1'b1;
    wait_cycles(SLOT_WORDS * 3 * 6);
    expect_equal("restarts after a slot of both kinds", restarts - restarts_before, 1);
    wait_cycles(SLOT_WORDS * 3 * 8);
    if (!running) begin
      $display("ERROR: port did not recover after a slot of both kinds");
      errors++;
    end

    // overflow on one lane
    restarts_before = restarts;
    overflow_flag[3] = 1'b1;
    wait_cycles(40);
    expect_equal("restarts after overflow", restarts - restarts_before, 1);
    wait_cycles(SLOT_WORDS * 3 * 8);
    if (!running) begin
      $display("ERROR: port did not recover after overflow");
      errors++;
    end

    // a lane goes down, and the port holds until it is back
    restarts_before = restarts;
    down_flag[2] = 1'b1;
    wait_cycles(100);
    expect_equal("restarts after lane down", restarts - restarts_before, 1);
    if (dut.state_q != dut.HOLD) begin
      $display("ERROR: port not in HOLD while a lane is down");
      errors++;
    end
    down_flag[2] = 1'b0;
    wait_cycles(SLOT_WORDS * 3 * 8);
    if (!running) begin
      $display("ERROR: port did not restart after the lane came back");
      errors++;
    end

    // a disable restarts the port without counting
    restarts_before = restarts;
    ssb_before = ssb_pulses;
    enable = 1'b0;
    wait_cycles(100);
    expect_equal("restarts counted for a disable", restarts - restarts_before, 0);
    if (running) begin
      $display("ERROR: running after disable");
      errors++;
    end

    if (reads < 100) begin
      $display("ERROR: only %0d reads", reads);
      errors++;
    end
    if (errors == 0) begin
      $display("PASS port_deskew_tb: %0d reads, %0d restarts, %0d misses, %0d lane_ssb", reads, restarts, misses,
               ssb_pulses);
    end else begin
      $display("FAIL port_deskew_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #200000;
    $display("FAIL port_deskew_tb: watchdog");
    $finish;
  end

endmodule
