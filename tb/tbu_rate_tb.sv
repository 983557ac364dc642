// Binning stream testbench: the primitive stream offered in every cycle of the bin pass, for the
// binning rate runs and for core resets in the stream
module tbu_rate_tb #(
  parameter int NUM_SLICES = 8
);

  timeunit 1ns;
  timeprecision 1ps;

  // The parameter NUM_SLICES hides the package's, which is fixed at 8
  import tb_pkg::*;

  // Most cycles a primitive that the specification allows
  localparam real RATE_LIMIT = 2.0;

  // Resets in the stream: each kind of reset at this many cycle offsets
  localparam int RESET_OFFSETS = 20;

  // Clocks
  logic clk;
  logic pclk;

  tb_clock u_clk (.clk(clk));
  tb_clock u_pclk (.clk(pclk));

  // Resets and test inputs
  logic rst_n = 1'b0;
  logic por_n = 1'b0;
  logic presetn = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [16*NUM_SLICES+15:0] scan_in = '0;
  logic [16*NUM_SLICES+15:0] scan_out;

  // Ports of the unit
  logic         prim_valid;
  logic         prim_ready;
  logic [255:0] prim_data;
  logic         m_axi_awvalid;
  logic         m_axi_awready;
  logic [39:0]  m_axi_awaddr;
  logic [3:0]   m_axi_awid;
  logic [7:0]   m_axi_awlen;
  logic [2:0]   m_axi_awsize;
  logic [1:0]   m_axi_awburst;
  logic         m_axi_wvalid;
  logic         m_axi_wready;
  logic [255:0] m_axi_wdata;
  logic [31:0]  m_axi_wstrb;
  logic         m_axi_wlast;
  logic         m_axi_bvalid;
  logic         m_axi_bready;
  logic [3:0]   m_axi_bid;
  logic [1:0]   m_axi_bresp;
  logic         m_axi_arvalid;
  logic         m_axi_arready;
  logic [39:0]  m_axi_araddr;
  logic [3:0]   m_axi_arid;
  logic [7:0]   m_axi_arlen;
  logic [2:0]   m_axi_arsize;
  logic [1:0]   m_axi_arburst;
  logic         m_axi_rvalid;
  logic         m_axi_rready;
  logic [255:0] m_axi_rdata;
  logic [3:0]   m_axi_rid;
  logic [1:0]   m_axi_rresp;
  logic         m_axi_rlast;
  logic         replay0_valid;
  logic         replay0_ready;
  logic [63:0]  replay0_data;
  logic         replay1_valid;
  logic         replay1_ready;
  logic [63:0]  replay1_data;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         apb_irq;

  tbu #(
    .NUM_SLICES (NUM_SLICES)
  ) dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .por_n         (por_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .prim_valid    (prim_valid),
    .prim_ready    (prim_ready),
    .prim_data     (prim_data),
    .m_axi_awvalid (m_axi_awvalid),
    .m_axi_awready (m_axi_awready),
    .m_axi_awaddr  (m_axi_awaddr),
    .m_axi_awid    (m_axi_awid),
    .m_axi_awlen   (m_axi_awlen),
    .m_axi_awsize  (m_axi_awsize),
    .m_axi_awburst (m_axi_awburst),
    .m_axi_wvalid  (m_axi_wvalid),
    .m_axi_wready  (m_axi_wready),
    .m_axi_wdata   (m_axi_wdata),
    .m_axi_wstrb   (m_axi_wstrb),
    .m_axi_wlast   (m_axi_wlast),
    .m_axi_bvalid  (m_axi_bvalid),
    .m_axi_bready  (m_axi_bready),
    .m_axi_bid     (m_axi_bid),
    .m_axi_bresp   (m_axi_bresp),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (m_axi_arready),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arid    (m_axi_arid),
    .m_axi_arlen   (m_axi_arlen),
    .m_axi_arsize  (m_axi_arsize),
    .m_axi_arburst (m_axi_arburst),
    .m_axi_rvalid  (m_axi_rvalid),
    .m_axi_rready  (m_axi_rready),
    .m_axi_rdata   (m_axi_rdata),
    .m_axi_rid     (m_axi_rid),
    .m_axi_rresp   (m_axi_rresp),
    .m_axi_rlast   (m_axi_rlast),
    .replay0_valid (replay0_valid),
    .replay0_ready (replay0_ready),
    .replay0_data  (replay0_data),
    .replay1_valid (replay1_valid),
    .replay1_ready (replay1_ready),
    .replay1_data  (replay1_data),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .apb_irq       (apb_irq)
  );

  // Bench state: what the unit may do at its ports now
  logic checks_on = 1'b0;
  logic l2_reset = 1'b1;
  int pass_code = CMD_NONE;
  int write_pass = CMD_NONE;
  logic irq_expected = 1'b0;
  logic pass_ended = 1'b0;
  logic request_grace = 1'b0;
  logic aw_allowed;
  logic ar_allowed;
  logic replay_expected;

  // Once the done interrupt of a pass has risen, that pass makes no more requests or records;
  // in the first cycles of a core reset, requests decided before it may still appear
  assign aw_allowed = request_grace
                      || (!pass_ended && (pass_code == CMD_BIN || pass_code == CMD_FLUSH || pass_code == CMD_VISIBILITY));
  assign ar_allowed = request_grace || (!pass_ended && (pass_code == CMD_VISIBILITY || pass_code == CMD_REPLAY));
  assign replay_expected = request_grace || (!pass_ended && pass_code == CMD_REPLAY);

  // Components
  tb_apb_master u_apb (
    .pclk    (pclk),
    .presetn (presetn),
    .psel    (apb_psel),
    .penable (apb_penable),
    .pwrite  (apb_pwrite),
    .paddr   (apb_paddr),
    .pwdata  (apb_pwdata),
    .prdata  (apb_prdata),
    .pready  (apb_pready),
    .pslverr (apb_pslverr)
  );

  tb_prim_source u_source (
    .clk        (clk),
    .prim_valid (prim_valid),
    .prim_ready (prim_ready),
    .prim_data  (prim_data)
  );

  tb_axi_memory u_memory (
    .clk           (clk),
    .l2_reset      (l2_reset),
    .m_axi_awvalid (m_axi_awvalid),
    .m_axi_awready (m_axi_awready),
    .m_axi_awaddr  (m_axi_awaddr),
    .m_axi_awid    (m_axi_awid),
    .m_axi_wvalid  (m_axi_wvalid),
    .m_axi_wready  (m_axi_wready),
    .m_axi_wdata   (m_axi_wdata),
    .m_axi_bvalid  (m_axi_bvalid),
    .m_axi_bready  (m_axi_bready),
    .m_axi_bid     (m_axi_bid),
    .m_axi_bresp   (m_axi_bresp),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (m_axi_arready),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arid    (m_axi_arid),
    .m_axi_rvalid  (m_axi_rvalid),
    .m_axi_rready  (m_axi_rready),
    .m_axi_rdata   (m_axi_rdata),
    .m_axi_rid     (m_axi_rid),
    .m_axi_rresp   (m_axi_rresp),
    .m_axi_rlast   (m_axi_rlast)
  );

  tb_axi_checker u_checker (
    .clk           (clk),
    .checks_on     (checks_on),
    .aw_allowed    (aw_allowed),
    .ar_allowed    (ar_allowed),
    .m_axi_awvalid (m_axi_awvalid),
    .m_axi_awready (m_axi_awready),
    .m_axi_awaddr  (m_axi_awaddr),
    .m_axi_awid    (m_axi_awid),
    .m_axi_awlen   (m_axi_awlen),
    .m_axi_awsize  (m_axi_awsize),
    .m_axi_awburst (m_axi_awburst),
    .m_axi_wvalid  (m_axi_wvalid),
    .m_axi_wready  (m_axi_wready),
    .m_axi_wdata   (m_axi_wdata),
    .m_axi_wstrb   (m_axi_wstrb),
    .m_axi_wlast   (m_axi_wlast),
    .m_axi_bvalid  (m_axi_bvalid),
    .m_axi_bready  (m_axi_bready),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (m_axi_arready),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arid    (m_axi_arid),
    .m_axi_arlen   (m_axi_arlen),
    .m_axi_arsize  (m_axi_arsize),
    .m_axi_arburst (m_axi_arburst),
    .m_axi_rvalid  (m_axi_rvalid),
    .m_axi_rready  (m_axi_rready)
  );

  tb_write_scoreboard u_writes (
    .clk           (clk),
    .checks_on     (checks_on),
    .pass_code     (3'(write_pass)),
    .m_axi_awvalid (m_axi_awvalid),
    .m_axi_awready (m_axi_awready),
    .m_axi_awaddr  (m_axi_awaddr),
    .m_axi_awid    (m_axi_awid),
    .m_axi_wvalid  (m_axi_wvalid),
    .m_axi_wready  (m_axi_wready),
    .m_axi_wdata   (m_axi_wdata),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (m_axi_arready),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arid    (m_axi_arid)
  );

  tb_replay_sink u_sink0 (
    .clk         (clk),
    .checks_on   (checks_on),
    .hold_exempt (1'b0),
    .valid       (replay0_valid),
    .ready       (replay0_ready),
    .data        (replay0_data)
  );

  tb_replay_sink u_sink1 (
    .clk         (clk),
    .checks_on   (checks_on),
    .hold_exempt (1'b0),
    .valid       (replay1_valid),
    .ready       (replay1_ready),
    .data        (replay1_data)
  );

  tb_replay_scoreboard u_records (
    .clk             (clk),
    .checks_on       (checks_on),
    .replay_expected (replay_expected),
    .valid0          (replay0_valid),
    .ready0          (replay0_ready),
    .data0           (replay0_data),
    .valid1          (replay1_valid),
    .ready1          (replay1_ready),
    .data1           (replay1_data)
  );

  tb_watchdog u_watchdog (
    .clk           (clk),
    .prim_valid    (prim_valid),
    .prim_ready    (prim_ready),
    .m_axi_awvalid (m_axi_awvalid),
    .m_axi_awready (m_axi_awready),
    .m_axi_wvalid  (m_axi_wvalid),
    .m_axi_wready  (m_axi_wready),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (m_axi_arready),
    .m_axi_rvalid  (m_axi_rvalid),
    .m_axi_bvalid  (m_axi_bvalid),
    .replay0_valid (replay0_valid),
    .replay0_ready (replay0_ready),
    .replay1_valid (replay1_valid),
    .replay1_ready (replay1_ready),
    .apb_irq       (apb_irq)
  );

  // Count cycles between rising edges, so that every edge reads one value
  always @(negedge clk) begin
    cycle <= cycle + 1;
  end

  // Check the interrupt against the passes that may end now
  logic irq_before = 1'b0;

  always @(posedge pclk) begin
    if (checks_on && presetn && apb_irq && !irq_before && !irq_expected) begin
      error("apb_irq raised with no pass ending");
    end

    // A pass is done only when every write has its B and every read its R
    if (checks_on && presetn && apb_irq && !irq_before && irq_expected) begin
      if (u_memory.outstanding() != 0) begin
        error($sformatf("apb_irq raised with %0d AXI transfers outstanding", u_memory.outstanding()));
      end
      pass_ended = 1'b1;
    end
    irq_before = apb_irq;
  end

  // Hold the stream at the port in every cycle of the bin pass until its last record is taken
  logic stream_open = 1'b0;
  int stream_gaps = 0;

  always @(posedge clk) begin
    if (stream_open && !u_source.last_accepted && !prim_valid) begin
      stream_gaps++;
    end
  end

  // AW handshakes of the bin pass
  longint aw_first = 0;
  longint aw_last = 0;
  int aw_count = 0;

  always @(posedge clk) begin
    if (checks_on && pass_code == CMD_BIN && m_axi_awvalid && m_axi_awready) begin
      if (aw_count == 0) begin
        aw_first = cycle;
      end
      aw_last = cycle;
      aw_count++;
    end
  end

  // Where the bin pass's last record is when a reset reaches setup, at the first clk edge with
  // top_reset high, whose values the reset clears: 0 to 3 setup's stages, 4 its record
  // register, 5 none of them. Counted for each kind of reset, 0 rst_n and 1 por_n, at the
  // first reset after the test arms the count.
  localparam int PLACES = 6;
  int reset_kind = 0;
  logic place_armed = 1'b0;
  int last_places [2][PLACES] = '{default: '{default: 0}};
  logic top_reset_before = 1'b0;

  function automatic int last_record_place();
    if (dut.u_setup.stage0_valid && dut.u_setup.stage0_data[196]) begin
      return 0;
    end
    if (dut.u_setup.stage1_valid && dut.u_setup.stage1_attributes[28]) begin
      return 1;
    end
    if (dut.u_setup.stage2_valid && dut.u_setup.stage2_attributes[28]) begin
      return 2;
    end
    if (dut.u_setup.stage3_valid && dut.u_setup.stage3_attributes[28]) begin
      return 3;
    end
    if (dut.u_setup.record_valid && dut.u_setup.record_data[290]) begin
      return 4;
    end
    return 5;
  endfunction

  always @(posedge clk) begin
    if (place_armed && dut.top_reset && !top_reset_before) begin
      last_places[reset_kind][last_record_place()]++;
      place_armed = 1'b0;
    end
    top_reset_before = dut.top_reset;
  end

  // Case data; with +stepping=B the expected results come from the case's _b folder where it has one
  string case_name = "";
  string expected_folder = "";
  string stepping = "A";
  logic [31:0] case_cfg [0:CFG_WORDS-1];
  int case_prims = 0;
  int case_writes = 0;
  int case_list_writes = 0;
  int case_records = 0;

  // Progress
  function automatic void note(input string message);
    $display("[%0d] %s", cycle, message);
  endfunction

  // APB accesses
  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    logic slave_error;
    logic aborted;
    u_apb.access(1'b1, address, data, unused, slave_error, aborted);
    if (slave_error || aborted) begin
      error($sformatf("APB write of %08h to %03h failed (pslverr %0d)", data, address, slave_error));
    end
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    logic slave_error;
    logic aborted;
    u_apb.access(1'b0, address, 32'd0, data, slave_error, aborted);
    if (slave_error || aborted) begin
      error($sformatf("APB read of %03h failed", address));
    end
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] value, input string name);
    logic [31:0] data;
    apb_read(address, data);
    if (data !== value) begin
      error($sformatf("%s reads %08h, expected %08h", name, data, value));
    end
  endtask

  // Load a case, the stream of a six-slice unit from its _6 folder, and write its configuration
  task automatic load_case(input string test);
    string folder;
    int handle;
    case_name = (NUM_SLICES == 8) ? test : $sformatf("%s_%0d", test, NUM_SLICES);
    folder = {"tests/cases/", case_name};
    expected_folder = folder;
    if (stepping == "B") begin
      handle = $fopen({folder, "_b/cfg.hex"}, "r");
      if (handle != 0) begin
        $fclose(handle);
        expected_folder = {folder, "_b"};
      end
    end
    for (int i = 0; i < CFG_WORDS; i++) begin
      case_cfg[i] = '0;
    end
    $readmemh({expected_folder, "/cfg.hex"}, case_cfg);
    case_prims = int'(case_cfg[CFG_PRIMS]);
    case_writes = int'(case_cfg[CFG_WRITES]);
    case_list_writes = int'(case_cfg[CFG_LIST_WRITES]);
    case_records = int'(case_cfg[CFG_RECORDS]);
    if (case_prims == 0) begin
      error($sformatf("case %s has no primitives (missing files?)", case_name));
      finish(0);
    end
    if (case_cfg[CFG_BIN_PASSES] != 32'd1) begin
      error($sformatf("case %s has %0d bin passes, the rate runs play one", case_name, case_cfg[CFG_BIN_PASSES]));
      finish(0);
    end
    expected_state_folder = expected_folder;
    expected_state_passes = 1;
    u_source.load(folder, case_prims);
    u_writes.load(expected_folder, case_writes);
    u_records.load(expected_folder, case_records);
    note($sformatf("case %s on %0d slices: %0d primitives, %0d writes (%0d list lines), %0d records", case_name,
                   NUM_SLICES, case_prims, case_writes, case_list_writes, case_records));
    note($sformatf("stepping %s: expected results from %s", stepping, expected_folder));
  endtask

  // Write the case's configuration
  task automatic configure();
    apb_write(REG_SCREEN, case_cfg[CFG_SCREEN]);
    apb_write(REG_LIST_BASE_LO, case_cfg[CFG_LIST_BASE_LO]);
    apb_write(REG_LIST_BASE_HI, case_cfg[CFG_LIST_BASE_HI]);
    apb_write(REG_VIS_BASE_LO, case_cfg[CFG_VIS_BASE_LO]);
    apb_write(REG_VIS_BASE_HI, case_cfg[CFG_VIS_BASE_HI]);
    apb_write(REG_STRIDE_LOG2, case_cfg[CFG_STRIDE_LOG2]);
    apb_write(REG_IRQ_ENABLE, 32'd1);
    expect_register(REG_SCREEN, case_cfg[CFG_SCREEN], "SCREEN");
    expect_register(REG_STRIDE_LOG2, case_cfg[CFG_STRIDE_LOG2], "STRIDE_LOG2");
  endtask

  // Issue a command
  task automatic start_pass(input int code);
    logic [31:0] unused;
    logic slave_error;
    logic aborted;
    pass_code = code;
    write_pass = code;
    pass_ended = 1'b0;
    irq_expected = 1'b1;
    if (code == CMD_BIN) begin
      u_source.start_pass();
      stream_open = 1'b1;
    end
    if (code == CMD_REPLAY) begin
      u_records.arm();
    end
    u_writes.start_reads();
    u_apb.access(1'b1, REG_CMD, 32'(code), unused, slave_error, aborted);
    if (slave_error || aborted) begin
      error($sformatf("command %0d refused", code));
    end
  endtask

  // Issue a command, wait for its done interrupt and check what the bench can see of the pass
  task automatic run_pass(input int code);
    logic [31:0] status;
    longint deadline;
    start_pass(code);

    // Wait for the done interrupt
    deadline = cycle + 50000;
    while (!apb_irq && cycle < deadline) begin
      @(posedge pclk);
    end
    if (!apb_irq) begin
      error($sformatf("pass %0d did not finish in 50000 cycles", code));
      finish(0);
    end
    stream_open = 1'b0;
    if (code == CMD_BIN && !u_source.last_accepted) begin
      error("bin pass ended before its last record was accepted");
    end
    apb_read(REG_STATUS, status);
    if (status[1:0] != 2'b00) begin
      error($sformatf("STATUS %08h after the end of pass %0d", status, code));
    end
    apb_write(REG_IRQ_STATUS, 32'd1);
    expect_register(REG_IRQ_STATUS, 32'd0, "IRQ_STATUS after clearing");
    irq_expected = 1'b0;
    pass_code = CMD_NONE;
    write_pass = CMD_NONE;
    note($sformatf("pass %0d done", code));

    // Every write has its B and every read its R
    if (u_memory.outstanding() != 0) begin
      error($sformatf("pass %0d ended with %0d AXI transfers outstanding", code, u_memory.outstanding()));
    end
    if (u_checker.aw_accepted != u_checker.w_accepted) begin
      error($sformatf("%0d AW and %0d W accepted", u_checker.aw_accepted, u_checker.w_accepted));
    end
    if (code == CMD_VISIBILITY || code == CMD_REPLAY) begin
      u_writes.check_reads(code == CMD_REPLAY);
    end
  endtask

  // Power-on: every reset together, then the L2 always ready and B 1 to 8 cycles after W
  task automatic power_on();
    logic [31:0] status;
    int reads;
    checks_on = 1'b0;
    l2_reset = 1'b1;
    por_n = 1'b0;
    rst_n = 1'b0;
    presetn = 1'b0;
    fork
      begin
        repeat (10) @(posedge clk);
        #0.2;
        por_n = 1'b1;
        rst_n = 1'b1;
        l2_reset = 1'b0;
      end
      begin
        repeat (4) @(posedge pclk);
        #1.0;
        presetn = 1'b1;
      end
    join
    u_memory.aw_ready_pct = 100;
    u_memory.w_ready_pct = 100;
    u_memory.ar_ready_pct = 100;
    u_memory.b_delay_min = 1;
    u_memory.b_delay_max = 8;
    u_memory.r_delay_min = 1;
    u_memory.r_delay_max = 8;
    repeat (8) @(posedge clk);
    repeat (4) @(posedge pclk);
    u_checker.restart();
    u_writes.drop_unpaired();
    checks_on = 1'b1;

    // Wait until the core reports that it has left reset
    status = 32'h2;
    reads = 0;
    while (status[1] && reads < 400) begin
      apb_read(REG_STATUS, status);
      reads++;
    end
    if (status[1]) begin
      error("core stays in reset");
      finish(0);
    end
    expect_register(REG_ID, id_value(stepping), $sformatf("ID of stepping %s", stepping));
    note("out of reset");
  endtask

  // One frame of the loaded case: clear, the bin pass with its records offered from before the
  // command, flush, visibility and replay, every write compared with the model. With measure,
  // the binning rate over the records that the case names is held to RATE_LIMIT.
  task automatic play_frame(input string test, input logic measure);
    logic [31:0] value;
    int first;
    int last;
    real per_prim;
    real aw_spacing;
    u_source.gap_pct = 0;
    u_source.rewind(0);
    u_writes.rearm(case_writes);
    if (u_writes.list_left != case_list_writes) begin
      error($sformatf("case files disagree: %0d list lines expected, %0d loaded", case_list_writes,
                      u_writes.list_left));
    end
    aw_count = 0;
    stream_gaps = 0;

    run_pass(CMD_CLEAR);
    run_pass(CMD_BIN);
    apb_read(REG_PRIM_COUNT, value);
    if (value != 32'(case_prims)) begin
      error($sformatf("PRIM_COUNT %0d, expected %0d", value, case_prims));
    end
    if (stream_gaps != 0) begin
      error($sformatf("prim_valid low in %0d cycles of the bin pass", stream_gaps));
    end

    // Measure over the records that the case names: from record 64, well after the first 22 or
    // so, which fill the pipeline's buffers at one a cycle, to the last record (999), since the
    // drain comes after the last acceptance
    if (measure) begin
      first = int'(case_cfg[CFG_THIN_FIRST]);
      last = int'(case_cfg[CFG_THIN_LAST]);
      per_prim = real'(u_source.accept_cycle[last] - u_source.accept_cycle[first]) / real'(last - first);
      aw_spacing = (aw_count > 1) ? real'(aw_last - aw_first) / real'(aw_count - 1) : 0.0;
      note($sformatf("records %0d to %0d: %0.3f cycles a primitive; %0d list lines written in the bin pass, AW every %0.3f cycles",
                     first, last, per_prim, aw_count, aw_spacing));
      $display("FIGURE %s_cycles_per_prim %0.3f", test, per_prim);
      if (per_prim > RATE_LIMIT) begin
        error($sformatf("%s: %0.3f cycles a primitive, more than %0.1f", test, per_prim, RATE_LIMIT));
      end
    end

    run_pass(CMD_FLUSH);
    if (u_writes.list_left != 0) begin
      error($sformatf("flush ended with %0d list lines not written", u_writes.list_left));
    end
    run_pass(CMD_VISIBILITY);
    if (u_writes.bitmap_left != 0) begin
      error($sformatf("visibility ended with %0d bitmap words not written", u_writes.bitmap_left));
    end

    // The replay scoreboard finds a record's slice for eight slices only
    if (NUM_SLICES == 8) begin
      run_pass(CMD_REPLAY);
      if (u_records.left() != 0) begin
        error($sformatf("replay ended with %0d records missing", u_records.left()));
      end
      apb_read(REG_REPLAYED, value);
      if (value != 32'(case_records)) begin
        error($sformatf("REPLAYED %0d, expected %0d", value, case_records));
      end
    end

    apb_read(REG_OVERFLOWS, value);
    if (value != case_cfg[CFG_OVERFLOWS]) begin
      error($sformatf("OVERFLOWS %0d, expected %0d", value, case_cfg[CFG_OVERFLOWS]));
    end
    apb_read(REG_AXI_ERRORS, value);
    if (value != 32'd0) begin
      error($sformatf("AXI_ERRORS %0d, expected 0", value));
    end
    note($sformatf("%s matches the model: %0d writes and %0d reads, %0d records", case_name, u_writes.writes_seen,
                   u_writes.reads_seen, u_records.received));
  endtask

  // One rate run: the frame from power-on, with the binning rate measured
  task automatic test_rate(input string test);
    power_on();
    load_case(test);
    configure();
    play_frame(test, 1'b1);
  endtask

  // Drop the running pass: the bench expects nothing more of it, and the port may still take
  // records in the next grace_cycles cycles
  task automatic abandon_pass(input int grace_cycles);
    pass_code = CMD_NONE;
    write_pass = CMD_NONE;
    irq_expected = 1'b0;
    pass_ended = 1'b0;
    stream_open = 1'b0;
    u_source.abort(grace_cycles);
    u_records.disarm();
  endtask

  // A core reset alone: rst_n low for three cycles; STATUS must show the core in reset, then out
  // of it, never busy, with no AXI transfer left outstanding
  task automatic core_reset();
    logic [31:0] status;
    logic seen;
    int reads;
    request_grace = 1'b1;
    #0.1;
    rst_n = 1'b0;
    fork
      begin
        repeat (3) @(posedge clk);
        #0.3;
        rst_n = 1'b1;
      end
      begin
        repeat (6) @(posedge clk);
        abandon_pass(0);
        request_grace = 1'b0;
      end
    join
    seen = 1'b0;
    reads = 0;
    status = 32'h2;
    while (reads < 400) begin
      apb_read(REG_STATUS, status);
      reads++;
      if (status[1]) begin
        seen = 1'b1;
        if (status[0]) begin
          error($sformatf("STATUS %08h: busy while the core is in reset", status));
        end
      end
      if (!status[1] && seen) begin
        break;
      end
    end
    if (status[1]) begin
      error("core stays in reset");
      finish(0);
    end
    if (!seen) begin
      error("STATUS never showed the core in reset");
    end
    if (status[0]) begin
      error($sformatf("STATUS %08h after a core reset: busy is 1", status));
    end
    if (u_memory.outstanding() != 0) begin
      error($sformatf("core left reset with %0d AXI transfers outstanding", u_memory.outstanding()));
    end
    if (u_checker.aw_accepted != u_checker.w_accepted) begin
      error($sformatf("core left reset with %0d AW and %0d W", u_checker.aw_accepted, u_checker.w_accepted));
    end

    // The done of a pass that ended before the reset may be set
    apb_write(REG_IRQ_STATUS, 32'd1);
  endtask

  // Core resets in the stream: rst_n alone, then por_n with every reset, each at RESET_OFFSETS
  // offsets, one a cycle, from the acceptance of the bin pass's third record from the end, so
  // that the pass's last record is in each of setup's stages and in its record register when a
  // reset reaches setup. After each reset the unit idles for 200 cycles, in which it must make
  // no request at its ports and raise no interrupt, and then plays the whole frame, every write
  // compared with the model. Each kind of reset must find the last record in every stage and
  // in the record register at least once.
  task automatic test_stream_reset(input string test);
    int anchor;
    power_on();
    load_case(test);
    configure();
    anchor = case_prims - 3;
    for (int kind = 0; kind < 2; kind++) begin
      for (int offset = 0; offset < RESET_OFFSETS; offset++) begin
        u_source.gap_pct = 0;
        u_source.rewind(0);
        u_writes.rearm(case_writes);
        run_pass(CMD_CLEAR);
        start_pass(CMD_BIN);
        wait (u_source.next > anchor);
        repeat (offset) @(posedge clk);
        reset_kind = kind;
        place_armed = 1'b1;
        if (kind == 0) begin
          core_reset();
        end else begin
          abandon_pass(6);
          power_on();
          configure();
        end
        if (place_armed) begin
          error("the reset did not reach setup");
          place_armed = 1'b0;
        end
        repeat (200) @(posedge clk);
        if (apb_irq) begin
          error("apb_irq high after the reset, with no pass run since");
        end
        note($sformatf("%s %0d cycles after record %0d was taken, then the frame again",
                       kind == 0 ? "rst_n" : "por_n", offset, anchor));
        play_frame(test, 1'b0);
      end
    end

    for (int kind = 0; kind < 2; kind++) begin
      note($sformatf("%s: the last record at the reset in stage 0, 1, 2, 3, the record register, none: %0d %0d %0d %0d %0d %0d",
                     kind == 0 ? "rst_n" : "por_n", last_places[kind][0], last_places[kind][1],
                     last_places[kind][2], last_places[kind][3], last_places[kind][4], last_places[kind][5]));
      for (int place = 0; place < PLACES - 1; place++) begin
        if (last_places[kind][place] == 0) begin
          error($sformatf("no %s reset found the last record in setup's %s", kind == 0 ? "rst_n" : "por_n",
                          place == 4 ? "record register" : $sformatf("stage %0d", place)));
        end
      end
    end
  endtask

  // Play each test of a comma-separated +test list in turn, each from its own power-on
  initial begin
    string tests;
    string test;
    int from;
    real period;
    logic [31:0] seed;
    if (!$value$plusargs("test=%s", tests)) begin
      tests = "rate_fill,rate_evict,rate_mixed,rate_side,rate_stack,stream_reset";
    end
    void'($value$plusargs("stepping=%s", stepping));
    if (stepping != "A" && stepping != "B") begin
      error($sformatf("unknown stepping %s", stepping));
      finish(0);
    end

    // Start the clocks
    period = 0.909;
    seed = 32'd1;
    void'($value$plusargs("period_ns=%f", period));
    void'($value$plusargs("seed=%d", seed));
    u_clk.period_ns = period;
    u_clk.phase_ns = 1.0;
    u_pclk.period_ns = 10.0;
    u_pclk.phase_ns = 1.0 + real'(random_next(seed) % 9973) / 1000.0;
    u_memory.seed = random_next(seed ^ 32'h2222);
    u_sink0.seed = random_next(seed ^ 32'h3333);
    u_sink1.seed = random_next(seed ^ 32'h4444);
    u_watchdog.cycle_limit = 400000;
    u_clk.running = 1'b1;
    u_pclk.running = 1'b1;
    note($sformatf("clk period %0.3f ns, %0d slices", period, NUM_SLICES));

    from = 0;
    for (int i = 0; i <= tests.len(); i++) begin
      if (i < tests.len() && tests[i] != ",") begin
        continue;
      end
      test = tests.substr(from, i - 1);
      from = i + 1;
      note($sformatf("test %s", test));
      case (test)
        "rate_fill": test_rate(test);
        "rate_evict": test_rate(test);
        "rate_mixed": test_rate(test);
        "rate_side": test_rate(test);
        "rate_stack": test_rate(test);
        "stream_reset": test_stream_reset("rate_fill");
        default: error($sformatf("unknown test %s", test));
      endcase
    end
    repeat (40) @(posedge clk);
    note($sformatf("%0d errors", errors));
    finish(1);
  end

endmodule
