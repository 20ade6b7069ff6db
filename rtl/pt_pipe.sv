module pt_pipe (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic [511:0] in_data,
  input  logic [31:0]  in_side,
  output logic         out_valid,
  output logic [511:0] out_data,
  output logic [31:0]  out_side
);
  localparam int WIDTH = 544;

  logic             middle_valid;
  logic [WIDTH-1:0] middle_data;

  // west stage
  pt_stage #(.WIDTH(WIDTH)) u_west (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .in_valid  (in_valid),
    .in_data   ({in_side, in_data}),
    .out_valid (middle_valid),
    .out_data  (middle_data)
  );

  // east stage
  pt_stage #(.WIDTH(WIDTH)) u_east (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .in_valid  (middle_valid),
    .in_data   (middle_data),
    .out_valid (out_valid),
    .out_data  ({out_side, out_data})
  );
endmodule
