// Request merge chain along the spine, one stage per slice column
module merge_chain #(
  parameter int NUM_SLICES = 8,
  parameter int WIDTH = 35
) (
  input  logic                             clk,
  input  logic                             reset,
  input  logic [NUM_SLICES-1:0]            slice_valid,
  output logic [NUM_SLICES-1:0]            slice_ready,
  input  logic [NUM_SLICES-1:0][WIDTH-1:0] slice_payload,
  output logic                             out_valid,
  input  logic                             out_ready,
  output logic [2:0]                       out_id,
  output logic [WIDTH-1:0]                 out_payload,
  output logic                             empty,
  output logic                             active_next
);

  // Stage c takes its upstream stage and slices c (north) and c + COLUMNS (south)
  localparam int COLUMNS = NUM_SLICES / 2;

  logic [COLUMNS-1:0]             stage_valid;
  logic [COLUMNS-1:0]             stage_valid_next;
  logic [2:0]                     stage_id [COLUMNS];
  logic [WIDTH-1:0]               stage_payload [COLUMNS];
  logic [COLUMNS-1:0]             stage_ready;
  logic [NUM_SLICES-1:0]          pending;
  logic [NUM_SLICES-1:0]          served;
  logic [NUM_SLICES-1:0]          request;
  logic [NUM_SLICES-1:0]          grant;

  // A slice requests when its valid was seen unserved, or at once when it handed over a request in
  // the previous cycle and is valid again, so that it can hand over one every second cycle
  assign request = pending | (served & slice_valid);

  assign stage_ready[COLUMNS-1] = out_ready;
  assign out_valid = stage_valid[COLUMNS-1];
  assign out_id = stage_id[COLUMNS-1];
  assign out_payload = stage_payload[COLUMNS-1];

  for (genvar c = 0; c < COLUMNS; c++) begin : g_stage
    localparam int NORTH = c;
    localparam int SOUTH = c + COLUMNS;

    logic             up_valid;
    logic [2:0]       up_id;
    logic [WIDTH-1:0] up_payload;
    logic             up_ready;
    logic             up_take;
    logic             free;
    logic             reserved;
    logic             local_pending;
    logic             local_turn;
    logic             south_last;
    logic             empty_next;
    logic             pick_south;

    if (c == 0) begin : g_first
      assign up_valid = 1'b0;
      assign up_id = 3'd0;
      assign up_payload = '0;
    end else begin : g_later
      assign up_valid = stage_valid[c-1];
      assign up_id = stage_id[c-1];
      assign up_payload = stage_payload[c-1];
      assign stage_ready[c-1] = up_ready;
    end

    // Take the upstream stage unless a local slice has its turn or holds a reservation
    assign free = !stage_valid[c] | stage_ready[c];
    assign reserved = slice_ready[NORTH] | slice_ready[SOUTH];
    assign local_pending = pending[NORTH] | pending[SOUTH];
    assign up_ready = free & !reserved & !(local_pending & local_turn);
    assign up_take = up_valid & up_ready;

    // Reserve the stage for a waiting slice when it will be empty next cycle
    assign empty_next = free & !reserved & !up_take;
    assign pick_south = request[SOUTH] & (!request[NORTH] | !south_last);
    assign grant[NORTH] = empty_next & request[NORTH] & !pick_south;
    assign grant[SOUTH] = empty_next & pick_south;

    assign stage_valid_next[c] = (stage_valid[c] & !stage_ready[c]) | up_take
                               | (slice_ready[NORTH] & slice_valid[NORTH])
                               | (slice_ready[SOUTH] & slice_valid[SOUTH]);

    always_ff @(posedge clk) begin
      if (reset) begin
        stage_valid[c] <= 1'b0;
        local_turn <= 1'b0;
        south_last <= 1'b0;
      end else begin
        stage_valid[c] <= stage_valid_next[c];
        if (grant[NORTH] | grant[SOUTH]) begin
          local_turn <= 1'b0;
          south_last <= grant[SOUTH];
        end else if (up_take & local_pending) begin
          local_turn <= 1'b1;
        end
      end
    end

    // Load the reserved slice's pins or the upstream stage
    always_ff @(posedge clk) begin
      if (free) begin
        if (slice_ready[NORTH]) begin
          stage_id[c] <= 3'(NORTH);
          stage_payload[c] <= slice_payload[NORTH];
        end else if (slice_ready[SOUTH]) begin
          stage_id[c] <= 3'(SOUTH);
          stage_payload[c] <= slice_payload[SOUTH];
        end else begin
          stage_id[c] <= up_id;
          stage_payload[c] <= up_payload;
        end
      end
    end
  end

  // Slice requests and ready registers; a request seen while ready was high has been served
  always_ff @(posedge clk) begin
    if (reset) begin
      pending <= '0;
      served <= '0;
      slice_ready <= '0;
    end else begin
      pending <= slice_valid & ~slice_ready;
      served <= slice_valid & slice_ready;
      slice_ready <= grant;
    end
  end

  assign empty = !(|stage_valid) & !(|pending) & !(|slice_ready);
  assign active_next = (|stage_valid_next) | (|grant) | (|slice_valid);

endmodule
