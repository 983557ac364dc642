// Replay pass reader
module replay_reader (
  input  logic         clk,
  input  logic         reset,
  input  logic         start,
  output logic         finished,
  input  logic [2:0]   slice_id,
  input  logic [2:0]   slice_columns,
  input  logic [34:0]  cfg_list_base,
  input  logic [34:0]  cfg_vis_base,
  input  logic [4:0]   cfg_stride_log2,
  output logic         state_read,
  output logic [8:0]   state_address,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]  state_read_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         buffer_enable,
  output logic         buffer_write,
  output logic [5:0]   buffer_address,
  output logic [255:0] buffer_write_data,
  input  logic [255:0] buffer_read_data,
  output logic         rd_valid,
  input  logic         rd_ready,
  output logic [34:0]  rd_addr,
  input  logic         r_valid,
  input  logic [255:0] r_data,
  output logic         rp_valid,
  input  logic         rp_ready,
  output logic [63:0]  rp_data
);

  // Tiles between scan and decode
  localparam int TILE_SLOTS = 8;

  // Exclusive prefix counts of eight bits, 3 bits each
  function automatic logic [23:0] prefix_counts(input logic [6:0] bits);
    logic [1:0] pair01;
    logic [1:0] pair45;
    logic [2:0] quad;
    logic [2:0] count [8];
    logic [23:0] result;
    pair01 = {1'b0, bits[0]} + {1'b0, bits[1]};
    pair45 = {1'b0, bits[4]} + {1'b0, bits[5]};
    quad = {1'b0, pair01} + {2'b00, bits[2]} + {2'b00, bits[3]};
    count[0] = 3'd0;
    count[1] = {2'b00, bits[0]};
    count[2] = {1'b0, pair01};
    count[3] = {1'b0, pair01} + {2'b00, bits[2]};
    count[4] = quad;
    count[5] = quad + {2'b00, bits[4]};
    count[6] = quad + {1'b0, pair45};
    count[7] = quad + {1'b0, pair45} + {2'b00, bits[6]};
    for (int i = 0; i < 8; i++) begin
      result[3*i +: 3] = count[i];
    end
    return result;
  endfunction

  // Count the ones of eight bits
  function automatic logic [3:0] count_ones(input logic [7:0] bits);
    logic [2:0] low;
    logic [2:0] high;
    low = {2'b00, bits[0]} + {2'b00, bits[1]} + {2'b00, bits[2]} + {2'b00, bits[3]};
    high = {2'b00, bits[4]} + {2'b00, bits[5]} + {2'b00, bits[6]} + {2'b00, bits[7]};
    return {1'b0, low} + {1'b0, high};
  endfunction

  // Decode the entry whose first byte is byte 0: {delta, qz}
  function automatic logic [31:0] entry_value(input logic [39:0] bytes);
    logic [4:0]  live;
    logic [31:0] value;
    live[0] = 1'b1;
    for (int j = 1; j < 5; j++) begin
      live[j] = live[j-1] && !bytes[8*j-1];
    end
    for (int j = 0; j < 4; j++) begin
      value[7*j +: 7] = bytes[8*j +: 7] & {7{live[j]}};
    end
    value[31:28] = bytes[35:32] & {4{live[4]}};
    return value;
  endfunction

  // Pass state; bit 9 of scan_next ends the scan
  logic running;
  logic [9:0] scan_next;
  logic       lookup_valid;
  logic [8:0] lookup_tile;

  // Tile queue
  logic [11:0] queue_tile_id   [TILE_SLOTS];
  logic        queue_overflow  [TILE_SLOTS];
  logic [10:0] queue_last_line [TILE_SLOTS];
  logic [3:0]  queue_write;
  logic [3:0]  queue_issue;
  logic [3:0]  queue_decode;

  // Read issue
  logic [10:0] issue_line;
  logic        issue_word;
  logic [6:0]  issue_slot;

  // Buffer slots and decode order
  logic [6:0]  write_slot;
  logic [6:0]  decode_slot;
  logic [10:0] decode_line;
  logic        decode_word;
  logic        read_pending;
  logic        read_word;

  // Bitmap word, shifted so that bits 15:0 belong to the next line
  logic [255:0] bitmap;

  // Line register
  logic [255:0] line;
  logic         line_fresh;
  logic [15:0]  line_visible;
  logic [11:0]  line_tile_id;
  logic         line_overflow;

  // Visible entry starts not yet sent
  logic [31:0]  pending;

  // Output stage
  logic         skid_valid;
  logic [44:0]  skid_record;
  logic [44:0]  rp_record;

  // Tile coordinates of this slice
  logic       slice_row;
  logic [2:0] slice_column;

  assign slice_row = slice_id >= slice_columns;
  assign slice_column = slice_row ? slice_id - slice_columns : slice_id;

  // Register the list shift; the configuration is stable through a pass
  logic [2:0] shift;

  always_ff @(posedge clk) begin
    shift <= 3'(cfg_stride_log2 - 5'd9);
  end

  // Scan the state words
  logic [3:0] queue_used;
  logic       queue_space;

  assign queue_used = queue_write - queue_decode;
  assign queue_space = (queue_used + {3'b000, state_read} + {3'b000, lookup_valid}) < 4'(TILE_SLOTS);

  always_ff @(posedge clk) begin
    if (reset) begin
      running <= 1'b0;
      scan_next <= 10'h200;
      state_read <= 1'b0;
      lookup_valid <= 1'b0;
    end else begin
      if (start) begin
        running <= 1'b1;
        scan_next <= 10'h000;
      end else if (finished) begin
        running <= 1'b0;
      end else if (!scan_next[9] && queue_space) begin
        scan_next <= scan_next + 10'd1;
      end
      state_read <= !start && !scan_next[9] && queue_space;
      lookup_valid <= state_read;
    end
  end

  always_ff @(posedge clk) begin
    state_address <= scan_next[8:0];
    lookup_tile <= state_address;
  end

  // Queue tiles that hold entries
  logic [16:0] state_offset;
  logic [15:0] state_count;
  logic [10:0] state_last_line;
  logic [5:0]  lookup_tx;
  logic [5:0]  lookup_ty;
  logic        queue_push;

  assign state_offset = state_read_data[40:24];
  assign state_count = state_read_data[56:41];
  assign state_last_line = 11'((state_offset - 17'd1) >> 5);
  assign lookup_tx = (slice_columns[2] ? {lookup_tile[3:0], 2'b00} : {1'b0, lookup_tile[3:0], 1'b0} + {2'b00, lookup_tile[3:0]}) + {3'b000, slice_column};
  assign lookup_ty = {lookup_tile[8:4], slice_row};
  assign queue_push = lookup_valid && (state_count != 16'd0);

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_tile_id[queue_write[2:0]] <= {lookup_ty, lookup_tx};
      queue_overflow[queue_write[2:0]] <= state_read_data[57];
      queue_last_line[queue_write[2:0]] <= state_last_line;
    end
  end

  // Issue reads: each bitmap word, then its lines
  logic [2:0]  issue_head;
  logic        issue_tile_ready;
  logic        slot_free;
  logic        issue;
  logic        issue_last;
  logic [18:0] word_base;
  logic [22:0] issue_offset;
  logic [34:0] issue_base;

  assign issue_head = queue_issue[2:0];
  assign issue_tile_ready = queue_write != queue_issue;
  assign slot_free = (issue_slot - decode_slot) < 7'd64;
  assign issue = issue_tile_ready && slot_free && (!rd_valid || rd_ready);
  assign issue_last = issue_line == queue_last_line[issue_head];
  assign word_base = {7'd0, queue_tile_id[issue_head]} << shift;
  assign issue_offset = issue_word ? {4'd0, word_base | {12'd0, issue_line[10:4]}} : {word_base, 4'd0} | {12'd0, issue_line};
  assign issue_base = issue_word ? cfg_vis_base : cfg_list_base;

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_write <= 4'd0;
      queue_issue <= 4'd0;
      issue_line <= 11'd0;
      issue_word <= 1'b1;
      issue_slot <= 7'd0;
      rd_valid <= 1'b0;
    end else begin
      queue_write <= queue_write + {3'd0, queue_push};
      if (issue) begin
        issue_slot <= issue_slot + 7'd1;
        if (issue_word) begin
          issue_word <= 1'b0;
        end else if (issue_last) begin
          issue_line <= 11'd0;
          issue_word <= 1'b1;
          queue_issue <= queue_issue + 4'd1;
        end else begin
          issue_line <= issue_line + 11'd1;
          issue_word <= issue_line[3:0] == 4'd15;
        end
      end
      rd_valid <= issue || (rd_valid && !rd_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      rd_addr <= issue_base + {12'd0, issue_offset};
    end
  end

  // Pick the next visible entry
  logic        pending_empty;
  logic [31:0] pending_lower;
  logic [31:0] select;
  logic        rest_empty;
  logic        extract;

  always_comb begin
    pending_lower[0] = 1'b0;
    for (int b = 1; b < 32; b++) begin
      pending_lower[b] = (pending << (32 - b)) != 32'd0;
    end
  end

  assign pending_empty = pending == 32'd0;
  assign select = pending & ~pending_lower;
  assign rest_empty = (pending & pending_lower) == 32'd0;
  assign extract = !pending_empty && !skid_valid;

  // Take the next slot: bitmap word, skipped line or line
  // A slot that arrives now loads from r_data; the buffer is read only in cycles without a write
  logic [2:0]  decode_head;
  logic        decode_tile_ready;
  logic        slot_written;
  logic        slot_arriving;
  logic [15:0] next_visible;
  logic        line_wanted;
  logic        line_free;
  logic        decode_last;
  logic        take;
  logic        buffer_read;
  logic        through;

  assign decode_head = queue_decode[2:0];
  assign decode_tile_ready = queue_write != queue_decode;
  assign slot_written = decode_slot != write_slot;
  assign slot_arriving = !slot_written && r_valid;
  assign next_visible = bitmap[15:0];
  assign line_wanted = !decode_word && (next_visible != 16'd0);
  assign line_free = !line_fresh && rest_empty && (pending_empty || !skid_valid);
  assign decode_last = decode_line == queue_last_line[decode_head];

  always_comb begin
    take = 1'b0;
    if (decode_tile_ready && !read_pending && (slot_written || slot_arriving)) begin
      if (decode_word) begin
        take = slot_arriving || !r_valid;
      end else if (!line_wanted) begin
        take = 1'b1;
      end else begin
        take = line_free && (slot_arriving || !r_valid);
      end
    end
  end

  assign buffer_read = take && slot_written && (decode_word || line_wanted);
  assign through = take && slot_arriving && (decode_word || line_wanted);

  always_ff @(posedge clk) begin
    if (reset) begin
      write_slot <= 7'd0;
      decode_slot <= 7'd0;
      queue_decode <= 4'd0;
      decode_line <= 11'd0;
      decode_word <= 1'b1;
      read_pending <= 1'b0;
    end else begin
      write_slot <= write_slot + {6'd0, r_valid};
      if (take) begin
        decode_slot <= decode_slot + 7'd1;
        if (decode_word) begin
          decode_word <= 1'b0;
        end else if (decode_last) begin
          decode_line <= 11'd0;
          decode_word <= 1'b1;
          queue_decode <= queue_decode + 4'd1;
        end else begin
          decode_line <= decode_line + 11'd1;
          decode_word <= decode_line[3:0] == 4'd15;
        end
      end
      read_pending <= buffer_read;
    end
  end

  always_ff @(posedge clk) begin
    if (buffer_read) begin
      read_word <= decode_word;
    end
  end

  // Drive the buffer port; writes take priority
  assign buffer_enable = r_valid || buffer_read;
  assign buffer_write = r_valid;
  assign buffer_address = r_valid ? write_slot[5:0] : decode_slot[5:0];
  assign buffer_write_data = r_data;

  // Load bitmap and line, from the beat or the buffer
  always_ff @(posedge clk) begin
    if (through && decode_word) begin
      bitmap <= r_data;
    end else if (read_pending && read_word) begin
      bitmap <= buffer_read_data;
    end else if (take && !decode_word) begin
      bitmap <= bitmap >> 16;
    end
    if (through && !decode_word) begin
      line <= r_data;
    end else if (read_pending && !read_word) begin
      line <= buffer_read_data;
    end
    if (take && line_wanted) begin
      line_visible <= next_visible;
      line_tile_id <= queue_tile_id[decode_head];
      line_overflow <= queue_overflow[decode_head];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      line_fresh <= 1'b0;
    end else begin
      line_fresh <= (through && !decode_word) || (read_pending && !read_word);
    end
  end

  // Mark the first byte of each visible entry
  logic [31:0] stop;
  logic [31:0] entry_start;
  logic [23:0] local_rank [4];
  logic [3:0]  group_count [4];
  logic [4:0]  group_offset [4];
  logic [31:0] visible_start;

  always_comb begin
    logic [7:0] group_view;
    for (int b = 0; b < 32; b++) begin
      stop[b] = line[8*b+7];
    end
    entry_start = {stop[30:0], 1'b1};
    for (int g = 0; g < 4; g++) begin
      local_rank[g] = prefix_counts(stop[8*g +: 7]);
      group_count[g] = count_ones(stop[8*g +: 8]);
    end
    group_offset[0] = 5'd0;
    group_offset[1] = {1'b0, group_count[0]};
    group_offset[2] = {1'b0, group_count[0]} + {1'b0, group_count[1]};
    group_offset[3] = {1'b0, group_count[0]} + {1'b0, group_count[1]} + {1'b0, group_count[2]};
    for (int g = 0; g < 4; g++) begin
      group_view = 8'(line_visible >> group_offset[g]);
      for (int j = 0; j < 8; j++) begin
        visible_start[8*g+j] = entry_start[8*g+j] && group_view[local_rank[g][3*j +: 3]];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pending <= 32'd0;
    end else if (line_fresh) begin
      pending <= visible_start;
    end else if (extract) begin
      pending <= pending & pending_lower;
    end
  end

  // Decode the selected entry
  logic [39:0] entry_bytes;
  logic [31:0] value;
  logic [23:0] base;
  logic [23:0] prim_num;
  logic [44:0] record;

  always_comb begin
    entry_bytes = 40'd0;
    for (int b = 0; b < 32; b++) begin
      entry_bytes = entry_bytes | (40'({32'd0, line} >> (8*b)) & {40{select[b]}});
    end
  end

  assign value = entry_value(entry_bytes);
  assign base = pending[0] ? 24'd0 : 24'(entry_value(line[39:0]) >> 8);
  assign prim_num = base + value[31:8];
  assign record = {line_overflow, value[7:0], line_tile_id, prim_num};

  // Send records through the output register
  // rp_ready only enables the output and skid registers; the decoder stalls on skid_valid
  logic out_free;

  assign out_free = !rp_valid || rp_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      rp_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      rp_valid <= !out_free || extract || skid_valid;
      skid_valid <= (skid_valid || extract) && !out_free;
    end
  end

  always_ff @(posedge clk) begin
    if (out_free) begin
      rp_record <= skid_valid ? skid_record : record;
    end
    if (extract && !out_free) begin
      skid_record <= record;
    end
  end

  assign rp_data = {19'd0, rp_record};

  // Report the end of the pass
  logic idle;

  assign idle = scan_next[9] && !state_read && !lookup_valid && !decode_tile_ready && !read_pending && !line_fresh && pending_empty && !skid_valid && !rp_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      finished <= 1'b0;
    end else begin
      finished <= running && !start && !finished && idle;
    end
  end

endmodule
