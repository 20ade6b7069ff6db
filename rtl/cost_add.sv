module cost_add #(
  parameter int AW = 10,
  parameter int BW = 17
) (
  input  logic [19:0]   base,
  input  logic [AW-1:0] a,
  input  logic [BW-1:0] b,
  output logic [20:0]   sum
);

  localparam int W = 21;

  logic [W-1:0] x;
  logic [W-1:0] y;
  logic [W-1:0] z;
  logic [W-1:0] part;
  logic [W-1:0] carry;

  assign x = W'(base);
  assign y = W'(a);
  assign z = W'(b);

  // carry-save, then one carry-propagate add
  assign part = x ^ y ^ z;
  assign carry = ((x & y) | (x & z) | (y & z)) << 1;
  assign sum = part + carry;

endmodule
