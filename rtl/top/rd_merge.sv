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
  logic               chain_room;

  logic [1:0]         skid_count;
  logic [1:0]         skid_count_next;
  logic               skid_write;
  logic               skid_read;
  logic [2:0]         skid_id [2];
  logic [34:0]        skid_addr [2];
  logic               skid_pop;
  logic               skid_push;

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
      gate_enable <= chain_active_next | chain_valid | (skid_count != 2'd0) | arvalid | ar_accepted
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
    .out_room      (chain_room),
    .out_id        (chain_id),
    .out_payload   (chain_addr),
    .empty         (chain_empty),
    .active_next   (chain_active_next)
  );

  // The chain hands over an address in every cycle in which it says so, and is told one cycle
  // ahead whether it may: the two skid entries hold the addresses that AR cannot take yet, and
  // the chain may hand over in the next cycle while they hold at most one counting this cycle's,
  // so that arready reaches no register of the chain
  assign chain_room = (skid_count == 2'd0) | ((skid_count == 2'd1) & !chain_valid);

  // Load AR from the older skid entry or else from the chain
  assign ar_free = !arvalid | arready;
  assign load = ar_free & !core_stop & !outstanding[9] & ((skid_count != 2'd0) | chain_valid);
  assign arvalid_next = (arvalid & !arready) | load;

  // The skid entries are written in turn and read in turn, so that no enable or select of
  // theirs depends on a ready port. An address from the chain enters them unless they are empty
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
      arvalid <= 1'b0;
    end else begin
      skid_count <= skid_count_next;
      skid_write <= skid_write ^ skid_push;
      skid_read <= skid_read ^ skid_pop;
      arvalid <= arvalid_next;
    end
  end

  for (genvar e = 0; e < 2; e++) begin : g_skid
    always_ff @(posedge gated_clk) begin
      if (chain_valid & (skid_write == 1'(e))) begin
        skid_id[e] <= chain_id;
        skid_addr[e] <= chain_addr;
      end
    end
  end

  // Load the address whenever AR is free, so that only arready enables it; arvalid qualifies it
  always_ff @(posedge gated_clk) begin
    if (ar_free) begin
      arid <= (skid_count != 2'd0) ? skid_id[skid_read] : chain_id;
      araddr <= (skid_count != 2'd0) ? skid_addr[skid_read] : chain_addr;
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
  assign empty = idle & (skid_count == 2'd0) & chain_empty;

endmodule
