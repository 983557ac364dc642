// Core reset sequence
module rst_ctl #(
  parameter int NUM_SLICES = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  por_n,
  input  logic                  test_mode,
  input  logic                  axi_idle,
  input  logic [NUM_SLICES-1:0] slice_reset_done,
  output logic                  core_stop,
  output logic                  axi_clear,
  output logic                  top_reset,
  output logic [NUM_SLICES-1:0] slice_reset
);

  localparam logic [1:0] RUN = 2'd0;
  localparam logic [1:0] DRAIN = 2'd1;
  localparam logic [1:0] RESET = 2'd2;
  localparam logic [1:0] WAIT = 2'd3;

  logic                  rst_sync_n;
  logic                  por_sync_n;
  logic                  rst_request;
  logic                  por_request;
  logic [1:0]            state;
  logic [1:0]            state_next;
  logic [5:0]            count;
  logic [5:0]            count_next;
  logic                  internal_reset;
  logic [NUM_SLICES-1:0] done_seen;
  logic                  all_done;

  // Synchronize the reset ports; test mode takes the raw ports
  sync_2ff u_rst_sync (
    .clk   (clk),
    .reset (1'b0),
    .d     (rst_n),
    .q     (rst_sync_n)
  );

  sync_2ff u_por_sync (
    .clk   (clk),
    .reset (1'b0),
    .d     (por_n),
    .q     (por_sync_n)
  );

  assign rst_request = test_mode ? !rst_n : !rst_sync_n;
  assign por_request = test_mode ? !por_n : !por_sync_n;

  // Clear the AXI valids at the edge that latches the power-on request, before the L2 leaves reset
  assign axi_clear = por_request;

  // Step the sequence; the state holds the request until the end
  always_comb begin
    state_next = state;
    count_next = count;
    if (por_request) begin
      state_next = RESET;
      count_next = 6'd0;
    end else begin
      case (state)
        RUN: begin
          if (rst_request) begin
            state_next = DRAIN;
          end
        end
        DRAIN: begin
          if (axi_idle) begin
            state_next = RESET;
            count_next = 6'd0;
          end
        end
        RESET: begin
          if (rst_request) begin
            count_next = 6'd0;
          end else if (count == 6'd63) begin
            state_next = WAIT;
          end else begin
            count_next = count + 6'd1;
          end
        end
        default: begin
          if (rst_request) begin
            state_next = RESET;
            count_next = 6'd0;
          end else if (all_done) begin
            state_next = RUN;
          end
        end
      endcase
    end
  end

  // Sequence registers; power-on reset restarts them
  always_ff @(posedge clk) begin
    state <= state_next;
    count <= count_next;
    core_stop <= state_next != RUN;
    internal_reset <= state_next == RESET;
  end

  // Pipeline the reset to the top and then to the slices
  always_ff @(posedge clk) begin
    top_reset <= internal_reset;
    slice_reset <= {NUM_SLICES{top_reset}};
  end

  // Gather the slices' reports
  always_ff @(posedge clk) begin
    done_seen <= slice_reset_done;
    all_done <= &done_seen;
  end

endmodule
