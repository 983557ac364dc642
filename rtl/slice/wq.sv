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
  output logic [2:0]   count
);

  // The head register drives the write port; three more entries wait behind it
  logic [34:0]  tail_addr [0:2];
  logic [255:0] tail_data [0:2];
  logic [1:0]   tail_read;
  logic [1:0]   tail_write;
  logic [1:0]   tail_count;
  logic         push;
  logic         head_free;
  logic         tail_empty;
  logic         tail_pop;
  logic         tail_push;

  always_comb begin
    push = push_valid && push_ready;
    head_free = !wr_valid || wr_ready;
    tail_empty = tail_count == 2'd0;
    tail_pop = head_free && !tail_empty;
    tail_push = push && !(head_free && tail_empty);
  end

  // Head valid and tail pointers
  always_ff @(posedge clk) begin
    if (reset) begin
      wr_valid <= 1'b0;
      tail_read <= 2'd0;
      tail_write <= 2'd0;
      tail_count <= 2'd0;
    end else begin
      if (head_free) begin
        wr_valid <= !tail_empty || push;
      end
      if (tail_pop) begin
        tail_read <= (tail_read == 2'd2) ? 2'd0 : tail_read + 2'd1;
      end
      if (tail_push) begin
        tail_write <= (tail_write == 2'd2) ? 2'd0 : tail_write + 2'd1;
      end
      tail_count <= tail_count + {1'b0, tail_push} - {1'b0, tail_pop};
    end
  end

  // Load the head from the oldest tail entry, else straight from the push
  always_ff @(posedge clk) begin
    if (head_free) begin
      if (!tail_empty) begin
        wr_addr <= tail_addr[tail_read];
        wr_data <= tail_data[tail_read];
      end else begin
        wr_addr <= push_addr;
        wr_data <= push_data;
      end
    end
    if (tail_push) begin
      tail_addr[tail_write] <= push_addr;
      tail_data[tail_write] <= push_data;
    end
  end

  assign push_ready = tail_count != 2'd3;
  assign count = {2'b00, wr_valid} + {1'b0, tail_count};

endmodule
