module frl_port (
  input  logic             core_clk,
  input  logic             core_rst,
  input  logic             cfg_rst,
  input  logic             scan_en,
  input  logic             pix_clk,
  input  logic             pix_rst,
  input  logic             pix_core_rst,
  input  logic             pix_rst_core,
  input  logic             enable,
  input  logic [15:0]      h_active,
  input  logic [15:0]      h_total,
  input  logic [15:0]      h_sync_start,
  input  logic [15:0]      h_sync_width,
  input  logic [15:0]      v_active,
  input  logic [15:0]      v_total,
  input  logic [15:0]      v_sync_start,
  input  logic [15:0]      v_sync_width,
  input  logic [1:0]       sync_polarity,
  input  logic [31:0]      fsyn_nominal,
  input  logic [20:0]      fsyn_gain,
  input  logic [15:0]      fsyn_target,
  input  logic [15:0]      rb_start,
  input  logic [3:0]       lane_credit,
  input  logic [3:0]       lane_valid,
  input  logic [3:0]       lane_marker,
  input  logic [3:0][31:0] lane_data,
  input  logic [3:0][1:0]  lane_ctrl,
  input  logic [3:0]       lane_uncorrectable,
  input  logic [3:0][3:0]  lane_status,
  output logic             lane_read,
  output logic             lane_restart,
  output logic             lane_ssb,
  input  logic             reg_req,
  input  logic             reg_write,
  input  logic [7:2]       reg_addr,
  output logic             reg_ack,
  output logic [31:0]      reg_rdata,
  output logic             running,
  output logic [3:0]       lanes_up,
  output logic [119:0]     vid_data,
  output logic             vid_de,
  output logic             vid_hsync,
  output logic             vid_vsync,
  output logic [31:0]      fsyn_word,
  output logic             fsyn_load
);

  logic [3:0]   lane_down;
  logic [3:0]   lane_overflow;
  logic         restart_event;
  logic         miss_event;
  logic         word_valid;
  logic [127:0] word;
  logic         word_uncorrectable;
  logic         packet_valid;
  logic [239:0] packet_pixels;
  logic         packet_line_start;
  logic         packet_frame_start;
  logic         packet_error;
  logic         entry_valid;
  logic [121:0] entry;
  logic         buffer_flush_q;
  logic         fifo_write_rst_q;
  logic [3:0]   fifo_count;
  logic         fifo_write;
  logic [121:0] fifo_entry;
  logic [9:0]   fill;
  logic         overflow;
  logic         start_held;
  logic         start_held_core;
  logic         start_late;
  logic         start_late_core;
  logic         fill_late_q;
  logic         fill_late_pix;
  logic         realign;
  logic [2:0]   discard_count_q;
  logic         video_running_q;
  logic         running_pix;
  logic         head_valid;
  logic [121:0] head;
  logic         pop;
  logic         underflow;
  logic         frame_active;
  logic         underflow_core;
  logic         video_locked;
  logic [129:0] timing_regs;
  logic [129:0] timing_q;
  logic         timing_ready_q;
  logic         timing_ack;
  logic         timing_ready_pix;

  for (genvar lane = 0; lane < 4; lane++) begin : g_status
    assign lane_overflow[lane] = lane_status[lane][2];
    assign lane_down[lane] = lane_status[lane][3];

    always_ff @(posedge core_clk) begin
      if (core_rst) begin
        lanes_up[lane] <= 1'b0;
      end else begin
        lanes_up[lane] <= lane_status[lane][0] && lane_status[lane][1];
      end
    end
  end

  // link side
  port_deskew u_deskew (
    .clk           (core_clk),
    .rst           (core_rst),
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

  port_merge u_merge (
    .clk                (core_clk),
    .rst                (core_rst),
    .scan_en            (scan_en),
    .running            (running),
    .lane_valid         (lane_valid),
    .lane_marker        (lane_marker),
    .lane_data          (lane_data),
    .lane_uncorrectable (lane_uncorrectable),
    .word_valid         (word_valid),
    .word               (word),
    .word_uncorrectable (word_uncorrectable)
  );

  superblock_parser u_parser (
    .clk                (core_clk),
    .rst                (core_rst),
    .scan_en            (scan_en),
    .running            (running),
    .ssb                (lane_ssb),
    .word_valid         (word_valid),
    .word               (word),
    .packet_valid       (packet_valid),
    .packet_pixels      (packet_pixels),
    .packet_line_start  (packet_line_start),
    .packet_frame_start (packet_frame_start),
    .packet_error       (packet_error)
  );

  video_unpack u_unpack (
    .clk                (core_clk),
    .rst                (core_rst),
    .scan_en            (scan_en),
    .packet_valid       (packet_valid),
    .packet_pixels      (packet_pixels),
    .packet_line_start  (packet_line_start),
    .packet_frame_start (packet_frame_start),
    .entry_valid        (entry_valid),
    .entry              (entry)
  );

  // buffering
  always_ff @(posedge core_clk) begin
    buffer_flush_q <= core_rst || pix_rst_core || !running;
    fifo_write_rst_q <= core_rst || pix_rst_core;
  end

  rate_buffer u_rate_buffer (
    .clk         (core_clk),
    .rst         (core_rst),
    .scan_en     (scan_en),
    .flush       (buffer_flush_q),
    .realign     (realign),
    .start_fill  (rb_start),
    .entry_valid (entry_valid),
    .entry       (entry),
    .fifo_count  (fifo_count),
    .fifo_write  (fifo_write),
    .fifo_entry  (fifo_entry),
    .fill        (fill),
    .overflow    (overflow)
  );

  pixel_fifo u_pixel_fifo (
    .write_clk   (core_clk),
    .write_rst   (fifo_write_rst_q),
    .scan_en     (scan_en),
    .write_valid (fifo_write),
    .write_entry (fifo_entry),
    .write_count (fifo_count),
    .read_clk    (pix_clk),
    .read_rst    (pix_rst),
    .read_pop    (pop),
    .read_valid  (head_valid),
    .read_entry  (head)
  );

  // timing handover
  // The pixel side copies the timing registers while timing_ready reads high there, so the core
  // side's copy changes only after the pixel side has seen timing_ready low. A register write,
  // which software may make only while the port is disabled or its pixel reset is held, drops
  // timing_ready until the new values have been taken. The register file leaves its reset a few
  // cycles after the core side, so timing_ready stays low until then.
  assign timing_regs = {h_active, h_total, h_sync_start, h_sync_width, v_active, v_total, v_sync_start,
                        v_sync_width, sync_polarity};

  sync_bit #(.WIDTH(1)) u_timing_ack_sync (
    .clk (core_clk),
    .rst (core_rst),
    .d   (timing_ready_pix),
    .q   (timing_ack)
  );

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      timing_ready_q <= 1'b0;
    end else if (!timing_ready_q) begin
      timing_ready_q <= !timing_ack && !pix_rst_core && !cfg_rst;
    end else if (pix_rst_core || timing_regs != timing_q) begin
      timing_ready_q <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!timing_ready_q && !timing_ack) begin
      timing_q <= timing_regs;
    end
  end

  sync_bit #(.WIDTH(1)) u_timing_ready_sync (
    .clk (pix_clk),
    .rst (pix_rst),
    .d   (timing_ready_q),
    .q   (timing_ready_pix)
  );

  // realignment
  // A realignment restarts the rate buffer, and the pixel side sees the port stopped for eight cycles,
  // as long as a RESTART's quiet time, so that it drains the frame start it was keeping and the entries
  // behind it. The request stays high until the pixel side has drained, which restarts the buffer a few
  // more times while it seeks.
  sync_bit #(.WIDTH(1)) u_start_held_sync (
    .clk (core_clk),
    .rst (core_rst),
    .d   (start_held),
    .q   (start_held_core)
  );

  sync_bit #(.WIDTH(1)) u_start_late_sync (
    .clk (core_clk),
    .rst (core_rst),
    .d   (start_late),
    .q   (start_late_core)
  );

  assign realign = start_late_core || (overflow && start_held_core);

  // A frame start is shown after a wait only while the fill lies within 16 entries of RB_START, the
  // spread of fills at a start from idle. The level holds through a realignment until the pixel side
  // has drained, so that the waiting entry cannot start a frame as the fill drops.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      fill_late_q <= 1'b0;
    end else if (!realign && discard_count_q == 3'd0) begin
      fill_late_q <= {7'd0, fill} > {1'b0, rb_start} + 17'd16;
    end
  end

  sync_bit #(.WIDTH(1)) u_fill_late_sync (
    .clk (pix_clk),
    .rst (pix_rst),
    .d   (fill_late_q),
    .q   (fill_late_pix)
  );

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      discard_count_q <= 3'd0;
    end else if (realign) begin
      discard_count_q <= 3'd7;
    end else if (discard_count_q != 3'd0) begin
      discard_count_q <= discard_count_q - 3'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      video_running_q <= 1'b0;
    end else begin
      video_running_q <= running && !realign && discard_count_q == 3'd0;
    end
  end

  // pixel side
  sync_bit #(.WIDTH(1)) u_running_sync (
    .clk (pix_clk),
    .rst (pix_rst),
    .d   (video_running_q),
    .q   (running_pix)
  );

  timing_gen u_timing (
    .clk           (pix_clk),
    .rst           (pix_rst),
    .scan_en       (scan_en),
    .h_active      (timing_q[129:114]),
    .h_total       (timing_q[113:98]),
    .h_sync_start  (timing_q[97:82]),
    .h_sync_width  (timing_q[81:66]),
    .v_active      (timing_q[65:50]),
    .v_total       (timing_q[49:34]),
    .v_sync_start  (timing_q[33:18]),
    .v_sync_width  (timing_q[17:2]),
    .sync_polarity (timing_q[1:0]),
    .timing_ready  (timing_ready_pix),
    .fill_late     (fill_late_pix),
    .running       (running_pix),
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

  // a pixel reset alone leaves the toggle alone, because only a core reset clears its copy
  sync_pulse u_underflow_sync (
    .src_clk   (pix_clk),
    .src_rst   (pix_core_rst),
    .pulse_in  (underflow),
    .dst_clk   (core_clk),
    .dst_rst   (core_rst),
    .pulse_out (underflow_core)
  );

  sync_bit #(.WIDTH(1)) u_locked_sync (
    .clk (core_clk),
    .rst (core_rst),
    .d   (frame_active),
    .q   (video_locked)
  );

  // frequency steering
  fsyn_steer u_fsyn (
    .clk       (core_clk),
    .rst       (core_rst),
    .hold      (buffer_flush_q),
    .fill      (fill),
    .target    (fsyn_target),
    .nominal   (fsyn_nominal),
    .gain_p    (fsyn_gain[7:0]),
    .gain_i    (fsyn_gain[15:8]),
    .shift     (fsyn_gain[20:16]),
    .fsyn_word (fsyn_word),
    .fsyn_load (fsyn_load)
  );

  // core registers
  port_regs u_regs (
    .clk                 (core_clk),
    .rst                 (core_rst),
    .reg_req             (reg_req),
    .reg_write           (reg_write),
    .reg_addr            (reg_addr),
    .reg_ack             (reg_ack),
    .reg_rdata           (reg_rdata),
    .restart_event       (restart_event),
    .miss_event          (miss_event),
    .underflow_event     (underflow_core),
    .packet_error        (packet_error),
    .overflow_event      (overflow),
    .uncorrectable_event (word_uncorrectable),
    .running             (running),
    .lanes_up            (lanes_up),
    .video_locked        (video_locked),
    .rb_fill             (fill),
    .fsyn_word           (fsyn_word)
  );

endmodule
