// Visibility pass reader
module vis_reader (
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
  output logic         rd_valid,
  input  logic         rd_ready,
  output logic [34:0]  rd_addr,
  input  logic         r_valid,
  input  logic [255:0] r_data,
  output logic         wr_valid,
  input  logic         wr_ready,
  output logic [34:0]  wr_addr,
  output logic [255:0] wr_data
);

  // Tiles waiting for their reads; lines read or in flight
  localparam int TILE_SLOTS = 4;
  localparam int LINE_SLOTS = 8;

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

  // Pass state; bit 9 of scan_next ends the scan
  logic running;
  logic [9:0] scan_next;
  logic       lookup_valid;
  logic [8:0] lookup_tile;

  // Tile queue
  logic [11:0] queue_tile_id   [TILE_SLOTS];
  logic [7:0]  queue_occluder  [TILE_SLOTS];
  logic        queue_overflow  [TILE_SLOTS];
  logic [10:0] queue_last_line [TILE_SLOTS];
  logic [2:0]  queue_write;
  logic [2:0]  queue_read;

  // Read issue
  logic [10:0] issue_line;

  // Line slots
  logic [7:0]  line_occluder    [LINE_SLOTS];
  logic        line_overflow    [LINE_SLOTS];
  logic [3:0]  line_row         [LINE_SLOTS];
  logic        line_word_end    [LINE_SLOTS];
  logic [18:0] line_word_offset [LINE_SLOTS];
  logic [15:0] line_visible     [LINE_SLOTS];
  logic [3:0]  line_allocate;
  logic [3:0]  line_return;
  logic [3:0]  line_decoded;
  logic [3:0]  line_retire;

  // Beat decode stage
  logic        decode_valid;
  logic [7:0]  decode_group_visible [4];
  logic [4:0]  decode_group_offset  [4];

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
  logic [2:0] queue_used;
  logic       queue_space;

  assign queue_used = queue_write - queue_read;
  assign queue_space = ({1'b0, queue_used} + {3'b000, state_read} + {3'b000, lookup_valid}) < 4'(TILE_SLOTS);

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
      queue_tile_id[queue_write[1:0]] <= {lookup_ty, lookup_tx};
      queue_occluder[queue_write[1:0]] <= state_read_data[23:16];
      queue_overflow[queue_write[1:0]] <= state_read_data[57];
      queue_last_line[queue_write[1:0]] <= state_last_line;
    end
  end

  // Issue one read a line; a read takes its line slot at issue, so every beat has room
  logic [1:0]  head;
  logic        tile_ready;
  logic [3:0]  line_used;
  logic        line_space;
  logic        issue;
  logic        issue_last;
  logic [18:0] word_base;
  logic [22:0] line_offset;

  assign head = queue_read[1:0];
  assign tile_ready = queue_write != queue_read;
  assign line_used = line_allocate - line_retire;
  assign line_space = line_used < 4'(LINE_SLOTS);
  assign issue = tile_ready && line_space && (!rd_valid || rd_ready);
  assign issue_last = issue_line == queue_last_line[head];
  assign word_base = {7'd0, queue_tile_id[head]} << shift;
  assign line_offset = {word_base, 4'd0} | {12'd0, issue_line};

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_write <= 3'd0;
      queue_read <= 3'd0;
      issue_line <= 11'd0;
      line_allocate <= 4'd0;
      rd_valid <= 1'b0;
    end else begin
      queue_write <= queue_write + {2'b00, queue_push};
      if (issue) begin
        line_allocate <= line_allocate + 4'd1;
        if (issue_last) begin
          issue_line <= 11'd0;
          queue_read <= queue_read + 3'd1;
        end else begin
          issue_line <= issue_line + 11'd1;
        end
      end
      rd_valid <= issue || (rd_valid && !rd_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      rd_addr <= cfg_list_base + {12'd0, line_offset};
      line_occluder[line_allocate[2:0]] <= queue_occluder[head];
      line_overflow[line_allocate[2:0]] <= queue_overflow[head];
      line_row[line_allocate[2:0]] <= issue_line[3:0];
      line_word_end[line_allocate[2:0]] <= issue_last || (issue_line[3:0] == 4'd15);
      line_word_offset[line_allocate[2:0]] <= word_base | {12'd0, issue_line[10:4]};
    end
  end

  // Find entry starts and test depths
  logic [7:0]  beat_occluder;
  logic        beat_overflow;
  logic [31:0] stop;
  logic [31:0] entry_start;
  logic [31:0] entry_exists;
  logic [31:0] keep;

  assign beat_occluder = line_occluder[line_return[2:0]];
  assign beat_overflow = line_overflow[line_return[2:0]];

  always_comb begin
    logic [8:0] depth;
    for (int b = 0; b < 32; b++) begin
      stop[b] = r_data[8*b+7];
    end
    entry_start = {stop[30:0], 1'b1};
    for (int b = 0; b < 32; b++) begin
      entry_exists[b] = (stop >> b) != 32'd0;
    end
    for (int b = 0; b < 32; b++) begin
      if (b < 31) begin
        depth = {1'b0, !stop[b] && r_data[8*b+8], r_data[8*b +: 7]};
      end else begin
        depth = {2'b00, r_data[8*b +: 7]};
      end
      keep[b] = entry_start[b] && entry_exists[b] && (beat_overflow || depth <= {1'b0, beat_occluder});
    end
  end

  // Compact kept starts by entry number
  logic [23:0] local_rank [4];
  logic [3:0]  group_count [4];
  logic [7:0]  group_visible [4];
  logic [4:0]  group_offset [4];

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      local_rank[g] = prefix_counts(stop[8*g +: 7]);
      group_count[g] = count_ones(stop[8*g +: 8]);
      group_visible[g] = 8'd0;
      for (int j = 0; j < 8; j++) begin
        for (int i = 0; i < 8; i++) begin
          if (local_rank[g][3*j +: 3] == 3'(i)) begin
            group_visible[g][i] = group_visible[g][i] || keep[8*g+j];
          end
        end
      end
    end
    group_offset[0] = 5'd0;
    group_offset[1] = {1'b0, group_count[0]};
    group_offset[2] = {1'b0, group_count[0]} + {1'b0, group_count[1]};
    group_offset[3] = {1'b0, group_count[0]} + {1'b0, group_count[1]} + {1'b0, group_count[2]};
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      line_return <= 4'd0;
      decode_valid <= 1'b0;
    end else begin
      line_return <= line_return + {3'd0, r_valid};
      decode_valid <= r_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (r_valid) begin
      decode_group_visible <= group_visible;
      decode_group_offset <= group_offset;
    end
  end

  // Place the groups at their offsets
  logic [15:0] beat_visible;

  always_comb begin
    beat_visible = 16'd0;
    for (int g = 0; g < 4; g++) begin
      beat_visible = beat_visible | 16'({24'd0, decode_group_visible[g]} << decode_group_offset[g]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      line_decoded <= 4'd0;
    end else begin
      line_decoded <= line_decoded + {3'd0, decode_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (decode_valid) begin
      line_visible[line_decoded[2:0]] <= beat_visible;
    end
  end

  // Assemble and write bitmap words
  logic [2:0] tail;
  logic       assemble;

  assign tail = line_retire[2:0];
  assign assemble = (line_decoded != line_retire) && !wr_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      line_retire <= 4'd0;
      wr_valid <= 1'b0;
    end else begin
      line_retire <= line_retire + {3'd0, assemble};
      wr_valid <= (assemble && line_word_end[tail]) || (wr_valid && !wr_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (assemble) begin
      for (int i = 0; i < 16; i++) begin
        if (line_row[tail] == 4'(i)) begin
          wr_data[16*i +: 16] <= line_visible[tail];
        end else if (line_row[tail] == 4'd0) begin
          wr_data[16*i +: 16] <= 16'd0;
        end
      end
      if (line_word_end[tail]) begin
        wr_addr <= cfg_vis_base + {16'd0, line_word_offset[tail]};
      end
    end
  end

  // Report the end of the pass
  logic idle;

  assign idle = scan_next[9] && !state_read && !lookup_valid && !tile_ready && (line_allocate == line_retire) && !wr_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      finished <= 1'b0;
    end else begin
      finished <= running && !start && !finished && idle;
    end
  end

endmodule
