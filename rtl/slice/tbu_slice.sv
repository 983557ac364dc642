// Tile binning slice
module tbu_slice (
  input  logic         clk,
  input  logic         reset_in,
  output logic         reset_done,
  input  logic [2:0]   slice_id,
  input  logic [2:0]   slice_columns,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,
  input  logic [34:0]  cfg_list_base,
  input  logic [34:0]  cfg_vis_base,
  input  logic [4:0]   cfg_stride_log2,
  input  logic         cmd_valid,
  input  logic [2:0]   cmd_code,
  output logic         cmd_done,
  input  logic         bc_valid,
  input  logic [319:0] bc_data,
  output logic         bc_credit,
  output logic         wr_valid,
  input  logic         wr_ready,
  output logic [34:0]  wr_addr,
  output logic [255:0] wr_data,
  input  logic         b_valid,
  input  logic         b_error,
  output logic         rd_valid,
  input  logic         rd_ready,
  output logic [34:0]  rd_addr,
  input  logic         r_valid,
  input  logic [2:0]   r_slice,
  input  logic [255:0] r_data,
  input  logic         r_error,
  output logic         rp_valid,
  input  logic         rp_ready,
  output logic [63:0]  rp_data,
  output logic         overflow_event,
  output logic         axi_error_event
);

  // Scan chains are stitched in the flow
  assign scan_out = 16'd0;

  // Register the inputs at the pins
  logic         reset;
  logic [2:0]   slice_id_q;
  logic [2:0]   slice_columns_q;
  logic [34:0]  cfg_list_base_q;
  logic [34:0]  cfg_vis_base_q;
  logic [4:0]   cfg_stride_log2_q;
  logic         cmd_valid_q;
  logic [2:0]   cmd_code_q;
  logic         bc_valid_q;
  logic [291:0] bc_data_q;
  logic         r_valid_q;
  logic [2:0]   r_slice_q;
  logic [255:0] r_data_q;
  logic         r_error_q;
  logic         b_valid_q;
  logic         b_error_q;

  always_ff @(posedge clk) begin
    reset <= reset_in;
    slice_id_q <= slice_id;
    slice_columns_q <= slice_columns;
    cfg_list_base_q <= cfg_list_base;
    cfg_vis_base_q <= cfg_vis_base;
    cfg_stride_log2_q <= cfg_stride_log2;
    cmd_code_q <= cmd_code;
    bc_data_q <= bc_data[291:0];
    r_slice_q <= r_slice;
    r_data_q <= r_data;
    r_error_q <= r_error;
    b_error_q <= b_error;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      cmd_valid_q <= 1'b0;
      bc_valid_q <= 1'b0;
      r_valid_q <= 1'b0;
      b_valid_q <= 1'b0;
    end else begin
      cmd_valid_q <= cmd_valid;
      bc_valid_q <= bc_valid;
      r_valid_q <= r_valid;
      b_valid_q <= b_valid;
    end
  end

  // Derive the interleave and stride constants
  logic        three_columns;
  logic [1:0]  slice_column;
  logic        slice_row;
  logic [3:0]  line_shift;
  logic [11:0] line_limit_mask;

  always_ff @(posedge clk) begin
    three_columns <= slice_columns_q == 3'd3;
    if (slice_columns_q == 3'd3) begin
      slice_row <= slice_id_q >= 3'd3;
      slice_column <= slice_id_q >= 3'd3 ? 2'(slice_id_q - 3'd3) : slice_id_q[1:0];
    end else begin
      slice_row <= slice_id_q[2];
      slice_column <= slice_id_q[1:0];
    end
    line_shift <= 4'(cfg_stride_log2_q - 5'd5);
    line_limit_mask <= 12'hfff << 4'(cfg_stride_log2_q - 5'd5);
  end

  // Keep beats of this slice
  logic beat_valid;

  assign beat_valid = r_valid_q && r_slice_q == slice_id_q;

  // Control signals
  logic        pass_clear;
  logic        pass_vis;
  logic        pass_replay;
  logic [7:0]  clear_address;
  logic        flush_valid;
  logic [5:0]  flush_slot;
  logic        flush_take;
  logic [63:0] slot_valid;
  logic        vis_start;
  logic        vis_finished;
  logic        replay_start;
  logic        replay_finished;
  logic        write_room;
  logic        root_enable;
  logic        fifo_enable;
  logic        walker_enable;
  logic        tile_enable;
  logic        wq_enable;
  logic        vis_enable;
  logic        replay_enable;

  // Gate the clocks
  logic clk_root;
  logic clk_fifo;
  logic clk_walker;
  logic clk_tile;
  logic clk_wq;
  logic clk_vis;
  logic clk_replay;

  clk_gate u_root_gate (
    .clk         (clk),
    .enable      (root_enable || reset),
    .test_enable (scan_en),
    .gated_clk   (clk_root)
  );

  clk_gate u_fifo_gate (
    .clk         (clk_root),
    .enable      (fifo_enable || reset),
    .test_enable (scan_en),
    .gated_clk   (clk_fifo)
  );

  clk_gate u_walker_gate (
    .clk         (clk_root),
    .enable      (walker_enable || reset),
    .test_enable (scan_en),
    .gated_clk   (clk_walker)
  );

  clk_gate u_tile_gate (
    .clk         (clk_root),
    .enable      (tile_enable || reset),
    .test_enable (scan_en),
    .gated_clk   (clk_tile)
  );

  clk_gate u_wq_gate (
    .clk         (clk_root),
    .enable      (wq_enable || reset),
    .test_enable (scan_en),
    .gated_clk   (clk_wq)
  );

  clk_gate u_vis_gate (
    .clk         (clk_root),
    .enable      (vis_enable || reset),
    .test_enable (scan_en),
    .gated_clk   (clk_vis)
  );

  clk_gate u_replay_gate (
    .clk         (clk_root),
    .enable      (replay_enable || reset),
    .test_enable (scan_en),
    .gated_clk   (clk_replay)
  );

  // Broadcast FIFO of planned records
  logic [302:0] arriving_entry;
  logic         record_valid;
  logic [302:0] record;
  logic         record_pop;

  bc_fifo u_bc_fifo (
    .clk        (clk_fifo),
    .reset      (reset),
    .push       (bc_valid_q),
    .push_data  (arriving_entry),
    .head_valid (record_valid),
    .head_data  (record),
    .pop        (record_pop)
  );

  // Walker
  logic        tile_valid;
  logic        tile_is_tile;
  logic        tile_last;
  logic [8:0]  tile_index;
  logic        tile_full;
  logic [23:0] tile_prim_num;
  logic [7:0]  tile_qz;
  logic [23:0] tile_zmax;
  logic        tile_opaque;
  logic        tile_depth_test;
  logic        tile_pop;
  logic        walker_busy;
  logic        queue_nonempty;

  walker u_walker (
    .clk             (clk_walker),
    .reset           (reset),
    .slice_column    (slice_column),
    .slice_row       (slice_row),
    .three_columns   (three_columns),
    .arriving_record (bc_data_q),
    .arriving_entry  (arriving_entry),
    .record_valid    (record_valid),
    .record          (record),
    .record_pop      (record_pop),
    .tile_valid      (tile_valid),
    .tile_is_tile    (tile_is_tile),
    .tile_last       (tile_last),
    .tile_index      (tile_index),
    .tile_full       (tile_full),
    .tile_prim_num   (tile_prim_num),
    .tile_qz         (tile_qz),
    .tile_zmax       (tile_zmax),
    .tile_opaque     (tile_opaque),
    .tile_depth_test (tile_depth_test),
    .tile_pop        (tile_pop),
    .busy            (walker_busy),
    .queue_nonempty  (queue_nonempty)
  );

  // Tile pipeline
  logic [2:0]   wq_count;
  logic [1:0]   pipe_state_enable;
  logic         pipe_state_write;
  logic [7:0]   pipe_state_address;
  logic [63:0]  pipe_state_write_data;
  logic [63:0]  state_read_data0;
  logic [63:0]  state_read_data1;
  logic         slot_read;
  logic [5:0]   slot_read_index;
  logic [5:0]   capture_slot;
  logic         update_valid;
  logic         update_is_tile;
  logic         update_is_flush;
  logic [8:0]   update_tile;
  logic [23:0]  update_prim_num;
  logic [7:0]   update_qz;
  logic         update_truncated;
  logic         update_line_limit;
  logic [10:0]  update_line_index;
  logic         write_valid;
  logic         write_is_tile;
  logic         write_is_flush;
  logic [5:0]   write_slot;
  logic         append;
  logic         open;
  logic         truncate;
  logic [23:0]  base;
  logic [39:0]  delta_bytes;
  logic [2:0]   delta_length;
  logic [39:0]  absolute_bytes;
  logic [2:0]   absolute_length;
  logic         pipe_busy;
  logic         last_done;
  logic         overflow_pulse;

  zstate u_zstate (
    .clk               (clk_tile),
    .reset             (reset),
    .pipe_allowed      (!pass_clear && !pass_vis && !pass_replay),
    .write_room        (write_room),
    .wq_count          (wq_count),
    .line_limit_mask   (line_limit_mask),
    .tile_valid        (tile_valid),
    .tile_is_tile      (tile_is_tile),
    .tile_last         (tile_last),
    .tile_index        (tile_index),
    .tile_full         (tile_full),
    .tile_prim_num     (tile_prim_num),
    .tile_qz           (tile_qz),
    .tile_zmax         (tile_zmax),
    .tile_opaque       (tile_opaque),
    .tile_depth_test   (tile_depth_test),
    .tile_pop          (tile_pop),
    .flush_valid       (flush_valid),
    .flush_slot        (flush_slot),
    .flush_take        (flush_take),
    .state_enable      (pipe_state_enable),
    .state_write       (pipe_state_write),
    .state_address     (pipe_state_address),
    .state_write_data  (pipe_state_write_data),
    .state_read_data0  (state_read_data0[57:0]),
    .state_read_data1  (state_read_data1[57:0]),
    .slot_read         (slot_read),
    .slot_read_index   (slot_read_index),
    .capture_slot      (capture_slot),
    .update_valid      (update_valid),
    .update_is_tile    (update_is_tile),
    .update_is_flush   (update_is_flush),
    .update_tile       (update_tile),
    .update_prim_num   (update_prim_num),
    .update_qz         (update_qz),
    .update_truncated  (update_truncated),
    .update_line_limit (update_line_limit),
    .update_line_index (update_line_index),
    .write_valid       (write_valid),
    .write_is_tile     (write_is_tile),
    .write_is_flush    (write_is_flush),
    .write_slot        (write_slot),
    .append            (append),
    .open              (open),
    .truncate          (truncate),
    .delta_length      (delta_length),
    .absolute_length   (absolute_length),
    .busy              (pipe_busy),
    .last_done         (last_done),
    .overflow_pulse    (overflow_pulse)
  );

  encoder u_encoder (
    .prim_num        (update_prim_num),
    .qz              (update_qz),
    .base            (base),
    .delta_bytes     (delta_bytes),
    .delta_length    (delta_length),
    .absolute_bytes  (absolute_bytes),
    .absolute_length (absolute_length)
  );

  logic         pipe_slot_enable;
  logic         pipe_slot_write;
  logic [5:0]   pipe_slot_address;
  logic [255:0] pipe_slot_write_data;
  logic [255:0] slot_read_data;
  logic         line_enable;
  logic         line_write;
  logic [5:0]   line_address;
  logic [255:0] line_write_data;
  logic [255:0] line_read_data;
  logic         pipe_push_valid;
  logic [34:0]  pipe_push_addr;
  logic [255:0] pipe_push_data;

  packer u_packer (
    .clk               (clk_tile),
    .reset             (reset),
    .clear_slots       (pass_clear),
    .slice_column      (slice_column),
    .slice_row         (slice_row),
    .three_columns     (three_columns),
    .cfg_list_base     (cfg_list_base_q),
    .line_shift        (line_shift),
    .slot_read         (slot_read),
    .slot_read_index   (slot_read_index),
    .capture_slot      (capture_slot),
    .update_valid      (update_valid),
    .update_is_tile    (update_is_tile),
    .update_is_flush   (update_is_flush),
    .update_tile       (update_tile),
    .update_prim_num   (update_prim_num),
    .update_truncated  (update_truncated),
    .update_line_limit (update_line_limit),
    .update_line_index (update_line_index),
    .write_valid       (write_valid),
    .write_is_tile     (write_is_tile),
    .write_is_flush    (write_is_flush),
    .write_slot        (write_slot),
    .base              (base),
    .delta_bytes       (delta_bytes),
    .delta_length      (delta_length),
    .absolute_bytes    (absolute_bytes),
    .absolute_length   (absolute_length),
    .append            (append),
    .open              (open),
    .truncate          (truncate),
    .slot_enable       (pipe_slot_enable),
    .slot_write        (pipe_slot_write),
    .slot_address      (pipe_slot_address),
    .slot_write_data   (pipe_slot_write_data),
    .slot_read_record  (slot_read_data[48:0]),
    .line_enable       (line_enable),
    .line_write        (line_write),
    .line_address      (line_address),
    .line_write_data   (line_write_data),
    .line_read_data    (line_read_data),
    .push_valid        (pipe_push_valid),
    .push_addr         (pipe_push_addr),
    .push_data         (pipe_push_data),
    .slot_valid        (slot_valid)
  );

  // Visibility reader
  logic         vis_state_read;
  logic [8:0]   vis_state_address;
  logic [63:0]  reader_state_data;
  logic         vis_rd_valid;
  logic         vis_rd_ready;
  logic [34:0]  vis_rd_addr;
  logic         vis_wr_valid;
  logic         vis_wr_ready;
  logic [34:0]  vis_wr_addr;
  logic [255:0] vis_wr_data;

  vis_reader u_vis_reader (
    .clk             (clk_vis),
    .reset           (reset),
    .start           (vis_start),
    .finished        (vis_finished),
    .slice_id        (slice_id_q),
    .slice_columns   (slice_columns_q),
    .cfg_list_base   (cfg_list_base_q),
    .cfg_vis_base    (cfg_vis_base_q),
    .cfg_stride_log2 (cfg_stride_log2_q),
    .state_read      (vis_state_read),
    .state_address   (vis_state_address),
    .state_read_data (reader_state_data),
    .rd_valid        (vis_rd_valid),
    .rd_ready        (vis_rd_ready),
    .rd_addr         (vis_rd_addr),
    .r_valid         (beat_valid && pass_vis),
    .r_data          (r_data_q),
    .wr_valid        (vis_wr_valid),
    .wr_ready        (vis_wr_ready),
    .wr_addr         (vis_wr_addr),
    .wr_data         (vis_wr_data)
  );

  // Replay reader
  logic         replay_state_read;
  logic [8:0]   replay_state_address;
  logic         buffer_enable;
  logic         buffer_write;
  logic [5:0]   buffer_address;
  logic [255:0] buffer_write_data;
  logic         replay_rd_valid;
  logic         replay_rd_ready;
  logic [34:0]  replay_rd_addr;

  replay_reader u_replay_reader (
    .clk               (clk_replay),
    .reset             (reset),
    .start             (replay_start),
    .finished          (replay_finished),
    .slice_id          (slice_id_q),
    .slice_columns     (slice_columns_q),
    .cfg_list_base     (cfg_list_base_q),
    .cfg_vis_base      (cfg_vis_base_q),
    .cfg_stride_log2   (cfg_stride_log2_q),
    .state_read        (replay_state_read),
    .state_address     (replay_state_address),
    .state_read_data   (reader_state_data),
    .buffer_enable     (buffer_enable),
    .buffer_write      (buffer_write),
    .buffer_address    (buffer_address),
    .buffer_write_data (buffer_write_data),
    .buffer_read_data  (slot_read_data),
    .rd_valid          (replay_rd_valid),
    .rd_ready          (replay_rd_ready),
    .rd_addr           (replay_rd_addr),
    .r_valid           (beat_valid && pass_replay),
    .r_data            (r_data_q),
    .rp_valid          (rp_valid),
    .rp_ready          (rp_ready),
    .rp_data           (rp_data)
  );

  // Share the state banks by pass
  logic         reader_state_read;
  logic [8:0]   reader_state_address;
  logic         reader_bank;
  logic [1:0]   state_enable;
  logic         state_write;
  logic [7:0]   state_address;
  logic [63:0]  state_write_data;

  always_comb begin
    reader_state_read = pass_vis ? vis_state_read : replay_state_read;
    reader_state_address = pass_vis ? vis_state_address : replay_state_address;
    state_write_data = pipe_state_write_data;
    if (pass_clear) begin
      state_enable = 2'b11;
      state_write = 1'b1;
      state_address = clear_address;
      state_write_data = {40'd0, 24'hffffff};
    end else if (pass_vis || pass_replay) begin
      state_enable = {reader_state_read && reader_state_address[0], reader_state_read && !reader_state_address[0]};
      state_write = 1'b0;
      state_address = reader_state_address[8:1];
    end else begin
      state_enable = pipe_state_enable;
      state_write = pipe_state_write;
      state_address = pipe_state_address;
    end
  end

  always_ff @(posedge clk_root) begin
    if (reader_state_read) begin
      reader_bank <= reader_state_address[0];
    end
  end

  assign reader_state_data = reader_bank ? state_read_data1 : state_read_data0;

  sram_256x64 u_state_bank0 (
    .clk        (clk_root),
    .enable     (state_enable[0]),
    .write      (state_write),
    .address    (state_address),
    .write_data (state_write_data),
    .read_data  (state_read_data0)
  );

  sram_256x64 u_state_bank1 (
    .clk        (clk_root),
    .enable     (state_enable[1]),
    .write      (state_write),
    .address    (state_address),
    .write_data (state_write_data),
    .read_data  (state_read_data1)
  );

  // Share the slot RAM with the replay buffer
  logic         slot_enable;
  logic         slot_write;
  logic [5:0]   slot_address;
  logic [255:0] slot_write_data;

  always_comb begin
    if (pass_replay) begin
      slot_enable = buffer_enable;
      slot_write = buffer_write;
      slot_address = buffer_address;
      slot_write_data = buffer_write_data;
    end else begin
      slot_enable = pipe_slot_enable;
      slot_write = pipe_slot_write;
      slot_address = pipe_slot_address;
      slot_write_data = pipe_slot_write_data;
    end
  end

  sram_64x256 u_slot_ram (
    .clk        (clk_root),
    .enable     (slot_enable),
    .write      (slot_write),
    .address    (slot_address),
    .write_data (slot_write_data),
    .read_data  (slot_read_data)
  );

  sram_64x256 u_line_ram (
    .clk        (clk_root),
    .enable     (line_enable),
    .write      (line_write),
    .address    (line_address),
    .write_data (line_write_data),
    .read_data  (line_read_data)
  );

  // Write queue onto the write port
  logic push_ready;
  logic wq_nonempty;

  assign vis_wr_ready = pass_vis && push_ready && write_room;

  wq u_wq (
    .clk        (clk_wq),
    .reset      (reset),
    .push_valid (pipe_push_valid || (vis_wr_valid && vis_wr_ready)),
    .push_ready (push_ready),
    .push_addr  (pass_vis ? vis_wr_addr : pipe_push_addr),
    .push_data  (pass_vis ? vis_wr_data : pipe_push_data),
    .wr_valid   (wr_valid),
    .wr_ready   (wr_ready),
    .wr_addr    (wr_addr),
    .wr_data    (wr_data),
    .count      (wq_count)
  );

  assign wq_nonempty = wq_count != 3'd0;

  // Read queue onto the read port
  logic        reader_rd_valid;
  logic [34:0] reader_rd_addr;
  logic        read_tail_valid;
  logic [34:0] read_tail_addr;
  logic        read_push;
  logic        read_head_free;

  always_comb begin
    reader_rd_valid = pass_vis ? vis_rd_valid : pass_replay && replay_rd_valid;
    reader_rd_addr = pass_vis ? vis_rd_addr : replay_rd_addr;
    read_push = reader_rd_valid && !read_tail_valid;
    read_head_free = !rd_valid || rd_ready;
  end

  assign vis_rd_ready = pass_vis && !read_tail_valid;
  assign replay_rd_ready = pass_replay && !read_tail_valid;

  always_ff @(posedge clk_root) begin
    if (reset) begin
      rd_valid <= 1'b0;
      read_tail_valid <= 1'b0;
    end else if (read_head_free) begin
      rd_valid <= read_tail_valid || read_push;
      read_tail_valid <= 1'b0;
    end else if (read_push) begin
      read_tail_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk_root) begin
    if (read_head_free) begin
      rd_addr <= read_tail_valid ? read_tail_addr : reader_rd_addr;
    end
    if (!read_head_free && !read_tail_valid) begin
      read_tail_addr <= reader_rd_addr;
    end
  end

  // Pass control
  slice_ctl u_slice_ctl (
    .clk                 (clk),
    .reset               (reset),
    .reset_done          (reset_done),
    .cmd_arriving        (cmd_valid),
    .cmd_valid           (cmd_valid_q),
    .cmd_code            (cmd_code_q),
    .cmd_done            (cmd_done),
    .pass_clear          (pass_clear),
    .pass_vis            (pass_vis),
    .pass_replay         (pass_replay),
    .clear_address       (clear_address),
    .flush_valid         (flush_valid),
    .flush_slot          (flush_slot),
    .flush_take          (flush_take),
    .slot_valid          (slot_valid),
    .vis_start           (vis_start),
    .vis_finished        (vis_finished),
    .replay_start        (replay_start),
    .replay_finished     (replay_finished),
    .bc_arriving         (bc_valid),
    .bc_valid            (bc_valid_q),
    .fifo_nonempty       (record_valid),
    .fifo_pop            (record_pop),
    .walker_busy         (walker_busy),
    .queue_nonempty      (queue_nonempty),
    .pipe_busy           (pipe_busy),
    .last_done           (last_done),
    .overflow_pulse      (overflow_pulse),
    .wq_nonempty         (wq_nonempty),
    .read_queue_nonempty (rd_valid),
    .wr_accept           (wr_valid && wr_ready),
    .rd_accept           (rd_valid && rd_ready),
    .b_valid             (b_valid_q),
    .b_error             (b_error_q),
    .beat_valid          (beat_valid),
    .beat_error          (r_error_q),
    .write_room          (write_room),
    .bc_credit           (bc_credit),
    .overflow_event      (overflow_event),
    .axi_error_event     (axi_error_event),
    .root_enable         (root_enable),
    .fifo_enable         (fifo_enable),
    .walker_enable       (walker_enable),
    .tile_enable         (tile_enable),
    .wq_enable           (wq_enable),
    .vis_enable          (vis_enable),
    .replay_enable       (replay_enable)
  );

endmodule
