module timing_gen_tb;

  localparam int H_ACTIVE = 8;
  localparam int H_TOTAL = 12;
  localparam int H_SYNC_START = 9;
  localparam int H_SYNC_WIDTH = 2;
  localparam int V_ACTIVE = 4;
  localparam int V_TOTAL = 6;
  localparam int V_SYNC_START = 4;
  localparam int V_SYNC_WIDTH = 1;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic [1:0]   sync_polarity = 2'b11;
  logic         running = 1'b1;
  logic         fill_late = 1'b0;
  logic         head_valid = 1'b0;
  logic [121:0] head = '0;
  logic         pop;
  logic [119:0] vid_data;
  logic         vid_de;
  logic         vid_hsync;
  logic         vid_vsync;
  logic         underflow;
  logic         frame_active;
  logic         start_held;
  logic         start_late;

  timing_gen dut (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (1'b0),
    .h_active      (16'(H_ACTIVE)),
    .h_total       (16'(H_TOTAL)),
    .h_sync_start  (16'(H_SYNC_START)),
    .h_sync_width  (16'(H_SYNC_WIDTH)),
    .v_active      (16'(V_ACTIVE)),
    .v_total       (16'(V_TOTAL)),
    .v_sync_start  (16'(V_SYNC_START)),
    .v_sync_width  (16'(V_SYNC_WIDTH)),
    .sync_polarity (sync_polarity),
    .timing_ready  (1'b1),
    .fill_late     (fill_late),
    .running       (running),
    .head_valid    (head_valid),
    .head          (head),
    .pop           (pop),
    .vid_data      (vid_data),
    .vid_de        (vid_de),
    .vid_hsync     (vid_hsync),
    .vid_vsync     (vid_vsync),
    .underflow     (underflow),
    .frame_active  (frame_active),
    .start_held    (start_held),
    .start_late    (start_late)
  );

  always #1.6835 clk = !clk;

  // fifo model, whose head changes only at the falling edge
  logic [121:0] fifo [$];
  bit           popped = 1'b0;
  int           serial = 0;

  // broken_line is a line whose first entry lacks line start, or -1
  task automatic push_frame(int broken_line, int lines);
    for (int line = 0; line < lines; line++) begin
      for (int clock = 0; clock < H_ACTIVE; clock++) begin
        fifo.push_back({line == 0 && clock == 0, clock == 0 && line != broken_line, 88'd0, 32'(serial)});
        serial++;
      end
    end
  endtask

  task automatic push_junk(int count);
    for (int i = 0; i < count; i++) begin
      fifo.push_back({2'b01, 88'd0, 32'(serial)});
      serial++;
    end
  endtask

  always @(negedge clk) begin
    if (popped) begin
      void'(fifo.pop_front());
    end
    head_valid = fifo.size() != 0;
    head = head_valid ? fifo[0] : '0;
  end

  // reference: position in the frame, and the expected outputs one clock later
  typedef enum int {REF_IDLE, REF_ACTIVE, REF_BLANK} ref_state_t;

  ref_state_t   ref_state = REF_IDLE;
  bit           ref_stopped = 1'b0;
  bit           ref_drain = 1'b0;
  bit           ref_resync = 1'b0;
  int           position = 0;
  bit           expect_de = 1'b0;
  bit           expect_hsync = 1'b0;
  bit           expect_vsync = 1'b0;
  bit           expect_underflow = 1'b0;
  logic [119:0] expect_data = '0;
  bit           expect_held = 1'b0;
  bit           expect_late = 1'b0;
  int           errors = 0;
  int           underflows = 0;
  int           shown = 0;
  int           frames = 0;
  int           late_clocks = 0;
  int           stale_below = 0;
  logic [1:0]   ref_polarity = 2'b11;

  always @(posedge clk) begin
    int  h;
    int  v;
    bit  active;
    bit  good_head;
    bit  want_pop;
    bit  draining;
    bit  hwindow;
    bit  vwindow;
    bit  holding;
    bit  late;
    bit  frame_ready;

    popped <= pop;
    if (rst) begin
      ref_state <= REF_IDLE;
      ref_stopped <= 1'b0;
      ref_drain <= 1'b0;
      ref_resync <= 1'b0;
      expect_held <= 1'b0;
      expect_late <= 1'b0;
      expect_de <= 1'b0;
      expect_hsync <= 1'b0;
      expect_vsync <= 1'b0;
      expect_underflow <= 1'b0;
      ref_polarity <= 2'b11;
      expect_data <= '0;
    end else begin
      if (vid_de !== expect_de || vid_hsync !== expect_hsync || vid_vsync !== expect_vsync ||
          vid_data !== expect_data || underflow !== expect_underflow) begin
        $display("ERROR: at %0t de %b/%b hsync %b/%b vsync %b/%b underflow %b/%b data %0d/%0d", $time, vid_de,
                 expect_de, vid_hsync, expect_hsync, vid_vsync, expect_vsync, underflow, expect_underflow,
                 vid_data[31:0], expect_data[31:0]);
        errors++;
      end
      if (start_held !== expect_held || start_late !== expect_late) begin
        $display("ERROR: at %0t start_held %b/%b start_late %b/%b", $time, start_held, expect_held, start_late,
                 expect_late);
        errors++;
      end
      shown <= shown + (vid_de ? 1 : 0);
      underflows <= underflows + (underflow ? 1 : 0);
      late_clocks <= late_clocks + (start_late ? 1 : 0);

      h = position % H_TOTAL;
      v = position / H_TOTAL;
      active = ref_state == REF_ACTIVE && h < H_ACTIVE && v < V_ACTIVE;
      draining = !running || ref_drain;
      good_head = head_valid && !draining && !ref_stopped && (h != 0 || head[120]) && (h != 0 || v != 0 || head[121]);
      if (draining) begin
        want_pop = head_valid;
      end else if (ref_state != REF_ACTIVE || ref_stopped) begin
        want_pop = head_valid && !head[121];
      end else begin
        want_pop = active && good_head;
      end
      if (pop !== want_pop) begin
        $display("ERROR: at %0t pop %b, expected %b", $time, pop, want_pop);
        errors++;
      end
      hwindow = ref_state != REF_IDLE && h >= H_SYNC_START && h < H_SYNC_START + H_SYNC_WIDTH;
      vwindow = ref_state != REF_IDLE && v >= V_SYNC_START && v < V_SYNC_START + V_SYNC_WIDTH;
      expect_hsync <= hwindow == ref_polarity[0];
      expect_vsync <= vwindow == ref_polarity[1];
      // the timing is taken while idle and at each frame end
      if (ref_state == REF_IDLE || position == H_TOTAL * V_TOTAL - 1) begin
        ref_polarity <= sync_polarity;
      end
      expect_de <= active && good_head;
      expect_data <= active && good_head ? head[119:0] : '0;
      expect_underflow <= active && !good_head;

      // frame start kept outside a shown frame, and not started once the fill is late
      holding = head_valid && head[121] && !draining && (ref_state == REF_BLANK || ref_stopped);
      late = fill_late && head_valid && head[121] && !draining &&
             (ref_state == REF_IDLE || (holding && ref_resync));
      frame_ready = !draining && head_valid && head[121] && !late;
      expect_held <= holding;
      expect_late <= late;

      if (vid_de && vid_data[31:0] < 32'(stale_below)) begin
        $display("ERROR: at %0t entry %0d shown after the port stopped", $time, vid_data[31:0]);
        errors++;
      end

      if (!running) begin
        ref_drain <= 1'b1;
      end else if (!head_valid) begin
        ref_drain <= 1'b0;
      end
      if (ref_state != REF_ACTIVE) begin
        ref_stopped <= 1'b0;
      end else if (draining) begin
        ref_stopped <= 1'b1;
      end

      // out of step with the source after a stop or a missing frame start at line 0, clock 0
      if (ref_state == REF_IDLE) begin
        ref_resync <= 1'b0;
      end else if (draining || (active && !good_head && position == 0)) begin
        ref_resync <= 1'b1;
      end

      if (ref_state == REF_IDLE) begin
        position <= 0;
        if (frame_ready) begin
          ref_state <= REF_ACTIVE;
        end
      end else begin
        position <= (position + 1) % (H_TOTAL * V_TOTAL);
        if (active && !good_head) begin
          ref_state <= REF_BLANK;
        end else if (position == H_TOTAL * V_TOTAL - 1) begin
          if (ref_state == REF_BLANK) begin
            ref_state <= frame_ready ? REF_ACTIVE : REF_IDLE;
          end else begin
            frames <= frames + 1;
          end
        end
      end
    end
  end

  task automatic wait_frames(int count);
    repeat (count * H_TOTAL * V_TOTAL) @(negedge clk);
  endtask

  task automatic wait_position(int target);
    while (ref_state != REF_ACTIVE || position != target) begin
      @(negedge clk);
    end
  endtask

  task automatic expect_counts(int shown_count, int underflow_count, string text);
    if (shown != shown_count || underflows != underflow_count) begin
      $display("ERROR: %s: %0d active clocks and %0d underflows, expected %0d and %0d", text, shown, underflows,
               shown_count, underflow_count);
      errors++;
    end
  endtask

  task automatic wait_idle();
    while (ref_state != REF_IDLE) begin
      @(negedge clk);
    end
  endtask

  // A frame start waits at the head through a blank frame, and fill_late is set to fill once it waits.
  // Only a blank frame out of step with the source drops it on a late fill.
  task automatic blank_wait(bit fill, bit out_of_step, string text);
    int  limit;
    int  shown_before;
    int  late_before;
    int  idle_outputs;
    bit  dropped;

    dropped = fill && out_of_step;
    limit = H_TOTAL * V_TOTAL;
    while (!start_held && limit > 0) begin
      @(negedge clk);
      limit--;
    end
    if (!start_held || start_late) begin
      $display("ERROR: %s: start_held %b start_late %b while the frame start waits", text, start_held, start_late);
      errors++;
    end

    // start_late is registered
    late_before = late_clocks;
    fill_late = fill;
    @(negedge clk);
    if (start_late !== dropped) begin
      $display("ERROR: %s: start_late %b a clock after fill_late went to %b", text, start_late, fill);
      errors++;
    end

    // end of the blank frame
    while (ref_state != REF_BLANK || position != H_TOTAL * V_TOTAL - 1) begin
      @(negedge clk);
    end
    if (!start_held) begin
      $display("ERROR: %s: start_held low at the end of the blank frame", text);
      errors++;
    end
    shown_before = shown;
    idle_outputs = 0;
    repeat (H_TOTAL * V_TOTAL) begin
      @(negedge clk);
      idle_outputs += vid_de || vid_hsync ? 1 : 0;
    end

    if (dropped) begin
      if (shown != shown_before || idle_outputs != 0 || frame_active || fifo.size() != H_ACTIVE * V_ACTIVE ||
          !start_late) begin
        $display("ERROR: %s: %0d active clocks, %0d of DE or HSYNC, locked %b, %0d entries, start_late %b after it",
                 text, shown - shown_before, idle_outputs, frame_active, fifo.size(), start_late);
        errors++;
      end

      // realignment: the drain drops the waiting frame, and fill_late falls after it
      running = 1'b0;
      stale_below = serial;
      repeat (2) @(negedge clk);
      running = 1'b1;
      while (fifo.size() != 0) begin
        @(negedge clk);
      end
      fill_late = 1'b0;
      repeat (H_TOTAL * V_TOTAL) @(negedge clk);
      if (shown != shown_before || start_late) begin
        $display("ERROR: %s: %0d active clocks and start_late %b after the realignment", text,
                 shown - shown_before, start_late);
        errors++;
      end
    end else if (shown != shown_before + H_ACTIVE * V_ACTIVE || late_clocks != late_before) begin
      $display("ERROR: %s: %0d active clocks and start_late high for %0d clocks, expected %0d and none", text,
               shown - shown_before, late_clocks - late_before, H_ACTIVE * V_ACTIVE);
      errors++;
    end

    fill_late = 1'b0;
    wait_idle();
  endtask

  initial begin
    int shown_before;
    int underflows_before;

    repeat (4) @(negedge clk);
    rst = 1'b0;

    // idle: entries without frame start are dropped
    push_junk(5);
    repeat (20) @(negedge clk);
    if (fifo.size() != 0) begin
      $display("ERROR: idle kept %0d entries", fifo.size());
      errors++;
    end

    // three whole frames
    push_frame(-1, V_ACTIVE);
    push_frame(-1, V_ACTIVE);
    push_frame(-1, V_ACTIVE);
    wait_frames(3);
    if (frames < 2 || !frame_active) begin
      $display("ERROR: %0d frames shown", frames);
      errors++;
    end

    // the fifo runs dry in mid-frame: one underflow, blanking to the frame end, then idle
    push_frame(-1, 2);
    wait_frames(2);
    if (underflows != 1) begin
      $display("ERROR: %0d underflows after a short frame", underflows);
      errors++;
    end
    if (frame_active) begin
      $display("ERROR: still locked after an underflow");
      errors++;
    end

    // a line without line start: the rest of the frame is dropped in blanking
    push_frame(2, V_ACTIVE);
    wait_frames(2);
    if (underflows != 2 || fifo.size() != 0) begin
      $display("ERROR: %0d underflows and %0d entries left after a missing line start", underflows, fifo.size());
      errors++;
    end

    // early underflow with the next frame queued behind: that frame starts at the frame end
    shown_before = shown;
    underflows_before = underflows;
    push_frame(1, V_ACTIVE);
    push_frame(-1, V_ACTIVE);
    wait_position(0);
    wait_frames(1);
    repeat (H_ACTIVE + 1) @(negedge clk);
    expect_counts(shown_before + 2 * H_ACTIVE, underflows_before + 1, "first line after an early underflow");
    repeat (H_TOTAL * V_TOTAL - H_ACTIVE - 1) @(negedge clk);
    expect_counts(shown_before + H_ACTIVE + H_ACTIVE * V_ACTIVE, underflows_before + 1, "early underflow");
    if (fifo.size() != 0 || !frame_active) begin
      $display("ERROR: %0d entries left, locked %b after the frame that followed an underflow", fifo.size(),
               frame_active);
      errors++;
    end
    wait_frames(1);

    // port stop at an active clock with the next frame queued: every entry is dropped, and a frame start
    // that arrives while stopped is dropped too
    shown_before = shown;
    underflows_before = underflows;
    push_frame(-1, V_ACTIVE);
    push_frame(-1, V_ACTIVE);
    wait_position(H_TOTAL + 3);
    running = 1'b0;
    @(negedge clk);
    stale_below = serial;
    wait_frames(1);
    push_frame(-1, V_ACTIVE);
    stale_below = serial;
    repeat (2 * H_ACTIVE * V_ACTIVE) @(negedge clk);
    expect_counts(shown_before + H_ACTIVE + 3, underflows_before + 1, "port stop in an active line");
    if (fifo.size() != 0 || frame_active) begin
      $display("ERROR: %0d entries left, locked %b while the port is stopped", fifo.size(), frame_active);
      errors++;
    end
    running = 1'b1;
    repeat (2) @(negedge clk);
    push_frame(-1, V_ACTIVE);
    wait_frames(2);
    // the frame after the new one runs dry
    expect_counts(shown_before + H_ACTIVE + 3 + H_ACTIVE * V_ACTIVE, underflows_before + 2, "start after a port stop");

    // port stop in vertical blanking, running again before the next frame: the stale frame is not shown,
    // the next frame underflows and the new frame follows it
    shown_before = shown;
    underflows_before = underflows;
    push_frame(-1, V_ACTIVE);
    push_frame(-1, V_ACTIVE);
    wait_position(H_TOTAL * V_ACTIVE + 2);
    running = 1'b0;
    stale_below = serial;
    repeat (5) @(negedge clk);
    running = 1'b1;
    while (fifo.size() != 0) begin
      @(negedge clk);
    end
    repeat (2) @(negedge clk);
    push_frame(-1, V_ACTIVE);
    wait_frames(3);
    expect_counts(shown_before + 2 * H_ACTIVE * V_ACTIVE, underflows_before + 2, "port stop in vertical blanking");
    if (fifo.size() != 0) begin
      $display("ERROR: %0d entries left after a stop in vertical blanking", fifo.size());
      errors++;
    end

    // a stop of two clocks while idle, with a stale frame queued behind three entries: the drain outlasts
    // the stop
    shown_before = shown;
    underflows_before = underflows;
    running = 1'b0;
    push_junk(3);
    push_frame(-1, V_ACTIVE);
    stale_below = serial;
    repeat (2) @(negedge clk);
    running = 1'b1;
    repeat (2 * H_ACTIVE * V_ACTIVE) @(negedge clk);
    expect_counts(shown_before, underflows_before, "short stop while idle");
    if (fifo.size() != 0) begin
      $display("ERROR: %0d entries left after a short stop", fifo.size());
      errors++;
    end
    push_frame(-1, V_ACTIVE);
    wait_frames(2);
    expect_counts(shown_before + H_ACTIVE * V_ACTIVE, underflows_before + 1, "start after a short stop");

    // source frame one line longer: line 0, clock 0 of the next frame finds its line 4
    wait_idle();
    for (int fill = 1; fill >= 0; fill--) begin
      underflows_before = underflows;
      push_frame(-1, V_ACTIVE + 1);
      push_frame(-1, V_ACTIVE);
      wait_position(H_TOTAL * V_TOTAL - 1);
      repeat (4) @(negedge clk);
      if (underflows != underflows_before + 1) begin
        $display("ERROR: %0d underflows at line 0, clock 0 after a longer source frame",
                 underflows - underflows_before);
        errors++;
      end
      blank_wait(fill, 1'b1, "frame start after a longer source frame");
    end

    // stop in an active line, with the new data's frame start waiting in the blank frame
    for (int fill = 1; fill >= 0; fill--) begin
      push_frame(-1, V_ACTIVE);
      wait_position(H_TOTAL + 3);
      running = 1'b0;
      @(negedge clk);
      stale_below = serial;
      @(negedge clk);
      running = 1'b1;
      while (fifo.size() != 0) begin
        @(negedge clk);
      end
      repeat (2) @(negedge clk);
      push_frame(-1, V_ACTIVE);
      blank_wait(fill, 1'b1, "frame start after a stop");
    end

    // an underflow in line 1 leaves the frames in step
    push_frame(1, V_ACTIVE);
    push_frame(-1, V_ACTIVE);
    blank_wait(1'b1, 1'b0, "frame start after an underflow in line 1");

    // idle with a late fill
    shown_before = shown;
    fill_late = 1'b1;
    push_frame(-1, V_ACTIVE);
    wait_frames(1);
    if (shown != shown_before || frame_active || fifo.size() != H_ACTIVE * V_ACTIVE || !start_late) begin
      $display("ERROR: idle with fill_late high: %0d active clocks, locked %b, %0d entries left, start_late %b",
               shown - shown_before, frame_active, fifo.size(), start_late);
      errors++;
    end
    fill_late = 1'b0;
    wait_frames(1);
    if (shown != shown_before + H_ACTIVE * V_ACTIVE || start_late) begin
      $display("ERROR: idle after fill_late fell: %0d active clocks, start_late %b", shown - shown_before, start_late);
      errors++;
    end
    wait_idle();

    // low-active syncs, then a reset in mid-frame
    sync_polarity = 2'b00;
    push_junk(3);
    push_frame(-1, V_ACTIVE);
    push_frame(-1, V_ACTIVE);
    wait_frames(1);
    repeat (17) @(negedge clk);
    rst = 1'b1;
    @(negedge clk);
    @(negedge clk);
    if (vid_de || vid_hsync || vid_vsync || vid_data != '0) begin
      $display("ERROR: outputs not zero in reset");
      errors++;
    end
    fifo.delete();
    rst = 1'b0;
    push_frame(-1, V_ACTIVE);
    wait_frames(2);

    if (shown < 8 * H_ACTIVE * V_ACTIVE) begin
      $display("ERROR: only %0d active clocks", shown);
      errors++;
    end
    if (errors == 0) begin
      $display("PASS timing_gen_tb: %0d active clocks, %0d underflows", shown, underflows);
    end else begin
      $display("FAIL timing_gen_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #100000;
    $display("FAIL timing_gen_tb: watchdog");
    $finish;
  end

endmodule
