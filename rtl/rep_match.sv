module rep_match (
  input  logic [3:0][31:0] reps,
  input  logic [3:0][31:0] distance,
  input  logic [3:0]       ge1,
  input  logic [3:0]       ge2,
  input  logic [3:0]       r0eq,
  input  logic             at_end,
  output logic [3:0]       is_rep,
  output logic [3:0][1:0]  index,
  output logic             short_ok,
  output logic             short_long
);

  logic [3:0][3:0] hit;
  logic [3:0]      zero_hit;
  logic            found;
  logic            long_q;
  logic            r0eq_q;

  // lowest rep index per distance
  always_comb begin
    for (int q = 0; q < 4; q++) begin
      for (int k = 0; k < 4; k++) begin
        hit[q][k] = (reps[k] == distance[q]);
      end
      is_rep[q] = |hit[q];
      index[q] = hit[q][0] ? 2'd0 : hit[q][1] ? 2'd1 : hit[q][2] ? 2'd2 : 2'd3;
      zero_hit[q] = hit[q][0] & ge1[q];
    end
  end

  // short rep from the lowest q at rep 0
  always_comb begin
    found = |zero_hit;
    long_q = 1'b0;
    r0eq_q = 1'b0;
    for (int q = 3; q >= 0; q--) begin
      if (zero_hit[q]) begin
        long_q = ge2[q];
        r0eq_q = r0eq[q];
      end
    end
    short_long = found & long_q;
    short_ok = found & (long_q | at_end | r0eq_q);
  end

endmodule
