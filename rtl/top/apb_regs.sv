// APB registers
module apb_regs (
  input  logic        pclk,
  input  logic        presetn,
  input  logic        test_mode,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        apb_irq,
  output logic        apb_reset,
  output logic        cmd_toggle,
  output logic [2:0]  cmd_code,
  output logic [5:0]  cfg_last_column,
  output logic [5:0]  cfg_last_row,
  output logic [34:0] cfg_list_base,
  output logic [34:0] cfg_vis_base,
  output logic [4:0]  cfg_stride_log2,
  input  logic        core_in_reset,
  input  logic        pass_active,
  input  logic        ack_toggle,
  input  logic        done_toggle,
  input  logic [31:0] prim_count,
  input  logic [12:0] overflow_count,
  input  logic [31:0] axi_error_count,
  input  logic [31:0] replay_count
);

  // Part field of ID; its revision field comes from the tie cells of u_rev_ties
  localparam logic [15:0] ID_PART = 16'h7B1A;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CMD = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_SCREEN = 12'h00C;
  localparam logic [11:0] ADDR_LIST_BASE_LO = 12'h010;
  localparam logic [11:0] ADDR_LIST_BASE_HI = 12'h014;
  localparam logic [11:0] ADDR_VIS_BASE_LO = 12'h018;
  localparam logic [11:0] ADDR_VIS_BASE_HI = 12'h01C;
  localparam logic [11:0] ADDR_STRIDE_LOG2 = 12'h020;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h024;
  localparam logic [11:0] ADDR_IRQ_STATUS = 12'h028;
  localparam logic [11:0] ADDR_PRIM_COUNT = 12'h030;
  localparam logic [11:0] ADDR_OVERFLOWS = 12'h034;
  localparam logic [11:0] ADDR_AXI_ERRORS = 12'h038;
  localparam logic [11:0] ADDR_REPLAYED = 12'h03C;

  logic        presetn_sync;
  logic        core_reset_sync;
  logic        pass_active_sync;
  logic        ack_sync;
  logic        done_sync;
  logic        ack_seen;
  logic        done_seen;
  logic        either_reset;
  logic        ack_event;
  logic        done_event;

  logic        busy;
  logic        busy_from_level;
  logic        cmd_waiting;
  logic        irq_enable;
  logic        irq_status;
  logic        irq_status_next;
  logic        irq_enable_next;
  logic [31:0] prim_count_held;
  logic [12:0] overflow_count_held;
  logic [31:0] axi_error_count_held;
  logic [31:0] replay_count_held;

  logic        answered;
  logic        decide;
  logic        write_done;
  logic        cmd_write;
  logic        cmd_defined;
  logic        cmd_refused;
  logic        cmd_accept;
  logic [31:0] read_value;
  logic [15:0] id_revision;

  // Synchronize the APB reset; test mode takes the raw port
  sync_2ff u_presetn_sync (
    .clk   (pclk),
    .reset (1'b0),
    .d     (presetn),
    .q     (presetn_sync)
  );

  always_ff @(posedge pclk) begin
    apb_reset <= test_mode ? !presetn : !presetn_sync;
  end

  // Synchronize the core levels and toggles
  sync_2ff u_core_reset_sync (
    .clk   (pclk),
    .reset (1'b0),
    .d     (core_in_reset),
    .q     (core_reset_sync)
  );

  sync_2ff u_pass_active_sync (
    .clk   (pclk),
    .reset (1'b0),
    .d     (pass_active),
    .q     (pass_active_sync)
  );

  sync_2ff u_ack_sync (
    .clk   (pclk),
    .reset (1'b0),
    .d     (ack_toggle),
    .q     (ack_sync)
  );

  sync_2ff u_done_sync (
    .clk   (pclk),
    .reset (1'b0),
    .d     (done_toggle),
    .q     (done_sync)
  );

  // Receive the toggles; no event while either side is in reset
  always_ff @(posedge pclk) begin
    ack_seen <= ack_sync;
    done_seen <= done_sync;
  end

  assign either_reset = apb_reset | core_reset_sync;
  assign ack_event = (ack_sync != ack_seen) & !either_reset;
  assign done_event = (done_sync != done_seen) & !either_reset;

  // Decode the access in its setup phase, or in an access phase that began during the APB reset
  assign decide = apb_psel & (!apb_penable | !answered);
  assign write_done = apb_psel & apb_penable & apb_pwrite & apb_pready;
  assign cmd_write = apb_pwrite & (apb_paddr == ADDR_CMD);
  assign cmd_defined = (apb_pwdata[2:0] != 3'd0) & (apb_pwdata[2:0] <= 3'd5);
  assign cmd_refused = !cmd_defined | busy | core_reset_sync;
  assign cmd_accept = decide & cmd_write & !cmd_refused;

  // Revision field of ID, each bit wired to a tie-high or a tie-low cell:
  // revision 1 is the base
  rev_ties #(
    .REVISION (16'h0001)
  ) u_rev_ties (
    .revision (id_revision)
  );

  // Select the read data
  always_comb begin
    case (apb_paddr)
      ADDR_ID: read_value = {ID_PART, id_revision};
      ADDR_STATUS: read_value = {22'd0, overflow_count_held != 13'd0, axi_error_count_held != 32'd0, 1'b0,
                                 cmd_code, 2'd0, core_reset_sync, busy & !core_reset_sync};
      ADDR_SCREEN: read_value = {18'd0, cfg_last_row, 2'd0, cfg_last_column};
      ADDR_LIST_BASE_LO: read_value = {cfg_list_base[26:0], 5'd0};
      ADDR_LIST_BASE_HI: read_value = {24'd0, cfg_list_base[34:27]};
      ADDR_VIS_BASE_LO: read_value = {cfg_vis_base[26:0], 5'd0};
      ADDR_VIS_BASE_HI: read_value = {24'd0, cfg_vis_base[34:27]};
      ADDR_STRIDE_LOG2: read_value = {27'd0, cfg_stride_log2};
      ADDR_IRQ_ENABLE: read_value = {31'd0, irq_enable};
      ADDR_IRQ_STATUS: read_value = {31'd0, irq_status};
      ADDR_PRIM_COUNT: read_value = prim_count_held;
      ADDR_OVERFLOWS: read_value = {19'd0, overflow_count_held};
      ADDR_AXI_ERRORS: read_value = axi_error_count_held;
      ADDR_REPLAYED: read_value = replay_count_held;
      default: read_value = 32'd0;
    endcase
  end

  // Answer the access; a taken command waits for the core's acknowledge
  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= 32'd0;
      cmd_waiting <= 1'b0;
      answered <= 1'b0;
    end else if (decide) begin
      apb_pready <= !cmd_accept;
      apb_pslverr <= cmd_write & cmd_refused;
      apb_prdata <= apb_pwrite ? 32'd0 : read_value;
      cmd_waiting <= cmd_accept;
      answered <= 1'b1;
    end else if (cmd_waiting & (ack_event | core_reset_sync)) begin
      // A command overtaken by a core reset ends refused
      apb_pready <= 1'b1;
      apb_pslverr <= core_reset_sync;
      cmd_waiting <= 1'b0;
    end else if (apb_pready) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      answered <= 1'b0;
    end
  end

  // Send a taken command to the core
  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      cmd_toggle <= 1'b0;
      cmd_code <= 3'd0;
    end else if (cmd_accept) begin
      cmd_toggle <= !cmd_toggle;
      cmd_code <= apb_pwdata[2:0];
    end
  end

  // Track busy; after an APB reset it follows the core's pass level until the next command
  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      busy <= pass_active_sync;
      busy_from_level <= 1'b1;
    end else begin
      if (cmd_accept) begin
        busy <= 1'b1;
      end else if (core_reset_sync | done_event | (busy_from_level & !pass_active_sync)) begin
        busy <= 1'b0;
      end
      if (cmd_accept) begin
        busy_from_level <= 1'b0;
      end
    end
  end

  // Write the configuration registers
  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      cfg_last_column <= 6'd0;
      cfg_last_row <= 6'd0;
      cfg_list_base <= 35'd0;
      cfg_vis_base <= 35'd0;
      cfg_stride_log2 <= 5'd0;
      irq_enable <= 1'b0;
    end else if (write_done) begin
      case (apb_paddr)
        ADDR_SCREEN: begin
          cfg_last_column <= apb_pwdata[5:0];
          cfg_last_row <= apb_pwdata[13:8];
        end
        ADDR_LIST_BASE_LO: cfg_list_base[26:0] <= apb_pwdata[31:5];
        ADDR_LIST_BASE_HI: cfg_list_base[34:27] <= apb_pwdata[7:0];
        ADDR_VIS_BASE_LO: cfg_vis_base[26:0] <= apb_pwdata[31:5];
        ADDR_VIS_BASE_HI: cfg_vis_base[34:27] <= apb_pwdata[7:0];
        ADDR_STRIDE_LOG2: cfg_stride_log2 <= apb_pwdata[4:0];
        ADDR_IRQ_ENABLE: irq_enable <= apb_pwdata[0];
        default: begin
        end
      endcase
    end
  end

  // Raise the interrupt; a done event wins over a clearing write
  always_comb begin
    irq_status_next = irq_status;
    if (done_event) begin
      irq_status_next = 1'b1;
    end else if (write_done & (apb_paddr == ADDR_IRQ_STATUS) & apb_pwdata[0]) begin
      irq_status_next = 1'b0;
    end
    irq_enable_next = irq_enable;
    if (write_done & (apb_paddr == ADDR_IRQ_ENABLE)) begin
      irq_enable_next = apb_pwdata[0];
    end
  end

  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      irq_status <= 1'b0;
      apb_irq <= 1'b0;
    end else begin
      irq_status <= irq_status_next;
      apb_irq <= irq_status_next & irq_enable_next;
    end
  end

  // Capture the counters with each done event
  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      prim_count_held <= 32'd0;
      overflow_count_held <= 13'd0;
      axi_error_count_held <= 32'd0;
      replay_count_held <= 32'd0;
    end else if (done_event) begin
      prim_count_held <= prim_count;
      overflow_count_held <= overflow_count;
      axi_error_count_held <= axi_error_count;
      replay_count_held <= replay_count;
    end
  end

endmodule
