module dist_slot (
  input  logic [31:0] distance,
  output logic [5:0]  slot
);

  logic [4:0] top;

  always_comb begin
    top = '0;
    for (int b = 1; b < 32; b++) begin
      if (distance[b]) begin
        top = 5'(b);
      end
    end
  end

  // slot = 2n + bit n-1, where n is the index of the top set bit
  always_comb begin
    if (distance[31:2] == '0) begin
      slot = {4'd0, distance[1:0]};
    end else begin
      slot = {top, distance[top - 5'd1]};
    end
  end

endmodule
