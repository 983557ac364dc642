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
  input  logic                             out_room,
  output logic [2:0]                       out_id,
  output logic [WIDTH-1:0]                 out_payload,
  output logic                             empty,
  output logic                             active_next
);

  // Stage c takes its upstream stage and slices c (north) and c + COLUMNS (south)
  localparam int COLUMNS = NUM_SLICES / 2;

  // Each stage decides in one cycle who fills its head in the next: one of its slices, through
  // a registered ready, or the upstream stage, through a registered go. A stage's go says that
  // the stage downstream takes its head in this cycle; the last stage's comes from out_room,
  // which the output gives from its registers one cycle ahead. Every enable and select of the
  // payload registers is a register, and the head is never left empty by a grant.
  logic [COLUMNS-1:0]             head_valid;
  logic [COLUMNS-1:0]             head_valid_next;
  logic [COLUMNS-1:0]             head_full_next;
  logic [2:0]                     head_id [COLUMNS];
  logic [WIDTH-1:0]               head_payload [COLUMNS];
  logic [COLUMNS-1:0]             go;
  logic [COLUMNS-1:0]             go_next;
  logic [COLUMNS-1:0]             move;
  logic [NUM_SLICES-1:0]          pending;
  logic [NUM_SLICES-1:0]          served;
  logic [NUM_SLICES-1:0]          request;
  logic [NUM_SLICES-1:0]          grant;

  // A slice requests when its valid was seen unserved, or at once when it handed over a request in
  // the previous cycle and is valid again, so that it can hand over one every second cycle; a
  // slice whose ready is high in this cycle is not granted again
  assign request = (pending | (served & slice_valid)) & ~slice_ready;

  // The last stage's head leaves in every cycle in which go is high; the output takes it
  assign move = head_valid & go;
  assign out_valid = move[COLUMNS-1];
  assign out_id = head_id[COLUMNS-1];
  assign out_payload = head_payload[COLUMNS-1];
  assign go_next[COLUMNS-1] = out_room;

  for (genvar c = 0; c < COLUMNS; c++) begin : g_stage
    localparam int NORTH = c;
    localparam int SOUTH = c + COLUMNS;

    logic             up_move;
    logic             up_full_next;
    logic [2:0]       up_id;
    logic [WIDTH-1:0] up_payload;
    logic             reserved;
    logic             slice_take;
    logic             local_request;
    logic             local_turn;
    logic             south_last;
    logic             room;
    logic             local_first;
    logic             pick_south;
    logic             give_up;

    if (c == 0) begin : g_first
      assign up_move = 1'b0;
      assign up_full_next = 1'b0;
      assign up_id = 3'd0;
      assign up_payload = '0;
    end else begin : g_later
      assign up_move = move[c-1];
      assign up_full_next = head_full_next[c-1];
      assign up_id = head_id[c-1];
      assign up_payload = head_payload[c-1];
      assign go_next[c-1] = give_up;
    end

    // In this cycle the head is filled by the slice whose ready is high or by the upstream
    // stage, never both
    assign reserved = slice_ready[NORTH] | slice_ready[SOUTH];
    assign slice_take = (slice_ready[NORTH] & slice_valid[NORTH])
                      | (slice_ready[SOUTH] & slice_valid[SOUTH]);
    assign head_valid_next[c] = (head_valid[c] & !go[c]) | slice_take | up_move;

    // The head in the next cycle, counting a reserved request as arriving
    assign head_full_next[c] = (head_valid[c] & !go[c]) | reserved | up_move;

    // The head is free at the end of the next cycle if it is empty or leaves then. The slot
    // goes to a requesting slice when it has the turn or the upstream stage will hold
    // nothing, else to the upstream stage.
    assign room = !head_full_next[c] | go_next[c];
    assign local_request = request[NORTH] | request[SOUTH];
    assign local_first = local_request & (local_turn | !up_full_next);
    assign pick_south = request[SOUTH] & (!request[NORTH] | !south_last);
    assign grant[NORTH] = room & local_first & !pick_south;
    assign grant[SOUTH] = room & local_first & pick_south;
    assign give_up = room & !local_first;

    always_ff @(posedge clk) begin
      if (reset) begin
        head_valid[c] <= 1'b0;
        go[c] <= 1'b0;
        local_turn <= 1'b0;
        south_last <= 1'b0;
      end else begin
        head_valid[c] <= head_valid_next[c];
        go[c] <= go_next[c];
        if (grant[NORTH] | grant[SOUTH]) begin
          local_turn <= 1'b0;
          south_last <= grant[SOUTH];
        end else if (give_up & up_full_next & local_request) begin
          local_turn <= 1'b1;
        end
      end
    end

    // Load the reserved slice's pins or the upstream head whenever the head is free
    always_ff @(posedge clk) begin
      if (!head_valid[c] | go[c]) begin
        if (slice_ready[NORTH]) begin
          head_id[c] <= 3'(NORTH);
          head_payload[c] <= slice_payload[NORTH];
        end else if (slice_ready[SOUTH]) begin
          head_id[c] <= 3'(SOUTH);
          head_payload[c] <= slice_payload[SOUTH];
        end else begin
          head_id[c] <= up_id;
          head_payload[c] <= up_payload;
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

  assign empty = !(|head_valid) & !(|pending) & !(|slice_ready);
  assign active_next = (|head_valid_next) | (|grant) | (|slice_valid);

endmodule
