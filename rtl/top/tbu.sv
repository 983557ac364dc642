// Tile binning unit, top level
module tbu #(
  parameter int NUM_SLICES = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         por_n,
  input  logic         pclk,
  input  logic         presetn,
  input  logic         scan_en,
  input  logic         test_mode,
  // The top's own chains are stitched in the flow
  // verilator lint_off UNUSEDSIGNAL
  input  logic [16*NUM_SLICES+15:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [16*NUM_SLICES+15:0] scan_out,
  input  logic         prim_valid,
  output logic         prim_ready,
  // Reserved bits and draw_id are not used
  // verilator lint_off UNUSEDSIGNAL
  input  logic [255:0] prim_data,
  // verilator lint_on UNUSEDSIGNAL
  output logic         m_axi_awvalid,
  input  logic         m_axi_awready,
  output logic [39:0]  m_axi_awaddr,
  output logic [3:0]   m_axi_awid,
  output logic [7:0]   m_axi_awlen,
  output logic [2:0]   m_axi_awsize,
  output logic [1:0]   m_axi_awburst,
  output logic         m_axi_wvalid,
  input  logic         m_axi_wready,
  output logic [255:0] m_axi_wdata,
  output logic [31:0]  m_axi_wstrb,
  output logic         m_axi_wlast,
  input  logic         m_axi_bvalid,
  output logic         m_axi_bready,
  // The unit issues IDs 0 to 7 and single beats: BID[3], RID[3] and RLAST carry nothing
  // verilator lint_off UNUSEDSIGNAL
  input  logic [3:0]   m_axi_bid,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [1:0]   m_axi_bresp,
  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  output logic [39:0]  m_axi_araddr,
  output logic [3:0]   m_axi_arid,
  output logic [7:0]   m_axi_arlen,
  output logic [2:0]   m_axi_arsize,
  output logic [1:0]   m_axi_arburst,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,
  input  logic [255:0] m_axi_rdata,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [3:0]   m_axi_rid,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [1:0]   m_axi_rresp,
  // verilator lint_off UNUSEDSIGNAL
  input  logic         m_axi_rlast,
  // verilator lint_on UNUSEDSIGNAL
  output logic         replay0_valid,
  input  logic         replay0_ready,
  output logic [63:0]  replay0_data,
  output logic         replay1_valid,
  input  logic         replay1_ready,
  output logic [63:0]  replay1_data,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic         apb_irq
);

  // Reset and stop
  logic                             core_stop;
  logic                             axi_clear;
  logic                             top_reset;
  logic [NUM_SLICES-1:0]            slice_reset;
  logic [NUM_SLICES-1:0]            slice_reset_done;
  logic                             write_idle;
  logic                             read_idle;

  // Slice clocks, each gated at the foot of its branch
  logic [NUM_SLICES-1:0]            slice_clk;
  logic                             cmd_issue;
  logic [NUM_SLICES-1:0]            cmd_pending;
  logic [NUM_SLICES-1:0]            slice_bc_owed;

  // Commands and configuration
  logic                             apb_reset;
  logic                             cmd_toggle;
  logic [2:0]                       apb_cmd_code;
  logic [5:0]                       apb_last_column;
  logic [5:0]                       apb_last_row;
  logic [34:0]                      apb_list_base;
  logic [34:0]                      apb_vis_base;
  logic [4:0]                       apb_stride_log2;
  logic                             ack_toggle;
  logic                             done_toggle;
  logic                             pass_active;
  logic                             cmd_valid;
  logic [2:0]                       cmd_code;
  logic [5:0]                       cfg_last_column;
  logic [5:0]                       cfg_last_row;
  logic [34:0]                      cfg_list_base;
  logic [34:0]                      cfg_vis_base;
  logic [4:0]                       cfg_stride_log2;
  logic                             bin_start;
  logic                             replay_active;
  logic [31:0]                      prim_count;
  logic [12:0]                      overflow_count;
  logic [31:0]                      axi_error_count;
  logic [31:0]                      replay_count;
  logic                             write_empty;
  logic                             read_empty;
  logic                             replay_empty;
  logic [1:0]                       replay_accept;

  // Setup and broadcast
  logic                             record_valid;
  logic                             record_valid_next;
  logic                             record_soon;
  logic [291:0]                     record_data;
  logic                             send_ok;
  logic                             send_ok_next;

  // Slice ports
  logic [NUM_SLICES-1:0]            slice_cmd_done;
  logic [NUM_SLICES-1:0]            slice_bc_valid;
  logic [NUM_SLICES-1:0][291:0]     slice_bc_data;
  logic [NUM_SLICES-1:0]            slice_bc_credit;
  logic [NUM_SLICES-1:0]            slice_wr_valid;
  logic [NUM_SLICES-1:0]            slice_wr_ready;
  logic [NUM_SLICES-1:0][34:0]      slice_wr_addr;
  logic [NUM_SLICES-1:0][255:0]     slice_wr_data;
  logic [NUM_SLICES-1:0]            slice_b_valid;
  logic [NUM_SLICES-1:0]            slice_b_error;
  logic [NUM_SLICES-1:0]            slice_rd_valid;
  logic [NUM_SLICES-1:0]            slice_rd_ready;
  logic [NUM_SLICES-1:0][34:0]      slice_rd_addr;
  logic [NUM_SLICES-1:0]            slice_r_valid;
  logic [NUM_SLICES-1:0][2:0]       slice_r_slice;
  logic [NUM_SLICES-1:0][255:0]     slice_r_data;
  logic [NUM_SLICES-1:0]            slice_r_error;
  logic [NUM_SLICES-1:0]            slice_rp_valid;
  logic [NUM_SLICES-1:0]            slice_rp_ready;
  logic [NUM_SLICES-1:0][63:0]      slice_rp_data;
  logic [NUM_SLICES-1:0]            slice_overflow_event;
  logic [NUM_SLICES-1:0]            slice_axi_error_event;

  // AXI addresses in 32-byte lines
  logic [34:0]                      aw_line;
  logic [34:0]                      ar_line;
  logic [2:0]                       aw_slice;
  logic [2:0]                       ar_slice;

  // Reset sequence
  rst_ctl #(
    .NUM_SLICES (NUM_SLICES)
  ) u_rst_ctl (
    .clk              (clk),
    .rst_n            (rst_n),
    .por_n            (por_n),
    .test_mode        (test_mode),
    .axi_idle         (write_idle & read_idle),
    .slice_reset_done (slice_reset_done),
    .core_stop        (core_stop),
    .axi_clear        (axi_clear),
    .top_reset        (top_reset),
    .slice_reset      (slice_reset)
  );

  // APB registers
  apb_regs u_apb_regs (
    .pclk            (pclk),
    .presetn         (presetn),
    .test_mode       (test_mode),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .apb_irq         (apb_irq),
    .apb_reset       (apb_reset),
    .cmd_toggle      (cmd_toggle),
    .cmd_code        (apb_cmd_code),
    .cfg_last_column (apb_last_column),
    .cfg_last_row    (apb_last_row),
    .cfg_list_base   (apb_list_base),
    .cfg_vis_base    (apb_vis_base),
    .cfg_stride_log2 (apb_stride_log2),
    .core_in_reset   (core_stop),
    .pass_active     (pass_active),
    .ack_toggle      (ack_toggle),
    .done_toggle     (done_toggle),
    .prim_count      (prim_count),
    .overflow_count  (overflow_count),
    .axi_error_count (axi_error_count),
    .replay_count    (replay_count)
  );

  // Commands to the slices
  cmd_ctl #(
    .NUM_SLICES (NUM_SLICES)
  ) u_cmd_ctl (
    .clk                   (clk),
    .reset                 (top_reset),
    .core_stop             (core_stop),
    .apb_reset             (apb_reset),
    .cmd_toggle            (cmd_toggle),
    .apb_cmd_code          (apb_cmd_code),
    .apb_last_column       (apb_last_column),
    .apb_last_row          (apb_last_row),
    .apb_list_base         (apb_list_base),
    .apb_vis_base          (apb_vis_base),
    .apb_stride_log2       (apb_stride_log2),
    .ack_toggle            (ack_toggle),
    .done_toggle           (done_toggle),
    .pass_active           (pass_active),
    .cmd_issue             (cmd_issue),
    .cmd_pending           (cmd_pending),
    .cmd_valid             (cmd_valid),
    .cmd_code              (cmd_code),
    .cfg_last_column       (cfg_last_column),
    .cfg_last_row          (cfg_last_row),
    .cfg_list_base         (cfg_list_base),
    .cfg_vis_base          (cfg_vis_base),
    .cfg_stride_log2       (cfg_stride_log2),
    .bin_start             (bin_start),
    .replay_active         (replay_active),
    .slice_cmd_done        (slice_cmd_done),
    .slice_overflow_event  (slice_overflow_event),
    .slice_axi_error_event (slice_axi_error_event),
    .paths_empty           (write_empty & read_empty & replay_empty),
    .replay_accept         (replay_accept),
    .overflow_count        (overflow_count),
    .axi_error_count       (axi_error_count),
    .replay_count          (replay_count)
  );

  // Primitive setup
  setup u_setup (
    .clk               (clk),
    .reset             (top_reset),
    .scan_en           (scan_en),
    .core_stop         (core_stop),
    .bin_start         (bin_start),
    .cfg_last_column   (cfg_last_column),
    .cfg_last_row      (cfg_last_row),
    .prim_valid        (prim_valid),
    .prim_ready        (prim_ready),
    .prim_data         (prim_data[197:0]),
    .prim_count        (prim_count),
    .record_valid      (record_valid),
    .record_valid_next (record_valid_next),
    .record_soon       (record_soon),
    .record_data       (record_data),
    .send_ok           (send_ok),
    .send_ok_next      (send_ok_next)
  );

  // Broadcast to the slices
  bcast #(
    .NUM_SLICES (NUM_SLICES)
  ) u_bcast (
    .clk               (clk),
    .reset             (top_reset),
    .scan_en           (scan_en),
    .record_valid      (record_valid),
    .record_valid_next (record_valid_next),
    .record_data       (record_data),
    .send_ok           (send_ok),
    .send_ok_next      (send_ok_next),
    .bc_valid          (slice_bc_valid),
    .bc_data           (slice_bc_data),
    .bc_credit         (slice_bc_credit),
    .bc_owed           (slice_bc_owed)
  );

  // Writes onto AW and W
  wr_merge #(
    .NUM_SLICES (NUM_SLICES)
  ) u_wr_merge (
    .clk       (clk),
    .reset     (top_reset),
    .scan_en   (scan_en),
    .core_stop (core_stop),
    .axi_clear (axi_clear),
    .wr_valid  (slice_wr_valid),
    .wr_ready  (slice_wr_ready),
    .wr_addr   (slice_wr_addr),
    .wr_data   (slice_wr_data),
    .b_valid   (slice_b_valid),
    .b_error   (slice_b_error),
    .awvalid   (m_axi_awvalid),
    .awready   (m_axi_awready),
    .awaddr    (aw_line),
    .awid      (aw_slice),
    .wvalid    (m_axi_wvalid),
    .wready    (m_axi_wready),
    .wdata     (m_axi_wdata),
    .bvalid    (m_axi_bvalid),
    .bready    (m_axi_bready),
    .bid       (m_axi_bid[2:0]),
    .bresp     (m_axi_bresp),
    .idle      (write_idle),
    .empty     (write_empty)
  );

  // Reads onto AR, R back to the slices
  rd_merge #(
    .NUM_SLICES (NUM_SLICES)
  ) u_rd_merge (
    .clk       (clk),
    .reset     (top_reset),
    .scan_en   (scan_en),
    .core_stop (core_stop),
    .axi_clear (axi_clear),
    .rd_valid  (slice_rd_valid),
    .rd_ready  (slice_rd_ready),
    .rd_addr   (slice_rd_addr),
    .r_valid   (slice_r_valid),
    .r_slice   (slice_r_slice),
    .r_data    (slice_r_data),
    .r_error   (slice_r_error),
    .arvalid   (m_axi_arvalid),
    .arready   (m_axi_arready),
    .araddr    (ar_line),
    .arid      (ar_slice),
    .rvalid    (m_axi_rvalid),
    .rready    (m_axi_rready),
    .rid       (m_axi_rid[2:0]),
    .rdata     (m_axi_rdata),
    .rresp     (m_axi_rresp),
    .idle      (read_idle),
    .empty     (read_empty)
  );

  // Replay records onto the two replay ports
  rp_merge #(
    .NUM_SLICES (NUM_SLICES)
  ) u_rp_merge (
    .clk           (clk),
    .reset         (top_reset),
    .scan_en       (scan_en),
    .core_stop     (core_stop),
    .replay_active (replay_active),
    .rp_valid      (slice_rp_valid),
    .rp_ready      (slice_rp_ready),
    .rp_data       (slice_rp_data),
    .replay0_valid (replay0_valid),
    .replay0_ready (replay0_ready),
    .replay0_data  (replay0_data),
    .replay1_valid (replay1_valid),
    .replay1_ready (replay1_ready),
    .replay1_data  (replay1_data),
    .replay_accept (replay_accept),
    .empty         (replay_empty)
  );

  // Clock gates of the slices' branches
  slice_gates #(
    .NUM_SLICES (NUM_SLICES)
  ) u_slice_gates (
    .clk             (clk),
    .reset           (top_reset),
    .scan_en         (scan_en),
    .core_stop       (core_stop),
    .cmd_issue       (cmd_issue),
    .cmd_valid       (cmd_valid),
    .cmd_pending     (cmd_pending),
    .cmd_done        (slice_cmd_done),
    .record_soon     (record_soon),
    .bc_owed         (slice_bc_owed),
    .wr_valid        (slice_wr_valid),
    .rd_valid        (slice_rd_valid),
    .rp_valid        (slice_rp_valid),
    .b_valid         (slice_b_valid),
    .r_valid         (slice_r_valid),
    .r_slice         (slice_r_slice),
    .axi_busy        (!(write_empty & read_empty)),
    .overflow_event  (slice_overflow_event),
    .axi_error_event (slice_axi_error_event),
    .slice_clk       (slice_clk)
  );

  // Single-beat AXI transfers of one 32-byte line, ID = issuing slice
  assign m_axi_awaddr = {aw_line, 5'd0};
  assign m_axi_awid = {1'b0, aw_slice};
  assign m_axi_awlen = 8'd0;
  assign m_axi_awsize = 3'd5;
  assign m_axi_awburst = 2'd1;
  assign m_axi_wstrb = '1;
  assign m_axi_wlast = 1'b1;
  assign m_axi_araddr = {ar_line, 5'd0};
  assign m_axi_arid = {1'b0, ar_slice};
  assign m_axi_arlen = 8'd0;
  assign m_axi_arsize = 3'd5;
  assign m_axi_arburst = 2'd1;

  // The top's own scan chains are stitched in the flow
  assign scan_out[16*NUM_SLICES +: 16] = 16'd0;

  // Slices
  for (genvar i = 0; i < NUM_SLICES; i++) begin : g_slice
    tbu_slice u_slice (
      .clk             (slice_clk[i]),
      .reset_in        (slice_reset[i]),
      .reset_done      (slice_reset_done[i]),
      .slice_id        (3'(i)),
      .slice_columns   (3'(NUM_SLICES / 2)),
      .scan_en         (scan_en),
      .test_mode       (test_mode),
      .scan_in         (scan_in[16*i +: 16]),
      .scan_out        (scan_out[16*i +: 16]),
      .cfg_list_base   (cfg_list_base),
      .cfg_vis_base    (cfg_vis_base),
      .cfg_stride_log2 (cfg_stride_log2),
      .cmd_valid       (cmd_valid),
      .cmd_code        (cmd_code),
      .cmd_done        (slice_cmd_done[i]),
      .bc_valid        (slice_bc_valid[i]),
      .bc_data         ({28'd0, slice_bc_data[i]}),
      .bc_credit       (slice_bc_credit[i]),
      .wr_valid        (slice_wr_valid[i]),
      .wr_ready        (slice_wr_ready[i]),
      .wr_addr         (slice_wr_addr[i]),
      .wr_data         (slice_wr_data[i]),
      .b_valid         (slice_b_valid[i]),
      .b_error         (slice_b_error[i]),
      .rd_valid        (slice_rd_valid[i]),
      .rd_ready        (slice_rd_ready[i]),
      .rd_addr         (slice_rd_addr[i]),
      .r_valid         (slice_r_valid[i]),
      .r_slice         (slice_r_slice[i]),
      .r_data          (slice_r_data[i]),
      .r_error         (slice_r_error[i]),
      .rp_valid        (slice_rp_valid[i]),
      .rp_ready        (slice_rp_ready[i]),
      .rp_data         (slice_rp_data[i]),
      .overflow_event  (slice_overflow_event[i]),
      .axi_error_event (slice_axi_error_event[i])
    );
  end

endmodule
