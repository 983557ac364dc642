// Read merge: slice line reads onto AR, R broadcast back to the slices
module rd_merge #(
  parameter int NUM_SLICES = 8
) (
  input  logic                              clk,
  input  logic                              reset,
  input  logic                              scan_en,
  input  logic                              core_stop,
  input  logic                              axi_clear,
  input  logic [NUM_SLICES-1:0]             rd_valid,
  output logic [NUM_SLICES-1:0]             rd_ready,
  input  logic [NUM_SLICES-1:0][34:0]       rd_addr,
  output logic [NUM_SLICES-1:0]             r_valid,
  output logic [NUM_SLICES-1:0][2:0]        r_slice,
  output logic [NUM_SLICES-1:0][255:0]      r_data,
  output logic [NUM_SLICES-1:0]             r_error,
  output logic                              arvalid,
  input  logic                              arready,
  output logic [34:0]                       araddr,
  output logic [2:0]                        arid,
  input  logic                              rvalid,
  output logic                              rready,
  input  logic [2:0]                        rid,
  input  logic [255:0]                      rdata,
  input  logic [1:0]                        rresp,
  output logic                              idle,
  output logic                              empty
);

  // One spine register per pair of slice columns
  localparam int COLUMNS = NUM_SLICES / 2;
  localparam int GROUPS = (COLUMNS + 1) / 2;

  logic               gated_clk;
  logic               gate_enable;

  logic               chain_valid;
  logic [2:0]         chain_id;
  logic [34:0]        chain_addr;
  logic               chain_empty;
  logic               chain_active_next;
  logic               chain_take;

  logic               skid_valid;
  logic               skid_valid_next;
  logic [2:0]         skid_id;
  logic [34:0]        skid_addr;

  logic               ar_free;
  logic               load;
  logic               arvalid_next;

  logic [9:0]         outstanding;
  logic [9:0]         outstanding_next;
  logic               ar_accepted;

  logic               r_captured;
  logic [2:0]         r_id;
  logic [255:0]       r_beat;
  logic               r_bad;
  logic [GROUPS-1:0]  group_valid;
  logic [2:0]         group_slice [GROUPS];
  logic [255:0]       group_data [GROUPS];
  logic [GROUPS-1:0]  group_error;

  // Gate while no request is queued and no read is outstanding
  always_ff @(posedge clk) begin
    if (reset) begin
      gate_enable <= 1'b1;
    end else begin
      // A superset of the next cycle's needs, from registers and the slices' valids only
      gate_enable <= chain_active_next | chain_valid | skid_valid | arvalid | ar_accepted
                   | (outstanding != 10'd0);
    end
  end

  // Open the gate for the power-on clear, since the enable register may hold any value then
  clk_gate u_clk_gate (
    .clk         (clk),
    .enable      (gate_enable | axi_clear),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Merge the slice requests along the spine
  merge_chain #(
    .NUM_SLICES (NUM_SLICES),
    .WIDTH      (35)
  ) u_chain (
    .clk           (gated_clk),
    .reset         (reset),
    .slice_valid   (rd_valid),
    .slice_ready   (rd_ready),
    .slice_payload (rd_addr),
    .out_valid     (chain_valid),
    .out_ready     (!skid_valid),
    .out_id        (chain_id),
    .out_payload   (chain_addr),
    .empty         (chain_empty),
    .active_next   (chain_active_next)
  );

  // Load AR; the skid entry keeps the chain's ready registered
  assign chain_take = chain_valid & !skid_valid;
  assign ar_free = !arvalid | arready;
  assign load = ar_free & !core_stop & !outstanding[9] & (skid_valid | chain_take);
  assign skid_valid_next = skid_valid ? !load : chain_take & !load;
  assign arvalid_next = (arvalid & !arready) | load;

  // Clear the valids at once on a power-on request
  always_ff @(posedge gated_clk) begin
    if (reset | axi_clear) begin
      skid_valid <= 1'b0;
      arvalid <= 1'b0;
    end else begin
      skid_valid <= skid_valid_next;
      arvalid <= arvalid_next;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!skid_valid) begin
      skid_id <= chain_id;
      skid_addr <= chain_addr;
    end
  end

  // Load the address whenever AR is free, so that only arready enables it; arvalid qualifies it
  always_ff @(posedge gated_clk) begin
    if (ar_free) begin
      arid <= skid_valid ? skid_id : chain_id;
      araddr <= skid_valid ? skid_addr : chain_addr;
    end
  end

  // Count reads from AR to R; the handshake is registered first, so that arready drives one register
  always_comb begin
    outstanding_next = outstanding;
    if (ar_accepted & !r_captured) begin
      outstanding_next = outstanding + 10'd1;
    end else if (!ar_accepted & r_captured) begin
      outstanding_next = outstanding - 10'd1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      ar_accepted <= 1'b0;
      outstanding <= 10'd0;
    end else begin
      ar_accepted <= arvalid & arready;
      outstanding <= outstanding_next;
    end
  end

  // Capture R; the gate follows the outstanding count, never the response valid
  always_ff @(posedge clk) begin
    rready <= !reset;
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      r_captured <= 1'b0;
    end else begin
      r_captured <= rvalid & rready;
    end
  end

  always_ff @(posedge gated_clk) begin
    r_id <= rid;
    r_beat <= rdata;
    r_bad <= rresp != 2'b00;
  end

  // Broadcast the beat along the spine; beats are dropped while the core stops
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      group_valid <= '0;
    end else begin
      group_valid <= {GROUPS{r_captured & !core_stop}};
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      group_slice[g] <= r_id;
      group_data[g] <= r_beat;
      group_error[g] <= r_bad;
    end
  end

  for (genvar i = 0; i < NUM_SLICES; i++) begin : g_slice
    assign r_valid[i] = group_valid[(i % COLUMNS) / 2];
    assign r_slice[i] = group_slice[(i % COLUMNS) / 2];
    assign r_data[i] = group_data[(i % COLUMNS) / 2];
    assign r_error[i] = group_error[(i % COLUMNS) / 2];
  end

  assign idle = !arvalid & !ar_accepted & (outstanding == 10'd0);
  assign empty = idle & !skid_valid & chain_empty;

endmodule
