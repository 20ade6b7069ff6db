module reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);
  logic first;
  logic second;

  // no asynchronous set: the clock must run while rst_n is low
  always_ff @(posedge clk) begin
    first <= ~rst_n;
    second <= first;
  end

  assign rst = second;
endmodule
