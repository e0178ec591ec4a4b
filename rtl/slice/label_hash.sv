// ============================================================================
// label_hash.sv
// Four row hashes of the lookup key
// ============================================================================

module label_hash (
  input  logic [31:0]     key,
  output logic [3:0][7:0] row
);

  function automatic logic [7:0] rotate_left(input logic [7:0] value, input int amount);
    return (value << amount) | (value >> (8 - amount));
  endfunction

  function automatic logic [7:0] reverse(input logic [7:0] value);
    logic [7:0] result;
    for (int i = 0; i < 8; i++) begin
      result[i] = value[7 - i];
    end
    return result;
  endfunction

  logic [7:0] byte0;
  logic [7:0] byte1;
  logic [7:0] byte2;
  logic [7:0] byte3;

  assign byte0 = key[7:0];
  assign byte1 = key[15:8];
  assign byte2 = key[23:16];
  assign byte3 = key[31:24];

  assign row[0] = byte0                 ^ byte1                 ^ byte2                 ^ byte3;
  assign row[1] = byte0                 ^ rotate_left(byte1, 1) ^ rotate_left(byte2, 2) ^ rotate_left(byte3, 3);
  assign row[2] = reverse(byte0)        ^ rotate_left(byte1, 3) ^ rotate_left(byte2, 5) ^ rotate_left(byte3, 7);
  assign row[3] = rotate_left(byte0, 4) ^ reverse(byte1)        ^ byte2                 ^ rotate_left(byte3, 6);

endmodule
