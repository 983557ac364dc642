// Broadcast of setup records to the slices
module bcast #(
  parameter int NUM_SLICES = 8
) (
  input  logic                              clk,
  input  logic                              reset,
  input  logic                              scan_en,
  input  logic                              record_valid,
  input  logic                              record_valid_next,
  input  logic [291:0]                      record_data,
  output logic                              send_ok,
  output logic                              send_ok_next,
  output logic [NUM_SLICES-1:0]             bc_valid,
  output logic [NUM_SLICES-1:0][291:0]      bc_data,
  input  logic [NUM_SLICES-1:0]             bc_credit,
  output logic [NUM_SLICES-1:0]             bc_owed
);

  // One spine register per pair of slice columns
  localparam int COLUMNS = NUM_SLICES / 2;
  localparam int GROUPS = (COLUMNS + 1) / 2;

  logic                  gated_clk;
  logic                  gate_enable;
  logic                  send;
  logic [NUM_SLICES-1:0] credit_returned;
  logic [2:0]            credits [NUM_SLICES];
  logic [2:0]            credits_next [NUM_SLICES];
  logic [NUM_SLICES-1:0] credit_left;
  logic [NUM_SLICES-1:0] credit_owed;
  logic [NUM_SLICES-1:0] credit_out;
  logic [GROUPS-1:0]     group_valid;
  logic [291:0]          group_data [GROUPS];

  // Send a record only when every slice has a credit
  assign send = record_valid & send_ok;

  for (genvar i = 0; i < NUM_SLICES; i++) begin : g_credit
    assign credits_next[i] = credits[i] - {2'd0, send} + {2'd0, credit_returned[i]};
    assign credit_left[i] = credits_next[i] != 3'd0;
    assign credit_owed[i] = credits_next[i] != 3'd4;
    assign credit_out[i] = credits[i] != 3'd4;
  end

  // Slice i has a record in flight or a credit to return in this cycle or the next
  assign bc_owed = credit_owed | credit_out;

  assign send_ok_next = &credit_left;

  // Gate while no record is queued or in flight and no credit is owed
  always_ff @(posedge clk) begin
    if (reset) begin
      gate_enable <= 1'b1;
    end else begin
      gate_enable <= record_valid_next | send | (|credit_owed);
    end
  end

  clk_gate u_clk_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Count the credits; returns come through one register
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      credit_returned <= '0;
      send_ok <= 1'b1;
      for (int i = 0; i < NUM_SLICES; i++) begin
        credits[i] <= 3'd4;
      end
    end else begin
      credit_returned <= bc_credit;
      send_ok <= send_ok_next;
      for (int i = 0; i < NUM_SLICES; i++) begin
        credits[i] <= credits_next[i];
      end
    end
  end

  // Drive the record along the spine
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      group_valid <= '0;
    end else begin
      group_valid <= {GROUPS{send}};
    end
  end

  // Load the data whenever the gate is open; the slices take them only with bc_valid
  always_ff @(posedge gated_clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      group_data[g] <= record_data;
    end
  end

  for (genvar i = 0; i < NUM_SLICES; i++) begin : g_slice
    assign bc_valid[i] = group_valid[(i % COLUMNS) / 2];
    assign bc_data[i] = group_data[(i % COLUMNS) / 2];
  end

endmodule
