// Primitive setup
module setup (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         core_stop,
  input  logic         bin_start,
  input  logic [5:0]   cfg_last_column,
  input  logic [5:0]   cfg_last_row,
  input  logic         prim_valid,
  output logic         prim_ready,
  input  logic [197:0] prim_data,
  output logic [31:0]  prim_count,
  output logic         record_valid,
  output logic         record_valid_next,
  output logic         record_soon,
  output logic [291:0] record_data,
  input  logic         send_ok,
  input  logic         send_ok_next
);

  logic         gated_clk;
  logic         gate_enable;

  logic         stall;
  logic         stall_next;
  logic         bin_open;
  logic         bin_open_next;
  logic         accept;

  // Stage 0: input register
  logic         stage0_valid;
  logic [197:0] stage0_data;
  logic         stage0_valid_next;

  // Stage 1: box in tiles, vertices relative to the box origin, A and B, depth; the relative
  // vertices lie in -32768..32767 because the origin is never right of or below the smallest one
  logic         stage1_valid;
  logic         stage1_valid_next;
  logic [5:0]   stage1_tile_x_min;
  logic [5:0]   stage1_tile_x_max;
  logic [5:0]   stage1_tile_y_min;
  logic [5:0]   stage1_tile_y_max;
  logic         stage1_off_screen;
  logic [15:0]  stage1_x [3];
  logic [15:0]  stage1_y [3];
  logic [16:0]  stage1_a [3];
  logic [16:0]  stage1_b [3];
  logic [23:0]  stage1_zmax;
  logic [7:0]   stage1_qz;
  // Attributes, low bits first: prim_num, opaque, depth_test, discard, cull, last, null
  logic [29:0]  stage1_attributes;

  // Stage 2: partial products of x'_i y'_j (p) and x'_j y'_i (q), low and high halves of the y factor
  logic         stage2_valid;
  logic         stage2_valid_next;
  logic [23:0]  stage2_tiles;
  logic         stage2_off_screen;
  logic [23:0]  stage2_p_low [3];
  logic [23:0]  stage2_p_high [3];
  logic [23:0]  stage2_q_low [3];
  logic [23:0]  stage2_q_high [3];
  logic [16:0]  stage2_a [3];
  logic [16:0]  stage2_b [3];
  logic [23:0]  stage2_zmax;
  logic [7:0]   stage2_qz;
  logic [29:0]  stage2_attributes;

  // Stage 3: C
  logic         stage3_valid;
  logic         stage3_valid_next;
  logic [23:0]  stage3_tiles;
  logic         stage3_off_screen;
  logic [34:0]  stage3_c [3];
  logic [16:0]  stage3_a [3];
  logic [16:0]  stage3_b [3];
  logic [23:0]  stage3_zmax;
  logic [7:0]   stage3_qz;
  logic [29:0]  stage3_attributes;

  // Stage 4: broadcast record
  logic         stage4_keep;
  logic         stage4_null;

  // Primitive fields of the input register
  logic [15:0]  in_x [3];
  logic [15:0]  in_y [3];
  logic [23:0]  in_z [3];
  logic [23:0]  in_prim_num;
  logic         in_opaque;
  logic         in_depth_test;
  logic         in_discard;
  logic         in_cull;
  logic         in_last;
  logic         in_null;

  // Attributes that decide the record
  logic         stage3_cull;
  logic         stage3_last;
  logic         stage3_in_null;

  for (genvar i = 0; i < 3; i++) begin : g_fields
    assign in_x[i] = stage0_data[56*i +: 16];
    assign in_y[i] = stage0_data[56*i+16 +: 16];
    assign in_z[i] = stage0_data[56*i+32 +: 24];
  end

  assign in_prim_num = stage0_data[191:168];
  assign in_opaque = stage0_data[192];
  assign in_depth_test = stage0_data[193];
  assign in_discard = stage0_data[194];
  assign in_cull = stage0_data[195];
  assign in_last = stage0_data[196];
  assign in_null = stage0_data[197];

  // Hold the whole pipeline while the record waits for credits
  assign stall = record_valid & !send_ok;

  // Open the port for a bin pass until the last record
  assign accept = prim_valid & prim_ready;

  always_comb begin
    bin_open_next = bin_open;
    if (core_stop) begin
      bin_open_next = 1'b0;
    end else if (bin_start) begin
      bin_open_next = 1'b1;
    end else if (accept & prim_data[196]) begin
      bin_open_next = 1'b0;
    end
  end

  // Valid bits of the next cycle
  assign stage0_valid_next = stall ? stage0_valid : accept;
  assign stage1_valid_next = stall ? stage1_valid : stage0_valid;
  assign stage2_valid_next = stall ? stage2_valid : stage1_valid;
  assign stage3_valid_next = stall ? stage3_valid : stage2_valid;
  assign record_valid_next = stall ? record_valid : stage3_valid & stage4_keep;
  assign stall_next = record_valid_next & !send_ok_next;

  // A record in the last stage or waiting: the broadcast may send one within two cycles
  assign record_soon = stage3_valid | record_valid;

  // Input register, ready and primitive count on the free-running clock
  always_ff @(posedge clk) begin
    if (reset) begin
      bin_open <= 1'b0;
      prim_ready <= 1'b0;
      stage0_valid <= 1'b0;
    end else begin
      bin_open <= bin_open_next;
      // Close the port when the record may wait next cycle; stage 3 counts as kept, for a short path
      prim_ready <= bin_open_next & !core_stop
                  & !((stall ? record_valid : stage3_valid) & !send_ok_next);
      stage0_valid <= stage0_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (prim_ready) begin
      stage0_data <= prim_data;
    end
  end

  always_ff @(posedge clk) begin
    if (reset | bin_start) begin
      prim_count <= 32'd0;
    end else if (stage0_valid & !stall) begin
      prim_count <= prim_count + 32'd1;
    end
  end

  // Clock the later stages while the pipeline holds a primitive and moves; the gate is the stall
  always_ff @(posedge clk) begin
    if (reset) begin
      gate_enable <= 1'b1;
    end else begin
      gate_enable <= (stage0_valid_next | stage1_valid_next | stage2_valid_next | stage3_valid_next
                      | record_valid_next) & !stall_next;
    end
  end

  clk_gate u_clk_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Stage 1: find the box in tiles, clip it to the screen, make the vertices relative
  logic signed [6:0] tile_x [3];
  logic signed [6:0] tile_y [3];
  logic signed [6:0] tile_x_low;
  logic signed [6:0] tile_x_high;
  logic signed [6:0] tile_y_low;
  logic signed [6:0] tile_y_high;
  logic [5:0]        box_x_min;
  logic [5:0]        box_x_max;
  logic [5:0]        box_y_min;
  logic [5:0]        box_y_max;
  logic              off_screen;
  logic [7:0]        z_low;
  logic [23:0]       z_high;

  // Smallest and largest of three, the three compares side by side
  function automatic logic signed [6:0] min3(input logic signed [6:0] a, input logic signed [6:0] b,
                                             input logic signed [6:0] c);
    return (a < b) ? ((a < c) ? a : c) : ((b < c) ? b : c);
  endfunction

  function automatic logic signed [6:0] max3(input logic signed [6:0] a, input logic signed [6:0] b,
                                             input logic signed [6:0] c);
    return (a > b) ? ((a > c) ? a : c) : ((b > c) ? b : c);
  endfunction

  // Tile of each vertex: floor(v / 32) is the arithmetic shift by 9 of the 12.4 value
  for (genvar i = 0; i < 3; i++) begin : g_tiles
    assign tile_x[i] = in_x[i][15:9];
    assign tile_y[i] = in_y[i][15:9];
  end

  assign tile_x_low = min3(tile_x[0], tile_x[1], tile_x[2]);
  assign tile_x_high = max3(tile_x[0], tile_x[1], tile_x[2]);
  assign tile_y_low = min3(tile_y[0], tile_y[1], tile_y[2]);
  assign tile_y_high = max3(tile_y[0], tile_y[1], tile_y[2]);

  assign off_screen = tile_x_high[6] | tile_y_high[6]
                    | (!tile_x_low[6] & (tile_x_low[5:0] > cfg_last_column))
                    | (!tile_y_low[6] & (tile_y_low[5:0] > cfg_last_row));

  assign box_x_min = tile_x_low[6] ? 6'd0 : tile_x_low[5:0];
  assign box_y_min = tile_y_low[6] ? 6'd0 : tile_y_low[5:0];
  assign box_x_max = (tile_x_high[5:0] > cfg_last_column) ? cfg_last_column : tile_x_high[5:0];
  assign box_y_max = (tile_y_high[5:0] > cfg_last_row) ? cfg_last_row : tile_y_high[5:0];

  // Find the depth range; the quantized depth needs only the top byte of the smallest
  assign z_low = (in_z[0][23:16] < in_z[1][23:16])
               ? ((in_z[0][23:16] < in_z[2][23:16]) ? in_z[0][23:16] : in_z[2][23:16])
               : ((in_z[1][23:16] < in_z[2][23:16]) ? in_z[1][23:16] : in_z[2][23:16]);
  assign z_high = (in_z[0] > in_z[1]) ? ((in_z[0] > in_z[2]) ? in_z[0] : in_z[2])
                                      : ((in_z[1] > in_z[2]) ? in_z[1] : in_z[2]);

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= stage1_valid_next;
    end
  end

  always_ff @(posedge gated_clk) begin
    stage1_tile_x_min <= box_x_min;
    stage1_tile_x_max <= box_x_max;
    stage1_tile_y_min <= box_y_min;
    stage1_tile_y_max <= box_y_max;
    stage1_off_screen <= off_screen;
    for (int i = 0; i < 3; i++) begin
      stage1_x[i] <= in_x[i] - {1'b0, box_x_min, 9'd0};
      stage1_y[i] <= in_y[i] - {1'b0, box_y_min, 9'd0};
      stage1_a[i] <= {in_y[i][15], in_y[i]} - {in_y[(i+1)%3][15], in_y[(i+1)%3]};
      stage1_b[i] <= {in_x[(i+1)%3][15], in_x[(i+1)%3]} - {in_x[i][15], in_x[i]};
    end
    stage1_zmax <= z_high;
    stage1_qz <= in_depth_test ? z_low : 8'd0;
    stage1_attributes <= {in_null, in_last, in_cull, in_discard, in_depth_test, in_opaque, in_prim_num};
  end

  // Stage 2: partial products, y factor split at bit 8
  function automatic logic [23:0] product_low(input logic signed [15:0] u, input logic [7:0] v);
    logic signed [23:0] product;
    product = u * $signed({1'b0, v});
    return product;
  endfunction

  function automatic logic [23:0] product_high(input logic signed [15:0] u, input logic signed [7:0] v);
    logic signed [23:0] product;
    product = u * v;
    return product;
  endfunction

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage2_valid_next;
    end
  end

  always_ff @(posedge gated_clk) begin
    stage2_tiles <= {stage1_tile_y_max, stage1_tile_y_min, stage1_tile_x_max, stage1_tile_x_min};
    stage2_off_screen <= stage1_off_screen;
    for (int i = 0; i < 3; i++) begin
      stage2_p_low[i] <= product_low(stage1_x[i], stage1_y[(i+1)%3][7:0]);
      stage2_p_high[i] <= product_high(stage1_x[i], stage1_y[(i+1)%3][15:8]);
      stage2_q_low[i] <= product_low(stage1_x[(i+1)%3], stage1_y[i][7:0]);
      stage2_q_high[i] <= product_high(stage1_x[(i+1)%3], stage1_y[i][15:8]);
    end
    stage2_a <= stage1_a;
    stage2_b <= stage1_b;
    stage2_zmax <= stage1_zmax;
    stage2_qz <= stage1_qz;
    stage2_attributes <= stage1_attributes;
  end

  // Stage 3: C_i = x'_i y'_j - x'_j y'_i
  function automatic logic [34:0] product(input logic [23:0] low, input logic [23:0] high);
    return {{11{low[23]}}, low} + {{3{high[23]}}, high, 8'd0};
  endfunction

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      stage3_valid <= 1'b0;
    end else begin
      stage3_valid <= stage3_valid_next;
    end
  end

  always_ff @(posedge gated_clk) begin
    stage3_tiles <= stage2_tiles;
    stage3_off_screen <= stage2_off_screen;
    for (int i = 0; i < 3; i++) begin
      stage3_c[i] <= product(stage2_p_low[i], stage2_p_high[i]) - product(stage2_q_low[i], stage2_q_high[i]);
    end
    stage3_a <= stage2_a;
    stage3_b <= stage2_b;
    stage3_zmax <= stage2_zmax;
    stage3_qz <= stage2_qz;
    stage3_attributes <= stage2_attributes;
  end

  // Stage 4: area, cull, orientation and the record
  logic [34:0] area;
  logic        area_negative;
  logic        dropped;
  logic [16:0] out_a [3];
  logic [16:0] out_b [3];
  logic [34:0] out_c [3];

  assign area = stage3_c[0] + stage3_c[1] + stage3_c[2];
  assign area_negative = area[34];
  assign stage3_cull = stage3_attributes[27];
  assign stage3_last = stage3_attributes[28];
  assign stage3_in_null = stage3_attributes[29];
  assign dropped = stage3_off_screen | (area == 35'd0) | (area_negative & stage3_cull);
  assign stage4_null = stage3_in_null | dropped;
  assign stage4_keep = !stage4_null | stage3_last;

  for (genvar i = 0; i < 3; i++) begin : g_orient
    assign out_a[i] = area_negative ? 17'd0 - stage3_a[i] : stage3_a[i];
    assign out_b[i] = area_negative ? 17'd0 - stage3_b[i] : stage3_b[i];
    assign out_c[i] = area_negative ? 35'd0 - stage3_c[i] : stage3_c[i];
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      record_valid <= 1'b0;
    end else begin
      record_valid <= record_valid_next;
    end
  end

  always_ff @(posedge gated_clk) begin
    record_data <= {stage4_null, stage3_last, stage3_attributes[26:0], stage3_qz, stage3_zmax,
                    out_c[2], out_b[2], out_a[2], out_c[1], out_b[1], out_a[1], out_c[0], out_b[0], out_a[0],
                    stage3_tiles};
  end

endmodule
