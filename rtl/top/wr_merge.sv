// Write merge: slice line writes onto AW and W, B back to the slices
module wr_merge #(
  parameter int NUM_SLICES = 8
) (
  input  logic                              clk,
  input  logic                              reset,
  input  logic                              scan_en,
  input  logic                              core_stop,
  input  logic                              axi_clear,
  input  logic [NUM_SLICES-1:0]             wr_valid,
  output logic [NUM_SLICES-1:0]             wr_ready,
  input  logic [NUM_SLICES-1:0][34:0]       wr_addr,
  input  logic [NUM_SLICES-1:0][255:0]      wr_data,
  output logic [NUM_SLICES-1:0]             b_valid,
  output logic [NUM_SLICES-1:0]             b_error,
  output logic                              awvalid,
  input  logic                              awready,
  output logic [34:0]                       awaddr,
  output logic [2:0]                        awid,
  output logic                              wvalid,
  input  logic                              wready,
  output logic [255:0]                      wdata,
  input  logic                              bvalid,
  output logic                              bready,
  input  logic [2:0]                        bid,
  input  logic [1:0]                        bresp,
  output logic                              idle,
  output logic                              empty
);

  logic                                gated_clk;
  logic                                gate_enable;

  logic [NUM_SLICES-1:0][290:0]        slice_payload;
  logic                                chain_valid;
  logic [2:0]                          chain_id;
  logic [290:0]                        chain_payload;
  logic                                chain_empty;
  logic                                chain_active_next;
  logic                                chain_room;

  logic [1:0]                          skid_count;
  logic [1:0]                          skid_count_next;
  logic                                skid_write;
  logic                                skid_read;
  logic [2:0]                          skid_id [2];
  logic [290:0]                        skid_payload [2];
  logic                                skid_pop;
  logic                                skid_push;

  logic                                out_free;
  logic                                load;
  logic                                awvalid_next;
  logic                                wvalid_next;

  logic [9:0]                          outstanding;
  logic [9:0]                          outstanding_next;
  logic                                aw_accepted;

  logic                                b_captured;
  logic [2:0]                          b_id;
  logic                                b_bad;

  // Gate while no request is queued and no write is outstanding
  always_ff @(posedge clk) begin
    if (reset) begin
      gate_enable <= 1'b1;
    end else begin
      // A superset of the next cycle's needs, from registers and the slices' valids only
      gate_enable <= chain_active_next | chain_valid | (skid_count != 2'd0) | awvalid | wvalid | aw_accepted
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
  for (genvar i = 0; i < NUM_SLICES; i++) begin : g_payload
    assign slice_payload[i] = {wr_addr[i], wr_data[i]};
  end

  merge_chain #(
    .NUM_SLICES (NUM_SLICES),
    .WIDTH      (291)
  ) u_chain (
    .clk           (gated_clk),
    .reset         (reset),
    .slice_valid   (wr_valid),
    .slice_ready   (wr_ready),
    .slice_payload (slice_payload),
    .out_valid     (chain_valid),
    .out_room      (chain_room),
    .out_id        (chain_id),
    .out_payload   (chain_payload),
    .empty         (chain_empty),
    .active_next   (chain_active_next)
  );

  // The chain hands over a line in every cycle in which it says so, and is told one cycle ahead
  // whether it may: the two skid entries hold the lines that AW and W cannot take yet, and the
  // chain may hand over in the next cycle while they hold at most one line counting this cycle's,
  // so that awready and wready reach no register of the chain
  assign chain_room = (skid_count == 2'd0) | ((skid_count == 2'd1) & !chain_valid);

  // Load AW and W together once both are free, from the older skid entry or else from the chain
  assign out_free = (!awvalid | awready) & (!wvalid | wready);
  assign load = out_free & !core_stop & !outstanding[9] & ((skid_count != 2'd0) | chain_valid);
  assign awvalid_next = (awvalid & !awready) | load;
  assign wvalid_next = (wvalid & !wready) | load;

  // The skid entries are written in turn and read in turn, so that no enable or select of
  // theirs depends on a ready port. A line from the chain enters them unless they are empty
  // and it goes straight to the port.
  assign skid_push = chain_valid & !(load & (skid_count == 2'd0));
  assign skid_pop = load & (skid_count != 2'd0);
  always_comb begin
    skid_count_next = skid_count + 2'(skid_push) - 2'(skid_pop);
  end

  // Clear the valids at once on a power-on request
  always_ff @(posedge gated_clk) begin
    if (reset | axi_clear) begin
      skid_count <= 2'd0;
      skid_write <= 1'b0;
      skid_read <= 1'b0;
      awvalid <= 1'b0;
      wvalid <= 1'b0;
    end else begin
      skid_count <= skid_count_next;
      skid_write <= skid_write ^ skid_push;
      skid_read <= skid_read ^ skid_pop;
      awvalid <= awvalid_next;
      wvalid <= wvalid_next;
    end
  end

  for (genvar e = 0; e < 2; e++) begin : g_skid
    always_ff @(posedge gated_clk) begin
      if (chain_valid & (skid_write == 1'(e))) begin
        skid_id[e] <= chain_id;
        skid_payload[e] <= chain_payload;
      end
    end
  end

  // Load the line whenever AW and W are free, so that only the ready ports enable it; the valids qualify it
  always_ff @(posedge gated_clk) begin
    if (out_free) begin
      awid <= (skid_count != 2'd0) ? skid_id[skid_read] : chain_id;
      {awaddr, wdata} <= (skid_count != 2'd0) ? skid_payload[skid_read] : chain_payload;
    end
  end

  // Count writes from AW to B; the handshake is registered first, so that awready drives one register
  always_comb begin
    outstanding_next = outstanding;
    if (aw_accepted & !b_captured) begin
      outstanding_next = outstanding + 10'd1;
    end else if (!aw_accepted & b_captured) begin
      outstanding_next = outstanding - 10'd1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      aw_accepted <= 1'b0;
      outstanding <= 10'd0;
    end else begin
      aw_accepted <= awvalid & awready;
      outstanding <= outstanding_next;
    end
  end

  // Capture B; the gate follows the outstanding count, never the response valid
  always_ff @(posedge clk) begin
    bready <= !reset;
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      b_captured <= 1'b0;
    end else begin
      b_captured <= bvalid & bready;
    end
  end

  always_ff @(posedge gated_clk) begin
    b_id <= bid;
    b_bad <= bresp != 2'b00;
  end

  // Return B to the issuing slice; responses are dropped while the core stops
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      b_valid <= '0;
    end else begin
      for (int i = 0; i < NUM_SLICES; i++) begin
        b_valid[i] <= b_captured & (b_id == 3'(i)) & !core_stop;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    b_error <= {NUM_SLICES{b_bad}};
  end

  assign idle = !awvalid & !wvalid & !aw_accepted & (outstanding == 10'd0);
  assign empty = idle & (skid_count == 2'd0) & chain_empty;

endmodule
