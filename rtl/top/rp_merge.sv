// Replay merge: even slices onto replay0, odd slices onto replay1
module rp_merge #(
  parameter int NUM_SLICES = 8
) (
  input  logic                         clk,
  input  logic                         reset,
  input  logic                         scan_en,
  input  logic                         core_stop,
  input  logic                         replay_active,
  input  logic [NUM_SLICES-1:0]        rp_valid,
  output logic [NUM_SLICES-1:0]        rp_ready,
  input  logic [NUM_SLICES-1:0][63:0]  rp_data,
  output logic                         replay0_valid,
  input  logic                         replay0_ready,
  output logic [63:0]                  replay0_data,
  output logic                         replay1_valid,
  input  logic                         replay1_ready,
  output logic [63:0]                  replay1_data,
  output logic [1:0]                   replay_accept,
  output logic                         empty
);

  // Slice s feeds port s mod 2 as its input s div 2
  localparam int PORT_SLICES = NUM_SLICES / 2;
  localparam int INDEX_BITS = $clog2(PORT_SLICES);

  logic                          gated_clk;
  logic                          gate_enable;

  // Spine stage: a register and a skid entry per slice
  logic [NUM_SLICES-1:0]         main_valid;
  logic [63:0]                   main_data [NUM_SLICES];
  logic [NUM_SLICES-1:0]         skid_valid;
  logic [NUM_SLICES-1:0]         skid_valid_next;
  logic [63:0]                   skid_data [NUM_SLICES];
  logic [NUM_SLICES-1:0]         main_free;
  logic [NUM_SLICES-1:0]         take;

  // Merge register, output register and output skid entry per port
  logic [1:0]                    port_ready;
  logic [1:0]                    merge_valid;
  logic [63:0]                   merge_data [2];
  logic [1:0]                    out_valid;
  logic [63:0]                   out_data [2];
  logic [1:0]                    held_valid;
  logic [63:0]                   held_data [2];

  assign port_ready = {replay1_ready, replay0_ready};
  assign replay0_valid = out_valid[0];
  assign replay1_valid = out_valid[1];
  assign replay0_data = out_data[0];
  assign replay1_data = out_data[1];

  // Gate while no replay pass runs
  always_ff @(posedge clk) begin
    if (reset) begin
      gate_enable <= 1'b1;
    end else begin
      gate_enable <= replay_active;
    end
  end

  clk_gate u_clk_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Capture the slice records; ready stays registered through the skid entry
  for (genvar s = 0; s < NUM_SLICES; s++) begin : g_capture
    logic accepted;

    assign accepted = rp_valid[s] & rp_ready[s];
    assign main_free[s] = !main_valid[s] | take[s];
    assign skid_valid_next[s] = skid_valid[s] ? !main_free[s] : accepted & !main_free[s];

    always_ff @(posedge gated_clk) begin
      if (reset) begin
        main_valid[s] <= 1'b0;
        skid_valid[s] <= 1'b0;
        rp_ready[s] <= 1'b0;
      end else begin
        if (main_free[s]) begin
          main_valid[s] <= skid_valid[s] | accepted;
        end
        skid_valid[s] <= skid_valid_next[s];
        rp_ready[s] <= !skid_valid_next[s] & replay_active;
      end
    end

    always_ff @(posedge gated_clk) begin
      if (main_free[s]) begin
        main_data[s] <= skid_valid[s] ? skid_data[s] : rp_data[s];
      end
      if (!skid_valid[s]) begin
        skid_data[s] <= rp_data[s];
      end
    end
  end

  // Merge each port's slices round robin, one record a cycle
  for (genvar p = 0; p < 2; p++) begin : g_port
    logic [PORT_SLICES-1:0] request;
    logic [PORT_SLICES-1:0] grant;
    logic [INDEX_BITS-1:0]  last;
    logic [INDEX_BITS-1:0]  chosen;
    logic                   found;
    logic [63:0]            chosen_data;
    logic                   out_free;
    logic                   move;
    logic                   merge_free;
    logic                   held_valid_next;

    for (genvar k = 0; k < PORT_SLICES; k++) begin : g_request
      assign request[k] = main_valid[2*k+p];
      assign take[2*k+p] = grant[k] & merge_free;
    end

    // Grant the first requester after the last one served
    always_comb begin
      grant = '0;
      chosen = last;
      found = 1'b0;
      for (int offset = 1; offset <= PORT_SLICES; offset++) begin
        if (!found & request[(32'(last) + offset) % PORT_SLICES]) begin
          found = 1'b1;
          chosen = INDEX_BITS'((32'(last) + offset) % PORT_SLICES);
          grant[(32'(last) + offset) % PORT_SLICES] = 1'b1;
        end
      end
    end

    always_comb begin
      chosen_data = main_data[p];
      for (int k = 0; k < PORT_SLICES; k++) begin
        if (grant[k]) begin
          chosen_data = main_data[2*k+p];
        end
      end
    end

    // The merge register moves on while the skid entry is empty, so its ready stays registered
    assign out_free = !out_valid[p] | port_ready[p];
    assign move = merge_valid[p] & !held_valid[p];
    assign merge_free = !merge_valid[p] | move;
    assign held_valid_next = held_valid[p] ? !out_free : move & !out_free;

    always_ff @(posedge gated_clk) begin
      if (reset) begin
        merge_valid[p] <= 1'b0;
        held_valid[p] <= 1'b0;
        out_valid[p] <= 1'b0;
        replay_accept[p] <= 1'b0;
        last <= '0;
      end else begin
        if (merge_free) begin
          merge_valid[p] <= |request;
        end
        if (found & merge_free) begin
          last <= chosen;
        end
        held_valid[p] <= held_valid_next;
        // The port closes while the core stops
        if (out_free) begin
          out_valid[p] <= (held_valid[p] | move) & !core_stop;
        end else begin
          out_valid[p] <= !core_stop;
        end
        replay_accept[p] <= out_valid[p] & port_ready[p];
      end
    end

    always_ff @(posedge gated_clk) begin
      if (merge_free) begin
        merge_data[p] <= chosen_data;
      end
      if (!held_valid[p]) begin
        held_data[p] <= merge_data[p];
      end
      if (out_free) begin
        out_data[p] <= held_valid[p] ? held_data[p] : merge_data[p];
      end
    end
  end

  assign empty = !(|main_valid) & !(|skid_valid) & !(|merge_valid) & !(|held_valid) & !(|out_valid);

endmodule
