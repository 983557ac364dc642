// Clock gates of the slices' branches at the spine
//
// One gate a slice, at the foot of its branch on the spine trunk, stops the
// slice's whole clock while the slice has nothing to do. The enable of slice
// i is registered; the flow places the register beside its gate and clocks it
// from a balanced leaf of the top's tree, so that the term logic has a whole
// cycle and only the register-to-gate wire sees the gate's early clock.
//
// The gate passes the edge that ends cycle t when the register holds 1 in
// cycle t, that is when a term held in cycle t-1. Each term is taken early
// enough that slice i is clocked in every cycle in which a transfer is on its
// pins, in the cycle that takes it, and in the cycle after its last term
// ends: a transfer that a top register raises in cycle t is foreseen in cycle
// t-2 (the command from its issue, a broadcast record from the last setup
// stage, a response from the transfer queued or outstanding at the top); a
// signal that the slice drives changed at an edge the slice took, and its
// term holds while it is high. The terms hold wherever the plan's rule holds,
// and sometimes more: the AXI term clocks every slice while any transfer is
// queued or outstanding at the top, since the top counts transfers by port
// and not by slice.
module slice_gates #(
  parameter int NUM_SLICES = 8
) (
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       scan_en,
  input  logic                       core_stop,
  input  logic                       cmd_issue,
  input  logic                       cmd_valid,
  input  logic [NUM_SLICES-1:0]      cmd_pending,
  input  logic [NUM_SLICES-1:0]      cmd_done,
  input  logic                       record_soon,
  input  logic [NUM_SLICES-1:0]      bc_owed,
  input  logic [NUM_SLICES-1:0]      wr_valid,
  input  logic [NUM_SLICES-1:0]      rd_valid,
  input  logic [NUM_SLICES-1:0]      rp_valid,
  input  logic [NUM_SLICES-1:0]      b_valid,
  input  logic [NUM_SLICES-1:0]      r_valid,
  input  logic [NUM_SLICES-1:0][2:0] r_slice,
  input  logic                       axi_busy,
  input  logic [NUM_SLICES-1:0]      overflow_event,
  input  logic [NUM_SLICES-1:0]      axi_error_event,
  output logic [NUM_SLICES-1:0]      slice_clk
);

  logic [NUM_SLICES-1:0] reset_term;
  logic [NUM_SLICES-1:0] command_term;
  logic [NUM_SLICES-1:0] broadcast_term;
  logic [NUM_SLICES-1:0] request_term;
  logic [NUM_SLICES-1:0] response_term;
  logic [NUM_SLICES-1:0] event_term;
  logic [NUM_SLICES-1:0] enable_next;
  logic [NUM_SLICES-1:0] enable;

  for (genvar i = 0; i < NUM_SLICES; i++) begin : g_term
    // Core reset, and the wait for every slice's reset_done: core_stop is high
    assign reset_term[i] = core_stop;

    // The command: issued (cmd_valid rises two edges later), on the pins, and
    // until the slice's cmd_done has come back through the top's registers;
    // the configuration pins change only with a command
    assign command_term[i] = cmd_issue | cmd_valid | cmd_pending[i] | cmd_done[i];

    // A record in setup's last stage or waiting to be sent, a record sent this
    // cycle or in flight, or a credit not yet back
    assign broadcast_term[i] = record_soon | bc_owed[i];

    // A request held on the slice's write, read or replay port
    assign request_term[i] = wr_valid[i] | rd_valid[i] | rp_valid[i];

    // A write response or read beat for the slice on its pins, or any AXI
    // transfer queued or outstanding at the top, whose response comes later
    assign response_term[i] = b_valid[i] | (r_valid[i] & (r_slice[i] == 3'(i))) | axi_busy;

    // An event output still high: it must be clocked to fall
    assign event_term[i] = overflow_event[i] | axi_error_event[i];

    assign enable_next[i] = reset_term[i]
                          | command_term[i]
                          | broadcast_term[i]
                          | request_term[i]
                          | response_term[i]
                          | event_term[i];
  end

  // Enable registers, open in reset
  always_ff @(posedge clk) begin
    if (reset) begin
      enable <= '1;
    end else begin
      enable <= enable_next;
    end
  end

  // Branch gates; shift mode opens every gate
  for (genvar i = 0; i < NUM_SLICES; i++) begin : g_gate
    clk_gate u_clk_gate (
      .clk         (clk),
      .enable      (enable[i]),
      .test_enable (scan_en),
      .gated_clk   (slice_clk[i])
    );
  end

endmodule
