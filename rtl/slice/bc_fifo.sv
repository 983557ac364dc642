// Broadcast record FIFO
module bc_fifo (
  input  logic         clk,
  input  logic         reset,
  input  logic         push,
  input  logic [302:0] push_data,
  output logic         head_valid,
  output logic [302:0] head_data,
  input  logic         pop
);

  // Entry 0 is the head; bcast never sends without a credit
  logic [302:0] entry [4];
  logic [2:0]   count;
  logic [2:0]   write_index;

  assign write_index = count - {2'b00, pop};

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (push && write_index == 3'(i)) begin
        entry[i] <= push_data;
      end else if (pop && i < 3) begin
        entry[i] <= entry[(i + 1) % 4];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      count <= 3'd0;
    end else begin
      count <= count + {2'b00, push} - {2'b00, pop};
    end
  end

  assign head_valid = count != 3'd0;
  assign head_data = entry[0];

endmodule
