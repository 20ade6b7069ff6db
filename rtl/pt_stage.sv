module pt_stage #(
  parameter int WIDTH = 544
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data
);
  logic gated_clk;
  logic load;

  always_ff @(posedge clk) begin
    if (rst)
      out_valid <= 1'b0;
    else
      out_valid <= in_valid;
  end

  // data loads only with a valid beat, no reset; a beat that the reset drops
  // must not reach the outputs either
  assign load = in_valid & ~rst;

  clock_gate u_gate (
    .clk     (clk),
    .en      (load),
    .test_en (scan_en),
    .gclk    (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    out_data <= in_data;
  end
endmodule
