// Line combiner
module packer (
  input  logic         clk,
  input  logic         reset,
  input  logic         clear_slots,
  input  logic [1:0]   slice_column,
  input  logic         slice_row,
  input  logic         three_columns,
  input  logic [34:0]  cfg_list_base,
  input  logic [3:0]   line_shift,
  input  logic         slot_read,
  input  logic [5:0]   slot_read_index,
  input  logic [5:0]   capture_slot,
  input  logic         update_valid,
  input  logic         update_is_tile,
  input  logic         update_is_flush,
  input  logic [8:0]   update_tile,
  input  logic [23:0]  update_prim_num,
  input  logic         update_truncated,
  input  logic         update_line_limit,
  input  logic [10:0]  update_line_index,
  input  logic         write_valid,
  input  logic         write_is_tile,
  input  logic         write_is_flush,
  input  logic [5:0]   write_slot,
  output logic [23:0]  base,
  input  logic [39:0]  delta_bytes,
  input  logic [2:0]   delta_length,
  input  logic [39:0]  absolute_bytes,
  input  logic [2:0]   absolute_length,
  output logic         append,
  output logic         open,
  output logic         truncate,
  output logic         slot_enable,
  output logic         slot_write,
  output logic [5:0]   slot_address,
  output logic [255:0] slot_write_data,
  input  logic [48:0]  slot_read_record,
  output logic         line_enable,
  output logic         line_write,
  output logic [5:0]   line_address,
  output logic [255:0] line_write_data,
  input  logic [255:0] line_read_data,
  output logic         push_valid,
  output logic [34:0]  push_addr,
  output logic [255:0] push_data,
  output logic [63:0]  slot_valid
);

  // Slot record, bits 48:0 of the slot RAM word; entries keeps a line to 16 entries
  typedef struct packed {
    logic [4:0]  entries;
    logic [5:0]  used;
    logic [23:0] base;
    logic [10:0] line;
    logic [2:0]  tile_high;
  } slot_record_t;

  // Forward the slot record and line of the same slot
  slot_record_t write_record;
  logic         write_record_valid;
  logic [255:0] write_line;
  logic         write_slot_op;
  logic         slot_match;

  always_comb begin
    write_slot_op = write_is_tile || write_is_flush;
    slot_match = write_valid && write_slot_op && write_slot == capture_slot;
  end

  // Update stage registers
  slot_record_t update_record;
  logic         update_record_valid;
  logic [255:0] update_line;

  always_ff @(posedge clk) begin
    update_record <= slot_match ? write_record : slot_read_record;
    update_record_valid <= slot_match ? write_record_valid : slot_valid[capture_slot];
    update_line <= slot_match ? write_line : line_read_data;
  end

  // Decide append, new line or truncation
  logic         hit;
  logic [6:0]   used_after;
  logic         fit;
  logic         line_start;
  logic         evict;

  always_comb begin
    base = update_record.base;
    hit = update_record_valid && update_record.tile_high == update_tile[8:6];
    used_after = {1'b0, update_record.used} + {4'd0, delta_length};
    fit = hit && used_after <= 7'd32 && update_record.entries != 5'd16;
    append = update_is_tile && !update_truncated && fit;
    line_start = update_is_tile && !update_truncated && !fit;
    open = line_start && !update_line_limit;
    truncate = line_start && update_line_limit;
    evict = update_record_valid && (open || update_is_flush);
  end

  // Insert the entry at byte used, or start a line with it; bytes from used on are 0 in
  // an open line, so an OR inserts
  slot_record_t new_record;
  logic         new_record_valid;
  logic [255:0] inserted;
  logic [255:0] new_line;

  always_comb begin
    inserted = update_line | ({216'd0, delta_bytes} << {update_record.used[4:0], 3'b000});
    new_record = update_record;
    new_line = update_line;
    if (append) begin
      new_record.used = used_after[5:0];
      new_record.entries = update_record.entries + 5'd1;
      new_line = inserted;
    end else if (open) begin
      new_record.entries = 5'd1;
      new_record.used = {3'b000, absolute_length};
      new_record.base = update_prim_num;
      new_record.line = update_line_index;
      new_record.tile_high = update_tile[8:6];
      new_line = {216'd0, absolute_bytes};
    end
    new_record_valid = !update_is_flush && (update_record_valid || open);
  end

  // Address the slot's current line
  logic [8:0]  line_tile;
  logic [5:0]  tile_x;
  logic [5:0]  tile_y;
  logic [22:0] line_number;

  always_comb begin
    line_tile = {update_record.tile_high, update_tile[5:0]};
    if (three_columns) begin
      tile_x = {1'b0, line_tile[3:0], 1'b0} + {2'b00, line_tile[3:0]} + {4'd0, slice_column};
    end else begin
      tile_x = {line_tile[3:0], slice_column};
    end
    tile_y = {line_tile[8:4], slice_row};
    line_number = ({11'd0, tile_y, tile_x} << line_shift) | {12'd0, update_record.line};
  end

  // Hand the evicted or flushed line to the write queue
  assign push_valid = update_valid && evict;
  assign push_addr = cfg_list_base + {12'd0, line_number};
  assign push_data = update_line;

  // Write stage registers
  always_ff @(posedge clk) begin
    write_record <= new_record;
    write_record_valid <= new_record_valid;
    write_line <= new_line;
  end

  // Write the slot record and line back
  logic write_back;

  always_comb begin
    write_back = write_valid && write_is_tile;
    slot_enable = slot_read || write_back;
    slot_write = write_back;
    slot_address = write_back ? write_slot : slot_read_index;
    slot_write_data = {207'd0, write_record};
    line_enable = slot_read || write_back;
    line_write = write_back;
    line_address = write_back ? write_slot : slot_read_index;
    line_write_data = write_line;
  end

  // Keep the slot valid bits
  always_ff @(posedge clk) begin
    if (reset || clear_slots) begin
      slot_valid <= 64'd0;
    end else if (write_valid && write_slot_op) begin
      slot_valid[write_slot] <= write_record_valid;
    end
  end

endmodule
