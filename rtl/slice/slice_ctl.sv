// Slice pass control
module slice_ctl (
  input  logic        clk,
  input  logic        reset,
  output logic        reset_done,
  input  logic        cmd_arriving,
  input  logic        cmd_valid,
  input  logic [2:0]  cmd_code,
  output logic        cmd_done,
  output logic        pass_clear,
  output logic        pass_vis,
  output logic        pass_replay,
  output logic [7:0]  clear_address,
  output logic        flush_valid,
  output logic [5:0]  flush_slot,
  input  logic        flush_take,
  input  logic [63:0] slot_valid,
  output logic        vis_start,
  input  logic        vis_finished,
  output logic        replay_start,
  input  logic        replay_finished,
  input  logic        bc_arriving,
  input  logic        bc_valid,
  input  logic        fifo_nonempty,
  input  logic        fifo_pop,
  input  logic        walker_busy,
  input  logic        queue_nonempty,
  input  logic        pipe_busy,
  input  logic        last_done,
  input  logic        overflow_pulse,
  input  logic        wq_nonempty,
  input  logic        read_queue_nonempty,
  input  logic        wr_accept,
  input  logic        rd_accept,
  input  logic        b_valid,
  input  logic        b_error,
  input  logic        beat_valid,
  input  logic        beat_error,
  output logic        write_room,
  output logic        bc_credit,
  output logic        overflow_event,
  output logic        axi_error_event,
  output logic        root_enable,
  output logic        fifo_enable,
  output logic        walker_enable,
  output logic        tile_enable,
  output logic        wq_enable,
  output logic        vis_enable,
  output logic        replay_enable
);

  localparam logic [2:0] CLEAR = 3'd1;
  localparam logic [2:0] BIN = 3'd2;
  localparam logic [2:0] FLUSH = 3'd3;
  localparam logic [2:0] VISIBILITY = 3'd4;
  localparam logic [2:0] REPLAY = 3'd5;

  logic       active;
  logic [2:0] pass;
  logic       pass_bin;
  logic       pass_flush;
  logic       last_seen;
  logic       flush_scanned;
  logic       reader_started;
  logic       reader_finished;
  logic [9:0] write_count;
  logic [9:0] read_count;

  // Decode the running pass
  always_comb begin
    pass_clear = active && pass == CLEAR;
    pass_bin = active && pass == BIN;
    pass_flush = active && pass == FLUSH;
    pass_vis = active && pass == VISIBILITY;
    pass_replay = active && pass == REPLAY;
  end

  // Find the end of the pass
  logic quiet;
  logic finish;
  logic start;
  logic active_next;
  logic [2:0] pass_next;

  always_comb begin
    quiet = !pipe_busy && !wq_nonempty && !read_queue_nonempty && write_count == 10'd0 && read_count == 10'd0;
    case (pass)
      CLEAR: finish = clear_address == 8'd255;
      BIN: finish = last_seen && !queue_nonempty && quiet;
      FLUSH: finish = flush_scanned && quiet;
      VISIBILITY: finish = reader_started && reader_finished && quiet;
      REPLAY: finish = reader_started && reader_finished && quiet;
      default: finish = 1'b1;
    endcase
    start = cmd_valid && !active;
    if (start) begin
      active_next = 1'b1;
      pass_next = cmd_code;
    end else begin
      active_next = active && !finish;
      pass_next = pass;
    end
  end

  // Sequence the passes
  always_ff @(posedge clk) begin
    if (reset) begin
      active <= 1'b0;
      pass <= 3'd0;
      cmd_done <= 1'b0;
    end else begin
      active <= active_next;
      pass <= pass_next;
      cmd_done <= active && finish;
    end
  end

  // Clear all state words
  always_ff @(posedge clk) begin
    if (reset || start) begin
      clear_address <= 8'd0;
    end else if (pass_clear) begin
      clear_address <= clear_address + 8'd1;
    end
  end

  // Note the last record of the bin pass
  always_ff @(posedge clk) begin
    if (reset || (pass_bin && finish)) begin
      last_seen <= 1'b0;
    end else if (last_done) begin
      last_seen <= 1'b1;
    end
  end

  // Scan the slots for flush
  always_comb begin
    flush_valid = pass_flush && !flush_scanned && slot_valid[flush_slot];
  end

  always_ff @(posedge clk) begin
    if (reset || start) begin
      flush_slot <= 6'd0;
      flush_scanned <= 1'b0;
    end else if (pass_flush && !flush_scanned && (!slot_valid[flush_slot] || flush_take)) begin
      flush_slot <= flush_slot + 6'd1;
      flush_scanned <= flush_slot == 6'd63;
    end
  end

  // Start a reader once every write has returned
  always_ff @(posedge clk) begin
    if (reset || start) begin
      reader_started <= 1'b0;
      reader_finished <= 1'b0;
      vis_start <= 1'b0;
      replay_start <= 1'b0;
    end else begin
      vis_start <= pass_vis && !reader_started && quiet;
      replay_start <= pass_replay && !reader_started && quiet;
      if ((pass_vis || pass_replay) && quiet) begin
        reader_started <= 1'b1;
      end
      if ((pass_vis && vis_finished) || (pass_replay && replay_finished)) begin
        reader_finished <= 1'b1;
      end
    end
  end

  // Count outstanding writes and reads; the late ready only selects
  logic [9:0] write_count_up;
  logic [9:0] write_count_down;
  logic [9:0] read_count_up;
  logic [9:0] read_count_down;

  always_comb begin
    write_count_up = write_count + 10'd1;
    write_count_down = write_count - 10'd1;
    read_count_up = read_count + 10'd1;
    read_count_down = read_count - 10'd1;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_count <= 10'd0;
      read_count <= 10'd0;
      write_room <= 1'b0;
    end else begin
      if (wr_accept && !b_valid) begin
        write_count <= write_count_up;
      end else if (b_valid && !wr_accept) begin
        write_count <= write_count_down;
      end
      if (rd_accept && !beat_valid) begin
        read_count <= read_count_up;
      end else if (beat_valid && !rd_accept) begin
        read_count <= read_count_down;
      end
      write_room <= write_count < 10'd1015;
    end
  end

  // Pulse once per error response; a B and an R error in one cycle give two pulses
  logic [3:0] error_backlog;
  logic [4:0] error_total;

  always_comb begin
    error_total = {1'b0, error_backlog} + {4'd0, b_valid && b_error} + {4'd0, beat_valid && beat_error};
  end

  // Register the events
  always_ff @(posedge clk) begin
    if (reset) begin
      bc_credit <= 1'b0;
      overflow_event <= 1'b0;
      axi_error_event <= 1'b0;
      error_backlog <= 4'd0;
      reset_done <= 1'b0;
    end else begin
      bc_credit <= fifo_pop;
      overflow_event <= overflow_pulse;
      axi_error_event <= error_total != 5'd0;
      if (error_total > 5'd15) begin
        error_backlog <= 4'd15;
      end else if (error_total != 5'd0) begin
        error_backlog <= 4'(error_total - 5'd1);
      end
      reset_done <= 1'b1;
    end
  end

  // Compute the clock gate enables a cycle ahead
  logic next_clear;
  logic next_bin;
  logic next_flush;
  logic next_vis;
  logic next_replay;
  logic fifo_work;
  logic walker_work;
  logic tile_work;
  logic wq_work;

  always_comb begin
    next_clear = active_next && pass_next == CLEAR;
    next_bin = active_next && pass_next == BIN;
    next_flush = active_next && pass_next == FLUSH;
    next_vis = active_next && pass_next == VISIBILITY;
    next_replay = active_next && pass_next == REPLAY;
    fifo_work = bc_arriving || bc_valid || fifo_nonempty;
    walker_work = next_bin || bc_valid || fifo_nonempty || walker_busy || queue_nonempty;
    tile_work = walker_work || next_clear || next_flush || pipe_busy;
    wq_work = wq_nonempty || pipe_busy || next_vis;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      root_enable <= 1'b1;
      fifo_enable <= 1'b1;
      walker_enable <= 1'b1;
      tile_enable <= 1'b1;
      wq_enable <= 1'b1;
      vis_enable <= 1'b1;
      replay_enable <= 1'b1;
    end else begin
      root_enable <= cmd_arriving
                     || cmd_valid
                     || active
                     || fifo_work
                     || tile_work
                     || wq_work
                     || next_replay
                     || read_queue_nonempty
                     || write_count != 10'd0
                     || read_count != 10'd0;
      fifo_enable <= fifo_work;
      walker_enable <= walker_work;
      tile_enable <= tile_work;
      wq_enable <= wq_work;
      vis_enable <= next_vis;
      replay_enable <= next_replay;
    end
  end

endmodule
