module rate_buffer_tb;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         flush = 1'b0;
  logic [15:0]  start_fill = 16'd16;
  logic         entry_valid = 1'b0;
  logic [121:0] entry = '0;
  logic [3:0]   fifo_count;
  logic         fifo_write;
  logic [121:0] fifo_entry;
  logic [9:0]   fill;
  logic         overflow;

  rate_buffer dut (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (1'b0),
    .flush       (flush),
    .realign     (1'b0),
    .start_fill  (start_fill),
    .entry_valid (entry_valid),
    .entry       (entry),
    .fifo_count  (fifo_count),
    .fifo_write  (fifo_write),
    .fifo_entry  (fifo_entry),
    .fill        (fill),
    .overflow    (overflow)
  );

  always #0.5 clk = !clk;

  // pixel fifo model: pops reach the count three cycles late, as through the pointer synchronizer
  int          fifo_held = 0;
  int          pop_period = 1;
  int          pop_wait = 0;
  bit          pop_pipe [3];
  int          pushed = 0;
  int          popped_seen = 0;
  int          errors = 0;
  int          overflows = 0;
  int          serial = 0;
  int          conflicts = 0;
  bit          seeking = 1'b1;
  bit          started = 1'b0;
  logic [121:0] expected [$];

  assign fifo_count = 4'(pushed - popped_seen);

  always @(posedge clk) begin
    bit pop_now;
    pop_now = 1'b0;
    if (pop_period > 0 && fifo_held > 0) begin
      if (pop_wait == 0) begin
        pop_now = 1'b1;
        pop_wait <= pop_period - 1;
      end else begin
        pop_wait <= pop_wait - 1;
      end
    end
    pop_pipe[0] <= pop_now;
    pop_pipe[1] <= pop_pipe[0];
    pop_pipe[2] <= pop_pipe[1];
    popped_seen <= popped_seen + (pop_pipe[2] ? 1 : 0);
    fifo_held <= fifo_held + (fifo_write ? 1 : 0) - (pop_now ? 1 : 0);
    pushed <= pushed + (fifo_write ? 1 : 0);
    if (fifo_write && pushed - popped_seen >= 8) begin
      $display("ERROR: pixel fifo overfilled");
      errors++;
    end
  end

  // reads that had to wait for a write to their bank
  always @(posedge clk) begin
    if (dut.write_now && dut.state_q == dut.PASS && fill != 10'd0 && dut.fifo_room &&
        dut.write_ptr_q[0] == dut.read_ptr_q[0]) begin
      conflicts++;
      if (dut.read_now) begin
        $display("ERROR: read and write on one bank");
        errors++;
      end
    end
  end

  // reference order of accepted entries
  always @(posedge clk) begin
    if (!rst) begin
      // an entry passed in the first cycle of a flush still counts
      if (fifo_write) begin
        if (!started) begin
          $display("ERROR: entry passed before the fill reached RB_START");
          errors++;
        end
        if (expected.size() == 0) begin
          $display("ERROR: unexpected entry %0h", fifo_entry[31:0]);
          errors++;
        end else begin
          if (fifo_entry != expected[0]) begin
            $display("ERROR: entry %0h, expected %0h", fifo_entry[31:0], expected[0][31:0]);
            errors++;
          end
          void'(expected.pop_front());
        end
      end
      if (flush) begin
        expected.delete();
        seeking <= 1'b1;
        started <= 1'b0;
      end else if (entry_valid) begin
        if (overflow) begin
          overflows++;
          if (fill != 10'd512) begin
            $display("ERROR: overflow with fill %0d", fill);
            errors++;
          end
        end else if (!seeking || entry[121]) begin
          expected.push_back(entry);
          seeking <= 1'b0;
        end
        if (!overflow && !seeking && fill == 10'd512) begin
          $display("ERROR: write accepted while full");
          errors++;
        end
      end
      if (fill > 10'd512) begin
        $display("ERROR: fill %0d", fill);
        errors++;
      end
      if (!flush && {6'd0, fill} >= start_fill) begin
        started <= 1'b1;
      end
    end
  end

  // inputs change at the falling edge, clear of the gated clocks' rising edges
  task automatic send(int count, int gap, bit frame_first);
    for (int i = 0; i < count; i++) begin
      @(negedge clk);
      entry_valid = 1'b1;
      entry = {frame_first && i == 0, i % 7 == 0, 88'd0, 32'(serial)};
      serial++;
      if (gap > 0 && i % 2 == 1) begin
        @(negedge clk);
        entry_valid = 1'b0;
        repeat (gap - 1) @(negedge clk);
      end
    end
    @(negedge clk);
    entry_valid = 1'b0;
  endtask

  initial begin
    repeat (4) @(posedge clk);
    rst = 1'b0;
    repeat (4) @(posedge clk);

    // entries before the first frame start are dropped
    send(20, 1, 1'b0);
    repeat (10) @(posedge clk);
    if (fill != 0 || pushed != 0) begin
      $display("ERROR: entries kept before a frame start");
      errors++;
    end

    // frame start, then traffic in packet pairs
    send(300, 1, 1'b1);
    repeat (60) @(posedge clk);

    // back-to-back writes against reads at full rate: reads wait for the write's bank
    send(400, 0, 1'b0);
    repeat (100) @(posedge clk);

    // consumer stops: the buffer fills and drops
    pop_period = 0;
    send(700, 0, 1'b0);
    repeat (20) @(posedge clk);
    if (fill != 10'd512) begin
      $display("ERROR: fill %0d after overfilling", fill);
      errors++;
    end
    if (overflows == 0) begin
      $display("ERROR: no overflow seen");
      errors++;
    end

    // drain at a slow rate
    pop_period = 3;
    repeat (2200) @(posedge clk);
    if (expected.size() != 0 || fill != 0) begin
      $display("ERROR: %0d entries left, fill %0d", expected.size(), fill);
      errors++;
    end

    // flush, then wait for the next frame start
    send(40, 1, 1'b1);
    flush = 1'b1;
    repeat (3) @(negedge clk);
    flush = 1'b0;
    repeat (10) @(posedge clk);
    send(30, 1, 1'b0);
    repeat (30) @(posedge clk);
    if (fill != 0) begin
      $display("ERROR: fill %0d after a flush without a frame start", fill);
      errors++;
    end
    pop_period = 1;
    send(100, 1, 1'b1);
    repeat (200) @(posedge clk);

    if (pushed < 1300) begin
      $display("ERROR: only %0d entries passed", pushed);
      errors++;
    end
    if (conflicts == 0) begin
      $display("ERROR: no bank conflict was exercised");
      errors++;
    end
    if (errors == 0) begin
      $display("PASS rate_buffer_tb: %0d entries passed, %0d dropped when full, %0d reads delayed by a write",
               pushed, overflows, conflicts);
    end else begin
      $display("FAIL rate_buffer_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #100000;
    $display("FAIL rate_buffer_tb: watchdog");
    $finish;
  end

endmodule
