`timescale 1ns/1ps
module pt_pipe_tb;
  localparam real HALF = 0.5;

  logic         clk = 1'b0;
  logic         pt_rst_n = 1'b0;
  logic         rst;
  logic         scan_en = 1'b0;
  logic         in_valid = 1'b0;
  logic [511:0] in_data = '0;
  logic [31:0]  in_side = '0;
  logic         out_valid;
  logic [511:0] out_data;
  logic [31:0]  out_side;

  // expected outputs
  logic [1:0]   valid_pipe;
  logic [543:0] beat_pipe [2];
  logic [543:0] last_out;
  logic         last_known = 1'b0;
  logic         rst_first;
  logic         rst_model;
  int errors = 0;
  int beats_out = 0;
  int cycle = 0;

  initial forever #(HALF) clk = ~clk;

  reset_sync u_rst_sync (.clk(clk), .rst_n(pt_rst_n), .rst(rst));

  pt_pipe u_pt_pipe (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .in_valid  (in_valid),
    .in_data   (in_data),
    .in_side   (in_side),
    .out_valid (out_valid),
    .out_data  (out_data),
    .out_side  (out_side)
  );

  task automatic fail(input string text);
    errors++;
    if (errors < 20)
      $display("ERROR %0t: %s", $time, text);
  endtask

  // two cycles of latency; beats in reset are dropped; outputs keep the last valid beat
  always @(posedge clk) begin
    rst_first <= ~pt_rst_n;
    rst_model <= rst_first;
    valid_pipe[0] <= rst_model ? 1'b0 : in_valid;
    valid_pipe[1] <= rst_model ? 1'b0 : valid_pipe[0];
    beat_pipe[0] <= {in_side, in_data};
    beat_pipe[1] <= beat_pipe[0];
  end

  always @(negedge clk) begin
    cycle++;
    if (cycle > 4) begin
      if (out_valid !== valid_pipe[1])
        fail($sformatf("pt_out_valid %b, expected %b", out_valid, valid_pipe[1]));
      if (out_valid === 1'b1) begin
        beats_out++;
        if ({out_side, out_data} !== beat_pipe[1])
          fail("a valid beat came out with other data");
        last_out = {out_side, out_data};
        last_known = 1'b1;
      end else if (last_known && !scan_en && {out_side, out_data} !== last_out)
        fail("outputs changed without a valid beat");
    end
  end

  task automatic drive(input int cycles, input int valid_percent);
    repeat (cycles) begin
      @(negedge clk);
      #0.1;
      in_valid = $urandom_range(0, 99) < valid_percent;
      for (int word = 0; word < 16; word++)
        in_data[32 * word +: 32] = $urandom;
      in_side = $urandom;
    end
  endtask

  initial begin
    #50000;
    $display("ERROR watchdog");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    // beats offered in reset are dropped
    drive(6, 100);
    if (out_valid !== 1'b0)
      fail("pt_out_valid high in reset");
    pt_rst_n = 1'b1;

    // traffic at several densities
    drive(200, 50);
    drive(100, 100);
    drive(100, 5);

    // reset in the middle of traffic
    drive(3, 100);
    pt_rst_n = 1'b0;
    drive(8, 100);
    if (out_valid !== 1'b0)
      fail("pt_out_valid high in reset");
    pt_rst_n = 1'b1;
    drive(200, 30);

    // idle after the last beat: outputs hold
    drive(20, 0);

    // shift mode opens the clock gates, so the stages load without valid
    scan_en = 1'b1;
    drive(1, 0);
    in_data = {16{32'hA5A5_0F0F}};
    in_side = 32'h1234_5678;
    drive(0, 0);
    repeat (3) @(posedge clk);
    #0.1;
    if (out_data !== {16{32'hA5A5_0F0F}} || out_side !== 32'h1234_5678)
      fail("clock gates did not open with scan_en");
    scan_en = 1'b0;

    $display("beats out %0d", beats_out);
    if (beats_out < 200)
      fail("too few beats came out");
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end
endmodule
