// Tile state pipeline
module zstate (
  input  logic        clk,
  input  logic        reset,
  input  logic        pipe_allowed,
  input  logic        write_room,
  input  logic [2:0]  wq_count,
  input  logic [11:0] line_limit_mask,
  input  logic        tile_valid,
  input  logic        tile_is_tile,
  input  logic        tile_last,
  input  logic [8:0]  tile_index,
  input  logic        tile_full,
  input  logic [23:0] tile_prim_num,
  input  logic [7:0]  tile_qz,
  input  logic [23:0] tile_zmax,
  input  logic        tile_opaque,
  input  logic        tile_depth_test,
  output logic        tile_pop,
  input  logic        flush_valid,
  input  logic [5:0]  flush_slot,
  output logic        flush_take,
  output logic [1:0]  state_enable,
  output logic        state_write,
  output logic [7:0]  state_address,
  output logic [63:0] state_write_data,
  input  logic [57:0] state_read_data0,
  input  logic [57:0] state_read_data1,
  output logic        slot_read,
  output logic [5:0]  slot_read_index,
  output logic [5:0]  capture_slot,
  output logic        update_valid,
  output logic        update_is_tile,
  output logic        update_is_flush,
  output logic [8:0]  update_tile,
  output logic [23:0] update_prim_num,
  output logic [7:0]  update_qz,
  output logic        update_truncated,
  output logic        update_line_limit,
  output logic [10:0] update_line_index,
  output logic        write_valid,
  output logic        write_is_tile,
  output logic        write_is_flush,
  output logic [5:0]  write_slot,
  input  logic        append,
  input  logic        open,
  input  logic        truncate,
  input  logic [2:0]  delta_length,
  input  logic [2:0]  absolute_length,
  output logic        busy,
  output logic        last_done,
  output logic        overflow_pulse
);

  // Pipeline stage registers
  logic        capture_valid;
  logic [8:0]  capture_tile;
  logic        capture_is_tile;
  logic        capture_is_flush;
  logic        capture_last;
  logic        capture_full;
  logic [23:0] capture_prim_num;
  logic [7:0]  capture_qz;
  logic [23:0] capture_zmax;
  logic        capture_opaque;
  logic        capture_depth_test;
  logic        update_last;
  logic        update_full;
  logic [23:0] update_zmax;
  logic        update_opaque;
  logic        update_depth_test;
  logic [57:0] update_state;
  logic [8:0]  write_tile;
  logic        write_last;
  logic        write_truncate;
  logic [57:0] write_state;

  // Issue one operation every two cycles at most, never in a write cycle of the
  // single-port SRAMs. An evicted line enters wq at the end of update, so wq must hold
  // room for this operation and for the one in update; four entries ride out the merge's
  // handshake latency without a stall
  logic can_issue;
  logic issue;

  always_comb begin
    can_issue = pipe_allowed
                && write_room
                && !capture_valid
                && !write_valid
                && (wq_count + {2'b00, update_valid} <= 3'd3);
    tile_pop = can_issue && tile_valid;
    flush_take = can_issue && !tile_valid && flush_valid;
    issue = tile_pop || flush_take;
  end

  // Read all three in the issue cycle, write them back three cycles later
  always_comb begin
    slot_read = (tile_pop && tile_is_tile) || flush_take;
    slot_read_index = tile_pop ? tile_index[5:0] : flush_slot;
    if (write_valid && write_is_tile) begin
      state_enable = {write_tile[0], !write_tile[0]};
      state_write = 1'b1;
      state_address = write_tile[8:1];
    end else begin
      state_enable = {tile_pop && tile_is_tile && tile_index[0], tile_pop && tile_is_tile && !tile_index[0]};
      state_write = 1'b0;
      state_address = tile_index[8:1];
    end
  end

  // Capture stage: operation issued last cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    capture_is_tile <= tile_pop && tile_is_tile;
    capture_is_flush <= !tile_pop;
    capture_last <= tile_pop && tile_last;
    capture_tile <= tile_pop ? tile_index : {3'b000, flush_slot};
    capture_full <= tile_full;
    capture_prim_num <= tile_prim_num;
    capture_qz <= tile_qz;
    capture_zmax <= tile_zmax;
    capture_opaque <= tile_opaque;
    capture_depth_test <= tile_depth_test;
  end

  // Forward the state word of the same tile
  logic        state_match;
  logic [57:0] bank_data;

  always_comb begin
    state_match = write_valid && write_is_tile && write_tile == capture_tile;
    bank_data = capture_tile[0] ? state_read_data1[57:0] : state_read_data0[57:0];
  end

  // Update stage registers
  always_ff @(posedge clk) begin
    if (reset) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= capture_valid;
    end
  end

  always_ff @(posedge clk) begin
    update_is_tile <= capture_is_tile;
    update_is_flush <= capture_is_flush;
    update_last <= capture_last;
    update_tile <= capture_tile;
    update_full <= capture_full;
    update_prim_num <= capture_prim_num;
    update_qz <= capture_qz;
    update_zmax <= capture_zmax;
    update_opaque <= capture_opaque;
    update_depth_test <= capture_depth_test;
    update_state <= state_match ? write_state : bank_data;
  end

  // Split the state word
  logic [23:0] occluder;
  logic [16:0] offset;
  logic [15:0] count;

  assign occluder = update_state[23:0];
  assign offset = update_state[40:24];
  assign count = update_state[56:41];
  assign update_truncated = update_state[57];

  // Find the next line and test it against the stride; as 1 <= L <= 5, 32 k + L passes
  // 2^stride exactly when k reaches 2^(stride - 5)
  logic [11:0] update_next_line;

  always_comb begin
    update_next_line = offset[16:5] + {11'd0, offset[4:0] != 5'd0};
    update_line_limit = (update_next_line & line_limit_mask) != 12'd0;
    update_line_index = update_next_line[10:0];
  end

  // Update occluder, offset, count and overflow
  logic        occlude;
  logic [23:0] new_occluder;
  logic [16:0] new_offset;
  logic [15:0] new_count;

  always_comb begin
    occlude = update_full && update_opaque && update_depth_test && update_zmax < occluder;
    new_occluder = occlude ? update_zmax : occluder;
    if (append) begin
      new_offset = offset + {14'd0, delta_length};
    end else if (open) begin
      new_offset = {update_next_line, 2'b00, absolute_length};
    end else begin
      new_offset = offset;
    end
    new_count = count + {15'd0, append || open};
  end

  // Write stage registers
  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= update_valid;
    end
  end

  always_ff @(posedge clk) begin
    write_is_tile <= update_is_tile;
    write_is_flush <= update_is_flush;
    write_last <= update_last;
    write_tile <= update_tile;
    write_truncate <= truncate;
    write_state <= {update_truncated || truncate, new_count, new_offset, new_occluder};
  end

  assign capture_slot = capture_tile[5:0];
  assign write_slot = write_tile[5:0];
  assign state_write_data = {6'b000000, write_state};
  assign busy = capture_valid || update_valid || write_valid;
  assign last_done = write_valid && write_last;
  assign overflow_pulse = write_valid && write_truncate;

endmodule
