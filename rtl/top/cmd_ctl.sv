// Core side of the pass commands
module cmd_ctl #(
  parameter int NUM_SLICES = 8
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  core_stop,
  input  logic                  apb_reset,
  input  logic                  cmd_toggle,
  input  logic [2:0]            apb_cmd_code,
  input  logic [5:0]            apb_last_column,
  input  logic [5:0]            apb_last_row,
  input  logic [34:0]           apb_list_base,
  input  logic [34:0]           apb_vis_base,
  input  logic [4:0]            apb_stride_log2,
  output logic                  ack_toggle,
  output logic                  done_toggle,
  output logic                  pass_active,
  output logic                  cmd_issue,
  output logic [NUM_SLICES-1:0] cmd_pending,
  output logic                  cmd_valid,
  output logic [2:0]            cmd_code,
  output logic [5:0]            cfg_last_column,
  output logic [5:0]            cfg_last_row,
  output logic [34:0]           cfg_list_base,
  output logic [34:0]           cfg_vis_base,
  output logic [4:0]            cfg_stride_log2,
  output logic                  bin_start,
  output logic                  replay_active,
  input  logic [NUM_SLICES-1:0] slice_cmd_done,
  input  logic [NUM_SLICES-1:0] slice_overflow_event,
  input  logic [NUM_SLICES-1:0] slice_axi_error_event,
  input  logic                  paths_empty,
  input  logic [1:0]            replay_accept,
  output logic [12:0]           overflow_count,
  output logic [31:0]           axi_error_count,
  output logic [31:0]           replay_count
);

  localparam logic [2:0] CMD_CLEAR = 3'd1;
  localparam logic [2:0] CMD_BIN = 3'd2;
  localparam logic [2:0] CMD_REPLAY = 3'd5;

  logic                  cmd_sync;
  logic                  apb_reset_sync;
  logic                  cmd_seen;
  logic                  command;
  logic                  cmd_issued;
  logic [NUM_SLICES-1:0] done_event;
  logic [NUM_SLICES-1:0] done_seen;
  logic                  pass_done;
  logic [NUM_SLICES-1:0] overflow_event;
  logic [NUM_SLICES-1:0] axi_error_event;
  logic [3:0]            overflow_sum;
  logic [3:0]            axi_error_sum;

  // Count the ones of the slice events
  function automatic logic [3:0] count_ones(input logic [NUM_SLICES-1:0] bits);
    logic [3:0] sum;
    sum = 4'd0;
    for (int i = 0; i < NUM_SLICES; i++) begin
      sum = sum + {3'd0, bits[i]};
    end
    return sum;
  endfunction

  // Synchronize the command toggle and the APB reset level
  sync_2ff u_cmd_sync (
    .clk   (clk),
    .reset (1'b0),
    .d     (cmd_toggle),
    .q     (cmd_sync)
  );

  sync_2ff u_apb_reset_sync (
    .clk   (clk),
    .reset (1'b0),
    .d     (apb_reset),
    .q     (apb_reset_sync)
  );

  // Receive the command; no command while either side is in reset
  always_ff @(posedge clk) begin
    cmd_seen <= cmd_sync;
  end

  assign command = (cmd_sync != cmd_seen) & !core_stop & !apb_reset_sync;

  // The command raises cmd_valid two edges later, through cmd_issued: the
  // slices' branch gates open on cmd_issue, so that each slice is clocked in
  // the cycle in which cmd_valid is on its pins and in the cycle that takes it
  assign cmd_issue = command;

  // Capture the configuration with the command (held stable by the APB side)
  always_ff @(posedge clk) begin
    if (command) begin
      cmd_code <= apb_cmd_code;
      cfg_last_column <= apb_last_column;
      cfg_last_row <= apb_last_row;
      cfg_list_base <= apb_list_base;
      cfg_vis_base <= apb_vis_base;
      cfg_stride_log2 <= apb_stride_log2;
    end
  end

  // Start the pass in every slice and acknowledge it
  always_ff @(posedge clk) begin
    if (reset) begin
      cmd_issued <= 1'b0;
      cmd_valid <= 1'b0;
      bin_start <= 1'b0;
      ack_toggle <= 1'b0;
    end else begin
      cmd_issued <= command;
      cmd_valid <= cmd_issued;
      bin_start <= cmd_issued & (cmd_code == CMD_BIN);
      if (command) begin
        ack_toggle <= !ack_toggle;
      end
    end
  end

  // Capture the slice events
  always_ff @(posedge clk) begin
    if (reset) begin
      done_event <= '0;
      overflow_event <= '0;
      axi_error_event <= '0;
    end else begin
      done_event <= slice_cmd_done;
      overflow_event <= slice_overflow_event;
      axi_error_event <= slice_axi_error_event;
    end
  end

  // Finish the pass when every slice is done and the top's request and replay paths are empty
  assign pass_done = pass_active & (&done_seen) & paths_empty & !core_stop;

  always_ff @(posedge clk) begin
    if (reset) begin
      done_seen <= '0;
      pass_active <= 1'b0;
      replay_active <= 1'b0;
      done_toggle <= 1'b0;
    end else if (command) begin
      done_seen <= '0;
      pass_active <= 1'b1;
      replay_active <= apb_cmd_code == CMD_REPLAY;
    end else begin
      done_seen <= done_seen | done_event;
      if (pass_done) begin
        pass_active <= 1'b0;
        replay_active <= 1'b0;
        done_toggle <= !done_toggle;
      end
    end
  end

  // Slice i has the pass's command and its cmd_done has not come back
  assign cmd_pending = {NUM_SLICES{pass_active}} & ~done_seen;

  // Count overflows, AXI errors and replayed records
  assign overflow_sum = count_ones(overflow_event);
  assign axi_error_sum = count_ones(axi_error_event);

  always_ff @(posedge clk) begin
    if (reset) begin
      overflow_count <= 13'd0;
      axi_error_count <= 32'd0;
      replay_count <= 32'd0;
    end else begin
      if (command & (apb_cmd_code == CMD_CLEAR)) begin
        overflow_count <= 13'd0;
        axi_error_count <= 32'd0;
      end else begin
        overflow_count <= overflow_count + {9'd0, overflow_sum};
        axi_error_count <= axi_error_count + {28'd0, axi_error_sum};
      end
      if (command & (apb_cmd_code == CMD_REPLAY)) begin
        replay_count <= 32'd0;
      end else begin
        replay_count <= replay_count + {31'd0, replay_accept[0]} + {31'd0, replay_accept[1]};
      end
    end
  end

endmodule
