// Line write queue
module wq (
  input  logic         clk,
  input  logic         reset,
  input  logic         push_valid,
  output logic         push_ready,
  input  logic [34:0]  push_addr,
  input  logic [255:0] push_data,
  output logic         wr_valid,
  input  logic         wr_ready,
  output logic [34:0]  wr_addr,
  output logic [255:0] wr_data,
  output logic [1:0]   count
);

  // The head entry drives the write port
  logic         tail_valid;
  logic [34:0]  tail_addr;
  logic [255:0] tail_data;
  logic         push;
  logic         head_free;

  always_comb begin
    push = push_valid && push_ready;
    head_free = !wr_valid || wr_ready;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      wr_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else if (head_free) begin
      wr_valid <= tail_valid || push;
      tail_valid <= 1'b0;
    end else if (push) begin
      tail_valid <= 1'b1;
    end
  end

  // Load data before the late push decision is known
  always_ff @(posedge clk) begin
    if (head_free) begin
      if (tail_valid) begin
        wr_addr <= tail_addr;
        wr_data <= tail_data;
      end else begin
        wr_addr <= push_addr;
        wr_data <= push_data;
      end
    end
    if (!head_free && !tail_valid) begin
      tail_addr <= push_addr;
      tail_data <= push_data;
    end
  end

  assign push_ready = !tail_valid;
  assign count = {wr_valid && tail_valid, wr_valid != tail_valid};

endmodule
