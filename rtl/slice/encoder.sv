// List entry encoder
module encoder (
  input  logic [23:0] prim_num,
  input  logic [7:0]  qz,
  input  logic [23:0] base,
  output logic [39:0] delta_bytes,
  output logic [2:0]  delta_length,
  output logic [39:0] absolute_bytes,
  output logic [2:0]  absolute_length
);

  // Encode P in 7-bit groups, stop bit on the last
  function automatic logic [42:0] encode(input logic [31:0] value);
    logic [3:0]  above;
    logic [2:0]  length;
    logic [39:0] bytes;
    above[0] = |value[31:7];
    above[1] = |value[31:14];
    above[2] = |value[31:21];
    above[3] = |value[31:28];
    length = 3'd1;
    if (above[0]) begin
      length = 3'd2;
    end
    if (above[1]) begin
      length = 3'd3;
    end
    if (above[2]) begin
      length = 3'd4;
    end
    if (above[3]) begin
      length = 3'd5;
    end
    bytes[7:0]   = {!above[0], value[6:0]};
    bytes[15:8]  = {above[0] && !above[1], value[13:7]};
    bytes[23:16] = {above[1] && !above[2], value[20:14]};
    bytes[31:24] = {above[2] && !above[3], value[27:21]};
    bytes[39:32] = {above[3], 3'b000, value[31:28]};
    return {length, bytes};
  endfunction

  logic [23:0] delta;

  // Encode against the line's base and as a first entry
  assign delta = prim_num - base;
  assign {delta_length, delta_bytes} = encode({delta, qz});
  assign {absolute_length, absolute_bytes} = encode({prim_num, qz});

endmodule
