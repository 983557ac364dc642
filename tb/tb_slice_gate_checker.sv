// Slice branch clock gate checks: the gate at the foot of each slice's branch on the spine
module tb_slice_gate_checker #(
  parameter int SLICES = 8
) (
  input  logic                    clk,
  input  int                      num_slices,
  input  logic                    top_reset,
  input  logic                    core_stop,
  input  logic                    axi_clear,
  input  logic                    scan_en,
  input  logic                    pass_active,
  input  logic                    cmd_valid,
  input  logic [SLICES-1:0]       slice_reset,
  input  logic [SLICES-1:0]       cmd_done,
  input  logic [SLICES-1:0]       bc_valid,
  input  logic [SLICES-1:0]       bc_credit,
  input  logic [SLICES-1:0]       wr_valid,
  input  logic [SLICES-1:0]       wr_ready,
  input  logic [SLICES-1:0]       b_valid,
  input  logic [SLICES-1:0]       rd_valid,
  input  logic [SLICES-1:0]       rd_ready,
  input  logic [SLICES-1:0]       r_valid,
  input  logic [SLICES-1:0][2:0]  r_slice,
  input  logic [SLICES-1:0]       rp_valid,
  input  logic [SLICES-1:0]       rp_ready,
  input  logic [SLICES-1:0]       overflow_event,
  input  logic [SLICES-1:0]       axi_error_event,
  input  logic                    awvalid,
  input  logic                    wvalid,
  input  logic                    bvalid,
  input  logic                    arvalid,
  input  logic                    rvalid,
  input  logic [SLICES-1:0]       slice_clk,
  input  logic [SLICES-1:0]       gate_clk,
  input  logic [SLICES-1:0]       gate_enable,
  input  logic [SLICES-1:0]       pin_clk
);

  timeunit 1ns;
  timeprecision 1ps;

  import tb_pkg::*;

  // Rules, at the clk edges that each slice's branch gate passes. Cycle n runs from edge n to
  // edge n + 1 (the specification, Clock gating); the slice takes an input of cycle n at edge
  // n + 1.
  //
  // 1. Open where the slice needs its clock. When any term below holds for slice s in cycle n,
  //    the gate passes edge n (so the slice's clock has an edge in cycle n, in which the bench's
  //    checkers bound into the slice sample its pins), edge n + 1 (the one that takes the cycle's
  //    inputs and begins the cycle after) and edge n + 2 (the end of the cycle after):
  //    - an input valid: cmd_valid, bc_valid[s], b_valid[s], r_valid[s] with r_slice[s] = s,
  //      or the slice's reset input slice_reset[s];
  //    - an output owed: wr_valid[s], rd_valid[s] or rp_valid[s] held, overflow_event[s] or
  //      axi_error_event[s] high, cmd_done[s] high, bc_credit[s] high, a broadcast record sent
  //      to the slice whose credit has not come back, or a command taken whose cmd_done has not
  //      come back;
  //    - an AXI transfer outstanding, counted at the slice's ports: a write from wr_valid and
  //      wr_ready to b_valid[s], a read from rd_valid and rd_ready to the R beat with
  //      r_slice[s] = s.
  //    While the core stops (core_stop or top_reset high in cycle n) the gate passes edge
  //    n + 2: through the enable register, which resets to 1, one edge late as every gate of
  //    the unit (the specification, Clock gating). Every edge from the second after core_stop
  //    rises to the second after it falls thus passes; slice_reset, an input term, rises two
  //    cycles after core_stop at the earliest.
  //    In shift mode (scan_en = 1 in cycle n) every gate passes edge n + 1.
  // 2. Closed in the idle window. The bench has no signal that marks its idle window where a
  //    bound checker can see it: scripts/measure_idle.sh takes it in the workload run from 22
  //    cycles after the bench's "replay done" note to the end of the run. Here it is taken from
  //    the unit's state by the same rule: an edge is in the idle window when it begins a quiet
  //    cycle and follows at least IDLE_AFTER = 22 quiet cycles. A cycle is quiet when no pass is
  //    active at the top (pass_active), the core does not stop, no reset or power-on clear is
  //    on, scan_en is 0, no AXI valid is high at the port, and no slice has any term of rule 1.
  //    The bench's note comes after the top's pass has ended and the done event has crossed to
  //    pclk and been read, so the measured window lies inside this one.
  // The checks start after the first reset that lasts 8 cycles, as the other gate checkers do.

  localparam int DEPTH = 4;
  localparam int IDLE_AFTER = 22;

  // Terms of rule 1, one bit each
  localparam int TERMS = 16;
  localparam int T_CMD_VALID = 0;
  localparam int T_BC_VALID = 1;
  localparam int T_B_VALID = 2;
  localparam int T_R_BEAT = 3;
  localparam int T_RESET = 4;
  localparam int T_WR_VALID = 5;
  localparam int T_RD_VALID = 6;
  localparam int T_RP_VALID = 7;
  localparam int T_OVERFLOW = 8;
  localparam int T_AXI_ERROR = 9;
  localparam int T_CMD_DONE = 10;
  localparam int T_BC_CREDIT = 11;
  localparam int T_CREDIT_OWED = 12;
  localparam int T_CMD_PENDING = 13;
  localparam int T_WRITES_OUT = 14;
  localparam int T_READS_OUT = 15;

  localparam string TERM_NAMES [TERMS] = '{"cmd_valid", "bc_valid", "b_valid", "R beat", "slice_reset",
                                            "wr_valid", "rd_valid", "rp_valid", "overflow_event",
                                            "axi_error_event", "cmd_done", "bc_credit", "credit owed",
                                            "command without cmd_done", "write outstanding",
                                            "read outstanding"};

  // Rising edges of each slice's clock: the gate output, the name slice_clk and the slice's pin
  longint slice_edges [SLICES] = '{default: 0};
  longint gate_edges [SLICES] = '{default: 0};
  longint pin_edges [SLICES] = '{default: 0};
  longint edges_before [SLICES] = '{default: 0};

  for (genvar s = 0; s < SLICES; s++) begin : g_count
    always @(posedge slice_clk[s]) slice_edges[s]++;
    always @(posedge gate_clk[s]) gate_edges[s]++;
    always @(posedge pin_clk[s]) pin_edges[s]++;
  end

  // The last cycles; index 0 is the cycle before this one
  logic [TERMS-1:0]  terms_seen   [DEPTH][SLICES];
  logic              stop_seen    [DEPTH] = '{default: 1'b0};
  logic              scan_seen    [DEPTH] = '{default: 1'b0};
  logic [SLICES-1:0] enable_seen  [DEPTH];

  // Counts at the slice ports
  logic   armed = 1'b0;
  int     reset_length = 0;
  int     credits_owed [SLICES] = '{default: 0};
  int     writes_out [SLICES] = '{default: 0};
  int     reads_out [SLICES] = '{default: 0};
  logic   pending [SLICES] = '{default: 1'b0};

  // Quiet cycles of the unit, and of each slice on its own terms, up to this one
  int     unit_quiet = 0;
  int     slice_quiet [SLICES] = '{default: 0};

  // Figures for the end of the run
  longint required_edges = 0;
  longint passed_edges = 0;
  longint scan_edges = 0;
  longint extra_edges = 0;
  longint idle_edges = 0;
  longint idle_windows = 0;
  longint window_start = -1;
  int     longest_open [SLICES] = '{default: 0};
  int     longest_unit_open = 0;
  logic   width_checked = 1'b0;

  initial begin
    for (int i = 0; i < DEPTH; i++) begin
      enable_seen[i] = '0;
      for (int s = 0; s < SLICES; s++) begin
        terms_seen[i][s] = '0;
      end
    end
  end

  function automatic void violation(input string rule);
    error(rule);
    $display("BENCH FAIL");
    $error("%s", rule);
  endfunction

  function automatic string term_list(input logic [TERMS-1:0] terms);
    string text;
    text = "";
    for (int t = 0; t < TERMS; t++) begin
      if (terms[t]) begin
        text = {text, (text == "") ? "" : ", ", TERM_NAMES[t]};
      end
    end
    if (text == "") begin
      text = "none";
    end
    return text;
  endfunction

  // Rising edges of each slice's clock at the last clk edge; the three names count alike
  function automatic logic [SLICES-1:0] gate_pulses();
    logic [SLICES-1:0] pulses;
    for (int s = 0; s < SLICES; s++) begin
      if (gate_edges[s] != slice_edges[s] || pin_edges[s] != slice_edges[s]) begin
        violation($sformatf("slice %0d: %0d edges at the branch gate, %0d on slice_clk, %0d at the slice's clock pin",
                            s, gate_edges[s], slice_edges[s], pin_edges[s]));
      end
      pulses[s] = slice_edges[s] != edges_before[s];
      edges_before[s] = slice_edges[s];
    end
    return pulses;
  endfunction

  // Rule 1 at the clk edge that began this cycle, against this cycle and the two before it
  function automatic void check_open(input logic [SLICES-1:0] pulses, input logic [TERMS-1:0] terms [SLICES]);
    logic must;
    string where;
    for (int s = 0; s < SLICES; s++) begin
      if (scan_seen[0]) begin
        scan_edges++;
        if (!pulses[s]) begin
          violation($sformatf("slice %0d: branch clock gate closed with scan_en = 1", s));
        end
        continue;
      end
      if (scan_seen[1]) begin
        continue;
      end
      must = terms[s] != '0 || terms_seen[0][s] != '0 || terms_seen[1][s] != '0 || stop_seen[1];
      if (must) begin
        required_edges++;
      end
      if (pulses[s]) begin
        passed_edges++;
      end
      if (pulses[s] && !must) begin
        extra_edges++;
      end
      if (must && !pulses[s]) begin
        where = $sformatf("this cycle: %s; the cycle before: %s; two before: %s", term_list(terms[s]),
                          term_list(terms_seen[0][s]), term_list(terms_seen[1][s]));
        where = $sformatf("%s; core stopped two before: %0d; enable register one, two, three before: %0d %0d %0d", where,
                          stop_seen[1], enable_seen[0][s], enable_seen[1][s], enable_seen[2][s]);
        violation($sformatf("slice %0d: branch clock gate closed where it must be open (%s)", s, where));
      end
    end
  endfunction

  // Rule 2 at the clk edge that began this cycle, once this cycle is known to be quiet
  function automatic void check_closed(input logic [SLICES-1:0] pulses);
    if (unit_quiet == IDLE_AFTER + 1) begin
      idle_windows++;
      window_start = cycle;
    end
    if (unit_quiet <= IDLE_AFTER) begin
      if (unit_quiet > longest_unit_open && pulses != '0) begin
        longest_unit_open = unit_quiet;
      end
      return;
    end
    for (int s = 0; s < SLICES; s++) begin
      idle_edges++;
      if (pulses[s]) begin
        violation($sformatf("slice %0d: branch clock gate open in the idle window, %0d quiet cycles after the last activity",
                            s, unit_quiet - 1));
      end
    end
  endfunction

  // Sample every cycle in its middle, where the gated clocks' edges of the cycle are counted
  always @(negedge clk) begin
    logic [SLICES-1:0] pulses;
    logic [TERMS-1:0] terms [SLICES];
    logic stop;
    logic active;
    logic reset_any;

    pulses = gate_pulses();
    if (!width_checked) begin
      width_checked = 1'b1;
      if (num_slices != SLICES) begin
        violation($sformatf("the checker is bound for %0d slices, the unit has %0d", SLICES, num_slices));
      end
    end

    // Start after the first reset that lasts
    reset_length = top_reset ? reset_length + 1 : 0;
    if (reset_length >= 8) begin
      armed = 1'b1;
    end

    // This cycle's terms, from the ports and the counts of the cycles before it
    stop = core_stop || top_reset;
    active = pass_active || stop || axi_clear || scan_en || awvalid || wvalid || bvalid || arvalid || rvalid;
    for (int s = 0; s < SLICES; s++) begin
      terms[s] = '0;
      terms[s][T_CMD_VALID] = cmd_valid;
      terms[s][T_BC_VALID] = bc_valid[s];
      terms[s][T_B_VALID] = b_valid[s];
      terms[s][T_R_BEAT] = r_valid[s] && r_slice[s] == 3'(s);
      terms[s][T_RESET] = slice_reset[s];
      terms[s][T_WR_VALID] = wr_valid[s];
      terms[s][T_RD_VALID] = rd_valid[s];
      terms[s][T_RP_VALID] = rp_valid[s];
      terms[s][T_OVERFLOW] = overflow_event[s];
      terms[s][T_AXI_ERROR] = axi_error_event[s];
      terms[s][T_CMD_DONE] = cmd_done[s];
      terms[s][T_BC_CREDIT] = bc_credit[s];
      terms[s][T_CREDIT_OWED] = credits_owed[s] > 0;
      terms[s][T_CMD_PENDING] = pending[s];
      terms[s][T_WRITES_OUT] = writes_out[s] > 0;
      terms[s][T_READS_OUT] = reads_out[s] > 0;
      active = active || terms[s] != '0;
    end
    unit_quiet = active ? 0 : unit_quiet + 1;

    if (armed) begin
      check_open(pulses, terms);
      check_closed(pulses);

      // How long each gate stays open after the slice's own terms end (for the figures)
      for (int s = 0; s < SLICES; s++) begin
        if (stop || scan_en || terms[s] != '0) begin
          slice_quiet[s] = 0;
        end else begin
          slice_quiet[s]++;
          if (pulses[s] && slice_quiet[s] > longest_open[s]) begin
            longest_open[s] = slice_quiet[s];
          end
        end
      end
    end

    // Count what each slice is owed and owes; its reset clears its counts
    for (int s = 0; s < SLICES; s++) begin
      reset_any = top_reset || slice_reset[s];
      if (reset_any) begin
        credits_owed[s] = 0;
        writes_out[s] = 0;
        reads_out[s] = 0;
        pending[s] = 1'b0;
      end else begin
        credits_owed[s] += int'(bc_valid[s]) - int'(bc_credit[s]);
        writes_out[s] += int'(wr_valid[s] && wr_ready[s]) - int'(b_valid[s]);
        reads_out[s] += int'(rd_valid[s] && rd_ready[s]) - int'(terms[s][T_R_BEAT]);
        if (cmd_valid) begin
          pending[s] = 1'b1;
        end else if (cmd_done[s]) begin
          pending[s] = 1'b0;
        end
        // A return of a transfer taken before the last reset
        if (credits_owed[s] < 0) begin
          credits_owed[s] = 0;
        end
        if (writes_out[s] < 0) begin
          writes_out[s] = 0;
        end
        if (reads_out[s] < 0) begin
          reads_out[s] = 0;
        end
      end
    end

    // Keep this cycle for the next ones
    for (int i = DEPTH - 1; i > 0; i--) begin
      terms_seen[i] = terms_seen[i-1];
      stop_seen[i] = stop_seen[i-1];
      scan_seen[i] = scan_seen[i-1];
      enable_seen[i] = enable_seen[i-1];
    end
    terms_seen[0] = terms;
    stop_seen[0] = stop;
    scan_seen[0] = scan_en;
    enable_seen[0] = gate_enable;
  end

  // Figures of the run; a run in which either rule never applied has not checked it
  final begin
    string opens;
    opens = "";
    for (int s = 0; s < SLICES; s++) begin
      opens = {opens, $sformatf(" %0d", longest_open[s])};
    end
    $display("slice gates: %0d edges required open, %0d slice edges checked closed in %0d idle windows",
             required_edges, idle_edges, idle_windows);
    $display("slice gates: %0d edges passed in functional mode, %0d of them not required by rule 1; %0d checked in shift mode",
             passed_edges, extra_edges, scan_edges);
    $display("slice gates: last edge passed after the unit's activity ends: %0d (the window starts at %0d)",
             longest_unit_open, IDLE_AFTER + 1);
    $display("slice gates: last edge passed after the slice's own terms end, by slice:%s", opens);
    if (unit_quiet > IDLE_AFTER) begin
      $display("slice gates: the run ends in an idle window that began at cycle %0d", window_start);
    end
    if (!armed || required_edges == 0 || idle_edges == 0) begin
      $display("ERROR cycle %0d: slice gate checker: %s", cycle,
               !armed ? "no reset seen" : required_edges == 0 ? "no edge required open" : "no idle window");
      $display("BENCH FAIL");
    end
  end

endmodule
