module state_bits
  import lze_pkg::*;
(
  input  logic [3:0]            state,
  input  price_tables_t         tables,
  output logic [BITS_W-1:0]     lit,
  output logic [BITS_W-1:0]     match,
  output logic [BITS_W-1:0]     shortrep,
  output logic [3:0][BITS_W-1:0] rep
);

  logic [3:0] index;

  // states 12 to 15 never occur
  assign index = (state > 4'd11) ? 4'd11 : state;

  assign lit = tables.lit_bits[index];
  assign match = tables.match_bits[index];
  assign shortrep = tables.shortrep_bits[index];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      rep[k] = tables.rep_bits[k][index];
    end
  end

endmodule
