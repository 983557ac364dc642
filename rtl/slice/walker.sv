// Tile walker and edge test
module walker (
  input  logic         clk,
  input  logic         reset,
  input  logic [1:0]   slice_column,
  input  logic         slice_row,
  input  logic         three_columns,
  input  logic [291:0] arriving_record,
  output logic [302:0] arriving_entry,
  input  logic         record_valid,
  input  logic [302:0] record,
  output logic         record_pop,
  output logic         tile_valid,
  output logic         tile_is_tile,
  output logic         tile_last,
  output logic [8:0]   tile_index,
  output logic         tile_full,
  output logic [23:0]  tile_prim_num,
  output logic [7:0]   tile_qz,
  output logic [23:0]  tile_zmax,
  output logic         tile_opaque,
  output logic         tile_depth_test,
  input  logic         tile_pop,
  output logic         busy,
  output logic         queue_nonempty
);

  typedef struct packed {
    logic        is_tile;
    logic        last;
    logic [8:0]  index;
    logic        full;
    logic [23:0] prim_num;
    logic [7:0]  qz;
    logic [23:0] zmax;
    logic        opaque;
    logic        depth_test;
  } tile_entry_t;

  // A record as kept in the FIFO, planned on its way in
  typedef struct packed {
    logic            none;
    logic [5:0]      rows;
    logic [4:0]      columns;
    logic [4:0]      first_row;
    logic [3:0]      first_column;
    logic [2:0][2:0] times_a;
    logic [2:0][1:0] times_b;
    logic            last;
    logic            discard;
    logic            depth_test;
    logic            opaque;
    logic [23:0]     prim_num;
    logic [7:0]      qz;
    logic [23:0]     zmax;
    logic [206:0]    edges;
  } planned_record_t;

  // Divide by the slice column count
  function automatic logic [4:0] divide_columns(input logic [6:0] value, input logic three);
    if (three) begin
      return 5'(value / 7'd3);
    end
    return value[6:2];
  endfunction

  // Find the slice's columns and rows of the arriving box
  logic [5:0]      box_tx_min;
  logic [5:0]      box_tx_max;
  logic [5:0]      box_ty_min;
  logic [5:0]      box_ty_max;
  logic [6:0]      first_numerator;
  logic [4:0]      plan_first_column;
  logic [4:0]      plan_last_column;
  logic [4:0]      plan_columns;
  logic            plan_has_columns;
  logic            row_shift;
  logic [5:0]      plan_first_row;
  logic [4:0]      plan_last_row;
  logic [5:0]      plan_rows;
  logic            plan_has_rows;
  logic [1:0]      column_remainder;
  logic [1:0]      column_shift;
  planned_record_t plan;

  always_comb begin
    box_tx_min = arriving_record[5:0];
    box_tx_max = arriving_record[11:6];
    box_ty_min = arriving_record[17:12];
    box_ty_max = arriving_record[23:18];
    first_numerator = {1'b0, box_tx_min} - {5'b00000, slice_column} + (three_columns ? 7'd2 : 7'd3);
    plan_first_column = divide_columns(first_numerator, three_columns);
    plan_last_column = divide_columns({1'b0, box_tx_max} - {5'b00000, slice_column}, three_columns);
    plan_has_columns = box_tx_max >= {4'b0000, slice_column} && plan_last_column >= plan_first_column;
    plan_columns = plan_last_column - plan_first_column + 5'd1;
    row_shift = box_ty_min[0] != slice_row;
    plan_first_row = {1'b0, box_ty_min[5:1]} + {5'b00000, box_ty_min[0] && !slice_row};
    plan_last_row = box_ty_max[5:1] - {4'b0000, slice_row && !box_ty_max[0]};
    plan_has_rows = box_ty_max >= {5'b00000, slice_row} && {1'b0, plan_last_row} >= plan_first_row;
    plan_rows = {1'b0, plan_last_row} - plan_first_row + 6'd1;
    column_remainder = 2'(box_tx_min % 6'd3);
    if (three_columns) begin
      column_shift = slice_column >= column_remainder ? slice_column - column_remainder : slice_column + 2'd3 - column_remainder;
    end else begin
      column_shift = slice_column - box_tx_min[1:0];
    end
    plan.none = arriving_record[291] || !plan_has_columns || !plan_has_rows;
    plan.rows = plan_rows;
    plan.columns = plan_columns;
    plan.first_row = plan_first_row[4:0];
    plan.first_column = plan_first_column[3:0];
    for (int e = 0; e < 3; e++) begin
      plan.times_a[e] = {1'b0, column_shift} + {2'b00, !arriving_record[40 + 69 * e] && arriving_record[24 + 69 * e +: 16] != 16'd0};
      plan.times_b[e] = {1'b0, row_shift} + {1'b0, !arriving_record[57 + 69 * e] && arriving_record[41 + 69 * e +: 16] != 16'd0};
    end
    plan.last = arriving_record[290];
    plan.discard = arriving_record[289];
    plan.depth_test = arriving_record[288];
    plan.opaque = arriving_record[287];
    plan.prim_num = arriving_record[286:263];
    plan.qz = arriving_record[262:255];
    plan.zmax = arriving_record[254:231];
    plan.edges = arriving_record[230:24];
  end

  assign arriving_entry = plan;

  // Head record fields
  planned_record_t    head_record;
  logic signed [16:0] edge_a [3];
  logic signed [16:0] edge_b [3];
  logic signed [34:0] edge_c [3];

  always_comb begin
    head_record = record;
    for (int e = 0; e < 3; e++) begin
      edge_a[e] = head_record.edges[69 * e +: 17];
      edge_b[e] = head_record.edges[17 + 69 * e +: 17];
      edge_c[e] = head_record.edges[34 + 69 * e +: 35];
    end
  end

  // Walk state
  logic               none;
  logic               column_mode;
  logic [4:0]         row;
  logic [3:0]         column;
  logic [3:0]         first_column;
  logic [4:0]         columns;
  logic [5:0]         remaining;
  logic [4:0]         rows_left;
  logic signed [26:0] value [3];
  logic signed [26:0] next_row_value [3];
  logic signed [19:0] step [3];
  logic signed [17:0] row_step [3];
  logic [17:0]        full_margin [3];
  logic [23:0]        prim_num;
  logic [7:0]         qz;
  logic [23:0]        zmax;
  logic               opaque;
  logic               depth_test;
  logic               discard;
  logic               last;

  // Set up the edge values at the first candidate. Every step is a multiple of 512, so the
  // low 9 bits of C never change and both tests read only floor(E / 512); a single-column
  // box steps down its rows as if they were one row
  logic               init_column_mode;
  logic signed [26:0] wide_a [3];
  logic signed [26:0] wide_b [3];
  logic [2:0]         times_b_next [3];
  logic signed [26:0] init_value [3];
  logic signed [26:0] init_next_row_value [3];
  logic signed [19:0] init_step [3];
  logic signed [17:0] init_row_step [3];
  logic [17:0]        init_full_margin [3];
  logic [16:0]        magnitude_a [3];
  logic [16:0]        magnitude_b [3];

  always_comb begin
    init_column_mode = head_record.columns == 5'd1;
    for (int e = 0; e < 3; e++) begin
      wide_a[e] = {{10{edge_a[e][16]}}, edge_a[e]};
      wide_b[e] = {{10{edge_b[e][16]}}, edge_b[e]};
      times_b_next[e] = {head_record.times_b[e][1], !head_record.times_b[e][1], head_record.times_b[e][0]};
      init_value[e] = {edge_c[e][34], edge_c[e][34:9]}
                      + (head_record.times_a[e][0] ? wide_a[e] : 27'sd0)
                      + (head_record.times_a[e][1] ? wide_a[e] <<< 1 : 27'sd0)
                      + (head_record.times_a[e][2] ? wide_a[e] <<< 2 : 27'sd0)
                      + (head_record.times_b[e][0] ? wide_b[e] : 27'sd0)
                      + (head_record.times_b[e][1] ? wide_b[e] <<< 1 : 27'sd0);
      init_next_row_value[e] = {edge_c[e][34], edge_c[e][34:9]}
                               + (head_record.times_a[e][0] ? wide_a[e] : 27'sd0)
                               + (head_record.times_a[e][1] ? wide_a[e] <<< 1 : 27'sd0)
                               + (head_record.times_a[e][2] ? wide_a[e] <<< 2 : 27'sd0)
                               + (times_b_next[e][0] ? wide_b[e] : 27'sd0)
                               + (times_b_next[e][1] ? wide_b[e] <<< 1 : 27'sd0)
                               + (times_b_next[e][2] ? wide_b[e] <<< 2 : 27'sd0);
      init_row_step[e] = {edge_b[e], 1'b0};
      if (init_column_mode) begin
        init_step[e] = {{2{edge_b[e][16]}}, edge_b[e], 1'b0};
      end else if (three_columns) begin
        init_step[e] = {{3{edge_a[e][16]}}, edge_a[e]} + {{2{edge_a[e][16]}}, edge_a[e], 1'b0};
      end else begin
        init_step[e] = {{1{edge_a[e][16]}}, edge_a[e], 2'b00};
      end
      magnitude_a[e] = edge_a[e][16] ? 17'(-edge_a[e]) : 17'(edge_a[e]);
      magnitude_b[e] = edge_b[e][16] ? 17'(-edge_b[e]) : 17'(edge_b[e]);
      init_full_margin[e] = {1'b0, magnitude_a[e]} + {1'b0, magnitude_b[e]};
    end
  end

  // Test the candidate pair; value holds E plus the largest corner offset
  logic               b_in_row;
  logic               has_b;
  logic               final_pair;
  logic signed [26:0] value_b [3];
  logic signed [26:0] value_after [3];
  logic signed [26:0] next_row_after [3];
  logic               reject_a;
  logic               reject_b;
  logic               full_a;
  logic               full_b;
  logic               accept_a;
  logic               accept_b;
  logic               marker;

  always_comb begin
    b_in_row = remaining >= 6'd2;
    has_b = !none && (b_in_row || rows_left != 5'd0);
    final_pair = none || (rows_left == 5'd0 && remaining <= 6'd2);
    reject_a = 1'b0;
    reject_b = 1'b0;
    full_a = 1'b1;
    full_b = 1'b1;
    for (int e = 0; e < 3; e++) begin
      value_b[e] = b_in_row ? value[e] + {{7{step[e][19]}}, step[e]} : next_row_value[e];
      if (remaining >= 6'd3) begin
        value_after[e] = value[e] + {{6{step[e][19]}}, step[e], 1'b0};
        next_row_after[e] = next_row_value[e];
      end else begin
        if (remaining == 6'd2) begin
          value_after[e] = next_row_value[e];
        end else begin
          value_after[e] = next_row_value[e] + {{7{step[e][19]}}, step[e]};
        end
        next_row_after[e] = next_row_value[e] + {{9{row_step[e][17]}}, row_step[e]};
      end
      reject_a = reject_a || value[e] < 27'sd0;
      reject_b = reject_b || value_b[e] < 27'sd0;
      full_a = full_a && value[e] >= $signed({9'b000000000, full_margin[e]});
      full_b = full_b && value_b[e] >= $signed({9'b000000000, full_margin[e]});
    end
    accept_a = !none && !reject_a;
    accept_b = has_b && !reject_b;
    marker = final_pair && last && !accept_a && !accept_b;
  end

  // Local tile indices of the pair
  logic [4:0] row_b;
  logic [3:0] column_b;
  logic [4:0] row_after;
  logic [3:0] column_after;
  logic [5:0] remaining_after;
  logic [4:0] rows_left_after;

  always_comb begin
    if (b_in_row) begin
      row_b = column_mode ? row + 5'd1 : row;
      column_b = column_mode ? column : column + 4'd1;
    end else begin
      row_b = row + 5'd1;
      column_b = first_column;
    end
    if (remaining >= 6'd3) begin
      row_after = column_mode ? row + 5'd2 : row;
      column_after = column_mode ? column : column + 4'd2;
      remaining_after = remaining - 6'd2;
      rows_left_after = rows_left;
    end else if (remaining == 6'd2) begin
      row_after = row + 5'd1;
      column_after = first_column;
      remaining_after = {1'b0, columns};
      rows_left_after = rows_left - 5'd1;
    end else begin
      row_after = row + 5'd1;
      column_after = first_column + 4'd1;
      remaining_after = {1'b0, columns} - 6'd1;
      rows_left_after = rows_left - 5'd1;
    end
  end

  // Queue to the tile pipeline
  tile_entry_t queue [4];
  logic [1:0]  queue_write_index;
  logic [1:0]  queue_read_index;
  logic [2:0]  queue_count;
  logic [2:0]  queue_free;
  logic [1:0]  pushes;
  logic        advance;
  logic        load;
  tile_entry_t entry_a;
  tile_entry_t entry_b;
  tile_entry_t first_entry;

  always_comb begin
    pushes = 2'({1'b0, accept_a} + {1'b0, accept_b} + {1'b0, marker});
    queue_free = 3'd4 - queue_count;
    advance = busy && {1'b0, pushes} <= queue_free;
    load = record_valid && (!busy || (advance && final_pair));
    entry_a = '{
      is_tile: 1'b1,
      last: final_pair && last && !accept_b,
      index: {row, column},
      full: full_a,
      prim_num: prim_num,
      qz: qz,
      zmax: zmax,
      opaque: opaque,
      depth_test: depth_test
    };
    entry_b = '{
      is_tile: 1'b1,
      last: final_pair && last,
      index: {row_b, column_b},
      full: full_b,
      prim_num: prim_num,
      qz: qz,
      zmax: zmax,
      opaque: opaque,
      depth_test: depth_test
    };
    if (accept_a) begin
      first_entry = entry_a;
    end else if (accept_b) begin
      first_entry = entry_b;
    end else begin
      first_entry = entry_b;
      first_entry.is_tile = 1'b0;
    end
  end

  assign record_pop = load;

  // Write the accepted tiles
  always_ff @(posedge clk) begin
    if (advance && pushes != 2'd0) begin
      queue[queue_write_index] <= first_entry;
    end
    if (advance && pushes == 2'd2) begin
      queue[queue_write_index + 2'd1] <= entry_b;
    end
  end

  // Move the queue pointers
  always_ff @(posedge clk) begin
    if (reset) begin
      queue_write_index <= 2'd0;
      queue_read_index <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      if (advance) begin
        queue_write_index <= queue_write_index + pushes;
      end
      if (tile_pop) begin
        queue_read_index <= queue_read_index + 2'd1;
      end
      queue_count <= queue_count + (advance ? {1'b0, pushes} : 3'd0) - {2'b00, tile_pop};
    end
  end

  // Step the walk
  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
    end else if (load) begin
      busy <= 1'b1;
    end else if (advance && final_pair) begin
      busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      none <= 1'b1;
      row <= 5'd0;
      column <= 4'd0;
      remaining <= 6'd0;
      rows_left <= 5'd0;
    end else if (load) begin
      none <= head_record.none;
      row <= head_record.first_row;
      column <= head_record.first_column;
      remaining <= init_column_mode ? head_record.rows : {1'b0, head_record.columns};
      rows_left <= init_column_mode ? 5'd0 : 5'(head_record.rows - 6'd1);
    end else if (advance) begin
      row <= row_after;
      column <= column_after;
      remaining <= remaining_after;
      rows_left <= rows_left_after;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      column_mode <= init_column_mode;
      first_column <= head_record.first_column;
      columns <= head_record.columns;
      value <= init_value;
      next_row_value <= init_next_row_value;
      step <= init_step;
      row_step <= init_row_step;
      full_margin <= init_full_margin;
      zmax <= head_record.zmax;
      qz <= head_record.qz;
      prim_num <= head_record.prim_num;
      opaque <= head_record.opaque;
      depth_test <= head_record.depth_test;
      discard <= head_record.discard;
      last <= head_record.last;
    end else if (advance) begin
      value <= value_after;
      next_row_value <= next_row_after;
    end
  end

  // Present the queue head
  tile_entry_t head;

  assign head = queue[queue_read_index];
  assign tile_valid = queue_count != 3'd0;
  assign tile_is_tile = head.is_tile;
  assign tile_last = head.last;
  assign tile_index = head.index;
  assign tile_full = head.full;
  assign tile_prim_num = head.prim_num;
  assign tile_qz = head.qz;
  assign tile_zmax = head.zmax;
  assign tile_opaque = head.opaque;
  assign tile_depth_test = head.depth_test;
  assign queue_nonempty = queue_count != 3'd0;

endmodule
